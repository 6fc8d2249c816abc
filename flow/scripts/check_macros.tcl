# macro legality: placed and fixed, on the grid, inside the core, no overlap

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_left [$core xMin]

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
  if {([$box xMin] - $core_left) % $site_width != 0} {
    lappend faults "$name is off the site grid at x [expr {[$box xMin] / double($micron)}]"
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
puts "Macro check: [llength $macros] macros fixed, on the grid, inside the core and apart"
