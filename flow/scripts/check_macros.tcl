# macro legality: placed and fixed, on the grid, inside the core, no overlap
# On the grid means on the manufacturing grid with every signal pin on a routing track of its layer.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]

# distance of a pin's centre line from the nearest track of its layer, in database units
proc off_track {iterm} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set pattern [$grid getGridPatternY 0]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  set offset [expr {($centre - $origin) % $step}]
  return [expr {min($offset, $step - $offset)}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "macro check: no macros in the design"
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      lappend faults "$name is off the manufacturing grid at [expr {$value / double($micron)}]"
    }
  }
  set misses 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[off_track $iterm] != 0} {
      incr misses
    }
  }
  if {$misses} {
    lappend faults "$name has $misses signal pins off their tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "Error: macro check: $fault"
  }
  error "[llength $faults] illegal macro placements"
}
puts "Macro check: [llength $macros] macros fixed, on the grid with pins on tracks, inside the core and apart"
