# top delay chains against the partitions' insertion delay
# The row balance chains first gain buffers until every row's partition clock pins see the clock with
# the last row's. Each row's register chain then gains or loses buffers until the mean arrival of the
# row's registers, behind clock gates too, matches the row's partition clock pins plus the partition's
# insertion delay at the slow corner. Each is set twice, since the first step uses an assumed buffer
# delay.
global chain_rows balance_rows partition_insertion chain_master held_clock_insts
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

foreach inst $held_clock_insts {
  $inst setPlacementStatus PLACED
}

proc pin_arrival {row} {
  set sum 0.0
  foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    set sum [expr {$sum + [get_property [get_pins u_part$index/clk] arrival_max_rise] / 2}]
  }
  return $sum
}

proc register_offsets {} {
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set row [::nearest_row [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    dict incr counts $row
    dict set sums $row [expr {([dict exists $sums $row] ? [dict get $sums $row] : 0.0) + [dict get $corners slow] * 1e12}]
  }
  set offsets {}
  dict for {row sum} $sums {
    dict set offsets $row [expr {[pin_arrival $row] + $::partition_insertion - $sum / [dict get $counts $row]}]
  }
  return $offsets
}

proc output_iterm {inst} {
  return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}

proc input_iterm {inst} {
  return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
}

# Links are added at the end of a chain and taken from its start. Returns the new chain.
proc change_chain {chain output_net change name} {
  set block [ord::get_db_block]
  if {$change > 0} {
    set last [lindex $chain end]
    lassign [$last getLocation] x y
    set step [incr ::chain_changes]
    set input [odb::dbNet_create $block ${name}_extra_${step}_net]
    $input setSigType CLOCK
    [output_iterm $last] connect $input
    for {set link 0} {$link < $change} {incr link} {
      set output [expr {$link == $change - 1 ? $output_net : [odb::dbNet_create $block ${name}_extra_${step}_${link}_net]}]
      $output setSigType CLOCK
      set buffer [odb::dbInst_create $block $::chain_master ${name}_extra_${step}_$link]
      [input_iterm $buffer] connect $input
      [output_iterm $buffer] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      set input $output
    }
  } elseif {$change < 0} {
    set removed [expr {min(-$change, [llength $chain] - 1)}]
    set chain_input [[input_iterm [lindex $chain 0]] getNet]
    [input_iterm [lindex $chain $removed]] connect $chain_input
    foreach buffer [lrange $chain 0 [expr {$removed - 1}]] {
      set net [[output_iterm $buffer] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set chain [lrange $chain $removed end]
  }
  return $chain
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set chain_delay_ps 22.0
set ::chain_changes 0

# rows against the last row
foreach pass {1 2} {
  set arrivals [lmap row [dict keys $balance_rows] {pin_arrival $row}]
  set target [tcl::mathfunc::max {*}$arrivals]
  foreach row [dict keys $balance_rows] arrival $arrivals {
    lassign [dict get $balance_rows $row] chain row_net
    set change [expr {round(($target - $arrival) / $chain_delay_ps)}]
    dict set balance_rows $row [list [change_chain $chain $row_net $change clkbuf_balance_${row}] $row_net]
    utl::info FLW 26 [format "pass %d, row %d: partition clock pins %.0f ps before the last row's, balance chain changed by %d" \
      $pass $row [expr {$target - $arrival}] $change]
  }
  settle
}

# registers against their row's partitions
foreach pass {1 2} {
  dict for {row offset} [register_offsets] {
    lassign [dict get $chain_rows $row] chain group_net taps
    set change [expr {round($offset / $chain_delay_ps)}]
    set change [expr {max($change, 1 - [llength $chain])}]
    dict set chain_rows $row [list [change_chain $chain $group_net $change clkbuf_chain_${row}] $group_net $taps]
    utl::info FLW 24 [format "pass %d, row %d: registers %.0f ps off the partitions' registers, chain changed by %d" \
      $pass $row $offset $change]
  }
  settle
}

foreach row [dict keys $balance_rows] {
  utl::info FLW 25 [format "row %d: partition clock pins at %.0f ps, registers %.0f ps off the partitions' registers" \
    $row [pin_arrival $row] [dict get [register_offsets] $row]]
}

# taps against their row's target
# Each register belongs to the tap whose chain its clock passes; the tap is found by walking up the
# clock nets through buffers and clock gates to the tap buffer itself (not to the zone net: the tree
# builder's long-wire buffers may stand between a zone buffer and its taps). The row's register chain is
# first shortened until its latest tap meets the target, then every other tap gains links until its
# registers' mean arrival meets it too.
proc tap_of {net} {
  if {[dict exists $::tap_memo [$net getName]]} {
    return [dict get $::tap_memo [$net getName]]
  }
  set found ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set input [input_iterm $driver]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set input [$driver findITerm CLK]
    }
    if {[dict exists $::tap_names [$driver getName]]} {
      set found [$driver getName]
    } elseif {$input ne "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set found [tap_of [$input getNet]]
    }
  }
  dict set ::tap_memo [$net getName] $found
  return $found
}

set ::tap_names {}
dict for {row entry} $chain_rows {
  foreach tap [lindex $entry 2] {
    dict set ::tap_names [[lindex $tap 0] getName] 1
  }
}

proc tap_means {} {
  set ::tap_memo {}
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies cobia_part] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set tap [tap_of [$iterm getNet]]
    if {$tap eq ""} {
      continue
    }
    dict incr counts $tap
    dict set sums $tap [expr {([dict exists $sums $tap] ? [dict get $sums $tap] : 0.0) + [dict get $corners slow] * 1e12}]
  }
  set means {}
  dict for {tap sum} $sums {
    dict set means $tap [expr {$sum / [dict get $counts $tap]}]
  }
  return $means
}

foreach pass {1 2} {
  set means [tap_means]
  dict for {row entry} $chain_rows {
    lassign $entry chain group_net taps
    set target [expr {[pin_arrival $row] + $partition_insertion}]
    # a tap whose sinks are no registers of clk (a clock gate's only register elsewhere) has no mean
    set latest [tcl::mathfunc::max {*}[lmap tap $taps {
      expr {[dict exists $means [[lindex $tap 0] getName]] ? [dict get $means [[lindex $tap 0] getName]] : [continue]}
    }]]
    set change [expr {round(($target - $latest) / $chain_delay_ps)}]
    set change [expr {max($change, 1 - [llength $chain])}]
    dict set chain_rows $row [list [change_chain $chain $group_net $change clkbuf_chain_${row}] $group_net $taps]
    utl::info FLW 29 [format "pass %d, row %d: latest tap %.0f ps against %.0f ps, chain changed by %d" $pass $row $latest $target $change]
  }
  settle
  set means [tap_means]
  dict for {row entry} $chain_rows {
    lassign $entry chain group_net taps
    set target [expr {[pin_arrival $row] + $partition_insertion}]
    set new_taps {}
    set added 0
    foreach tap $taps {
      lassign $tap first tap_net
      set tap_chain [expr {[llength $tap] > 2 ? [lindex $tap 2] : [list $first]}]
      set change 0
      if {[dict exists $means [$first getName]]} {
        set change [expr {max(0, round(($target - [dict get $means [$first getName]]) / $chain_delay_ps))}]
      }
      set tap_chain [change_chain $tap_chain $tap_net $change [$first getName]]
      incr added $change
      lappend new_taps [list $first $tap_net $tap_chain]
    }
    dict set chain_rows $row [list $chain $group_net $new_taps]
    utl::info FLW 39 [format "pass %d, row %d: %d links added over %d taps" $pass $row $added [llength $taps]]
  }
  settle
}
set means [tap_means]
dict for {row entry} $chain_rows {
  set target [expr {[pin_arrival $row] + $partition_insertion}]
  set offsets [lmap tap [lindex $entry 2] {
    expr {[dict exists $means [[lindex $tap 0] getName]] ? [dict get $means [[lindex $tap 0] getName]] - $target : [continue]}
  }]
  utl::info FLW 40 [format "row %d: %d of %d taps from %.0f to %.0f ps off the target" $row [llength $offsets] \
    [llength [lindex $entry 2]] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
foreach corner {slow fast} {
  set low 1e9
  set high -1e9
  dict for {pin corners} [dict get [::clock_arrival::latencies cobia_part] clk] {
    set arrival [expr {[dict get $corners $corner] * 1e12}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  utl::info FLW 27 [format "%s: top registers from %.0f to %.0f ps" $corner $low $high]
}
