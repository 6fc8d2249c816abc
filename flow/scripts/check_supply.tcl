# every supply pin on its net, and every supply net joined to the grid
# Cells are not placed yet, so the grid is checked against the fixed instances (macros and taps).

set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}

foreach net {VDD VSS} {
  set report $::env(REPORTS_DIR)/supply_$net.rpt
  file delete $report
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report} message]} {
    lappend faults "$net: $message"
  }
  if {[file exists $report] && [file size $report] > 0} {
    lappend faults "$net: check_power_grid found unconnected parts, listed in $report"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "Error: supply check: $fault"
  }
  error "[llength $faults] supply faults"
}
puts "Supply check: every supply pin is connected and VDD and VSS reach the grid"
