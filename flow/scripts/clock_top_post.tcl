# top delay chains against the partitions' insertion delay
# Each row's chain gains or loses buffers until the mean arrival of the row's registers, behind clock
# gates too, matches the row's partition clock pins plus the partition's insertion delay at the slow
# corner.
global chain_rows partition_insertion chain_master
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc row_offsets {} {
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
    set target 0.0
    foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      set target [expr {$target + [get_property [get_pins u_part$index/clk] arrival_max_rise] / 2}]
    }
    dict set offsets $row [expr {$target + $::partition_insertion - $sum / [dict get $counts $row]}]
  }
  return $offsets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set chain_delay_ps 22.0
dict for {row offset} [row_offsets] {
  lassign [dict get $chain_rows $row] chain group_net
  set change [expr {round($offset / $chain_delay_ps)}]
  if {$change > 0} {
    # more links at the end of the chain
    set last [lindex $chain end]
    lassign [$last getLocation] x y
    set input [odb::dbNet_create $block clk_chain_${row}_extra]
    $input setSigType CLOCK
    [lindex [lmap iterm [$last getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $input
    for {set link 0} {$link < $change} {incr link} {
      set output [expr {$link == $change - 1 ? $group_net : [odb::dbNet_create $block clk_chain_${row}_extra_$link]}]
      $output setSigType CLOCK
      set buffer [odb::dbInst_create $block $chain_master clkbuf_chain_${row}_extra_$link]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $output
        }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
    }
  } elseif {$change < 0} {
    # fewer links, taken from the start of the chain
    set removed [expr {min(-$change, [llength $chain] - 1)}]
    set head [lindex $chain 0]
    set row_net [[lindex [lmap iterm [$head getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    set keep [lindex $chain $removed]
    set keep_input [lindex [lmap iterm [$keep getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set old [$keep_input getNet]
    $keep_input connect $row_net
    foreach buffer [lrange $chain 0 [expr {$removed - 1}]] {
      set output [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  utl::info FLW 24 [format "row %d: registers %.0f ps off the partitions' registers, chain changed by %d" $row $offset $change]
}
detailed_placement
estimate_parasitics -placement
dict for {row offset} [row_offsets] {
  utl::info FLW 25 [format "row %d: registers %.0f ps off the partitions' registers" $row $offset]
}
