# the top's west strip: its densest stretches widened after global placement, with room for hold buffers
# The header input registers, their input buffers and the first row's table copies sit in the strip beside
# the partition pins that they drive, and the clock tree stage adds about six hold buffers to each header
# input next to its register: the 5% derates on about 800 ps of register latency at SS (about 530 ps at
# FF) take about 53 ps of every header input's hold, and BUFx2, the slowest buffer that the kit's
# don't-use list leaves, gives about 12 ps at FF. Placed freely, the strip's cells gathered in four bands
# beside the partitions' header pins at up to 60% of the area; the hold buffers took those bands to 77 to
# 87% while the stretches between them held 4 to 60%, and the detailed route did not converge in the
# densest band (route-top-51: 4,632 of the 4,898 violations of its iteration 5 at y 525 to 600 um, x under
# 12 um). Spreading every cell evenly over the strip's height instead moved them 37 um on average and
# overflowed the global route beside the first row's partition pins (grt-top-51, stopped).
# Here the strip is read as one line along its height, in which each movable cell takes the length that
# its area fills at TOP_STRIP_DENSITY of the strip's width, and each register that a header input reaches
# takes the area of TOP_STRIP_HOLD_CELLS BUFx2 more, for its hold buffers. The cells keep their order and
# move as little as they can (the single-row step of the Abacus legalizer): a stretch denser than the limit
# widens into its neighbours, and every other cell stays. The line is cut at the mouths of the row channels,
# where the crossing buses turn into the strip, and each cell stays on its own row's stretch: spread over
# the mouths, the first row's cells took the mouth below it to 79% and the global route kept its overflow
# there (grt-top-52 and -53, stopped). The crossing registers, which the placer holds in their channel bands, stay
# where they are. The cells keep their x, and the detailed placement then legalizes them.
proc strip_spread {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strip_east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set x [[$inst getBBox] xMin]
      if {$strip_east eq "" || $x < $strip_east} {
        set strip_east $x
      }
    }
  }
  if {$strip_east eq ""} {
    error "strip_spread: no partition found"
  }
  # the stretches beside the west column's partitions, split halfway across each channel mouth's far side:
  # a stretch runs from the end of the mouth below its partition to the start of the mouth above it
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $strip_east} {
      lappend column [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set column [lsort -integer -index 0 $column]
  set stretches {}
  set start [$core yMin]
  for {set i 0} {$i < [llength $column]} {incr i} {
    if {$i + 1 < [llength $column]} {
      set end [lindex $column $i 1]
      set next [lindex $column [expr {$i + 1}] 0]
    } else {
      set end [$core yMax]
      set next [$core yMax]
    }
    lappend stretches [list $start $end]
    set start $next
  }
  set width [expr {double($strip_east - [$core xMin])}]
  set density $::env(TOP_STRIP_DENSITY)
  if {$density <= 0 || $density > 1} {
    error "strip_spread: TOP_STRIP_DENSITY is $density, expected a share in (0, 1]"
  }
  set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$hold_master eq "NULL"} {
    error "strip_spread: no master BUFx2_ASAP7_75t_R"
  }
  set reserve [expr {$::env(TOP_STRIP_HOLD_CELLS) * double([$hold_master getWidth]) * [$hold_master getHeight]}]
  # the registers that each header input reaches through buffers alone
  set header_registers {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match hdr_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        dict set header_registers $inst 1
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {![dict size $header_registers]} {
    error "strip_spread: no register is reached from the header inputs"
  }
  set reserved 0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} ||
        [$inst getGroup] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 >= $strip_east} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $header_registers $inst]} {
      set area [expr {$area + $reserve}]
      incr reserved
    }
    set length [expr {$area / ($density * $width)}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend cells [list $inst [expr {$centre - $length / 2}] $length]
  }
  if {![llength $cells]} {
    error "strip_spread: no movable cell in the west strip"
  }
  # each cell to the stretch that holds its middle, or the nearer one from a mouth
  set by_stretch {}
  foreach cell [lsort -real -index 1 $cells] {
    lassign $cell inst start length
    set middle [expr {$start + $length / 2}]
    set chosen 0
    set best ""
    set index 0
    foreach stretch $stretches {
      lassign $stretch low high
      set away [expr {max(0.0, $low - $middle, $middle - $high)}]
      if {$best eq "" || $away < $best} {
        set best $away
        set chosen $index
      }
      incr index
    }
    dict lappend by_stretch $chosen $cell
  }
  set moved 0
  set total_move 0.0
  set largest 0.0
  set filled {}
  dict for {index members} $by_stretch {
    lassign [lindex $stretches $index] low high
    set low [expr {double($low)}]
    set high [expr {double($high)}]
    set line 0.0
    foreach cell $members {
      set line [expr {$line + [lindex $cell 2]}]
    }
    if {$line > $high - $low} {
      error [format "strip_spread: the cells of the strip's stretch %.1f to %.1f um need %.1f um of it at %s" \
        [expr {$low / $micron}] [expr {$high / $micron}] [expr {$line / $micron}] $density]
    }
    lappend filled [format "%.0f%%" [expr {100 * $line / ($high - $low)}]]
    # clusters: {first last weight q length position}, each cell of weight 1
    set clusters {}
    set index 0
    foreach cell $members {
      lassign $cell inst start length
      set cluster [list $index $index 1 $start $length $start]
      while {1} {
        lassign $cluster first last weight q total
        set position [expr {min(max($q / $weight, $low), $high - $total)}]
        set cluster [list $first $last $weight $q $total $position]
        if {![llength $clusters]} {
          break
        }
        lassign [lindex $clusters end] p_first p_last p_weight p_q p_total p_position
        if {$p_position + $p_total <= $position} {
          break
        }
        # the previous cluster overlaps: the two merge, this one's cells after the previous one's
        set cluster [list $p_first $last [expr {$p_weight + $weight}] [expr {$p_q + $q - $weight * $p_total}] \
          [expr {$p_total + $total}] 0]
        set clusters [lrange $clusters 0 end-1]
      }
      lappend clusters $cluster
      incr index
    }
    foreach cluster $clusters {
      lassign $cluster first last weight q total position
      set offset 0.0
      for {set i $first} {$i <= $last} {incr i} {
        lassign [lindex $members $i] inst start length
        set shift [expr {$position + $offset - $start}]
        set offset [expr {$offset + $length}]
        if {abs($shift) < 1} {
          continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {round($y + $shift)}]
        incr moved
        set total_move [expr {$total_move + abs($shift)}]
        set largest [expr {max($largest, abs($shift))}]
      }
    }
  }
  utl::info FLW 40 [format "west strip at %.0f%% at most, %d header registers with room for %s hold buffers, stretches from the south filled to %s: %d of %d cells moved along it, %.1f um on average, %.1f um at most" \
    [expr {100 * $density}] $reserved $::env(TOP_STRIP_HOLD_CELLS) [join $filled {, }] \
    $moved [llength $cells] [expr {$moved ? $total_move / $moved / $micron : 0}] [expr {$largest / $micron}]]
}
strip_spread
