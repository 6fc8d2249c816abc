# waypoint buffers for nets that must go round a partition
# Not called by the flow yet: a probe on the top's clock-tree database counted 362 such nets
# (runs/top_route.rst), and its effect on the global route is not measured.
# A partition blocks M2 to M6, so a horizontal wire between two pins in the same partition row, with a
# partition between them, has to leave its own box to reach a channel, and the global router does not
# leave the box (runs/top_route.rst). Every such driver-to-sink pair gets a buffer in the channel band
# nearest the sinks, half-way between driver and sinks, which takes over the far sinks of the net: the
# driver's net then runs along its strip and the band, the buffer's net along the band and the far
# side's strip. The buffers are dont_touch, so that repair keeps them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# partitions and the free horizontal bands between their rows
set partitions {}
set row_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cobia_part"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set row_spans [$box yMin] [$box yMax]
  }
}
if {[llength $partitions] != 8} {
  error "waypoints: [llength $partitions] partitions found, expected 8"
}
set bands {}
set low [$core yMin]
foreach bottom [lsort -integer [dict keys $row_spans]] {
  lappend bands [list $low $bottom]
  set low [dict get $row_spans $bottom]
}
lappend bands [list $low [$core yMax]]

proc ::waypoint_blocked {x0 y0 x1 y1} {
  # true if every horizontal path between the two points, inside their box, crosses a partition
  set xlo [expr {min($x0, $x1)}]
  set xhi [expr {max($x0, $x1)}]
  set ylo [expr {min($y0, $y1)}]
  set yhi [expr {max($y0, $y1)}]
  foreach band $::waypoint_bands {
    lassign $band b0 b1
    if {$b1 > $ylo && $b0 < $yhi} {
      return 0
    }
  }
  foreach part $::waypoint_partitions {
    lassign $part px0 py0 px1 py1
    if {$px0 >= $xlo && $px1 <= $xhi && $py0 <= $ylo && $py1 >= $yhi} {
      return 1
    }
  }
  return 0
}

proc ::waypoint_band_y {y} {
  set best ""
  foreach band $::waypoint_bands {
    lassign $band b0 b1
    set middle [expr {($b0 + $b1) / 2}]
    if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
      set best $middle
    }
  }
  return $best
}

proc ::waypoint_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::waypoint_bands $bands
set ::waypoint_partitions $partitions
set master [[ord::get_db] findMaster $::env(WAYPOINT_BUFFER)]
if {$master eq "NULL"} {
  error "waypoints: no master $::env(WAYPOINT_BUFFER)"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
set nets_changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    continue
  }
  lassign [::waypoint_point $driver] dx dy
  set far {}
  foreach sink $sinks {
    lassign [::waypoint_point $sink] sx sy
    if {[::waypoint_blocked $dx $dy $sx $sy]} {
      lappend far $sink
    }
  }
  if {![llength $far]} {
    continue
  }
  set sx 0
  set sy 0
  foreach sink $far {
    lassign [::waypoint_point $sink] x y
    set sx [expr {$sx + $x / double([llength $far])}]
    set sy [expr {$sy + $y / double([llength $far])}]
  }
  set name waypoint_$count
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach sink $far {
    $sink disconnect
    $sink connect $output
  }
  set bx [expr {round(($dx + $sx) / 2)}]
  set by [expr {round([::waypoint_band_y $sy] / $row_height) * $row_height}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  incr count
  incr nets_changed
}
utl::info FLW 38 "waypoints: $count buffers in the channel bands for $nets_changed nets that cross a partition row"
if {$count} {
  detailed_placement
  set_dont_touch [get_cells waypoint_*]
}
