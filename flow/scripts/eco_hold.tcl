# hold repair on the routed partition
# The flow repairs hold on global-route parasitics; a few memory inputs then miss on the extracted ones at
# the fast corner. This stage repairs them on the extracted parasitics, places the new buffers without
# moving any other cell, and routes only the nets that changed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# sign-off uncertainty
set ::env(FLOW_STAGE) signoff
source constraints/common.sdc
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose

# new cells only are placed
set new_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new_insts $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 30 "eco: [llength $new_insts] new cells: [lrange [lmap inst $new_insts {$inst getName}] 0 9]"

# the nets whose pins changed lose their wires and are routed again, and so do the nets of the cells
# within ECO_NEIGHBOUR_REACH of a new cell, whose pins the new cell may shade. With 1 um that was 1,654
# more nets, and the route stopped on the same pin as without them (DRT-1231), so the reach is 0 and the
# route retries on that error instead.
proc ::signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      lappend nets $net
    }
  }
  return $nets
}
set touched {}
set reach [expr {round($::env(ECO_NEIGHBOUR_REACH) * [$block getDbUnitsPerMicron])}]
set new_boxes {}
foreach inst $new_insts {
  foreach net [::signal_nets $inst] {
    dict set touched [$net getName] $net
  }
  set box [$inst getBBox]
  lappend new_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $new_boxes {
    lassign $area x0 y0 x1 y1
    if {$reach > 0 && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      foreach net [::signal_nets $inst] {
        if {![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
utl::info FLW 36 "eco: $neighbours nets of cells beside the new cells routed again too"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 31 "eco: [dict size $touched] nets routed again"
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A pin that still has no access point stops the router (DRT-1231): its net loses its wire and the
# route starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  # The error carries only its code; the pin is in the log that the flow's run target writes.
  set text $message
  set log ""
  if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  }
  if {$log ne "" && [file exists $log]} {
    set channel [open $log]
    set text [read $channel]
    close $channel
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 3 || ![llength $pins]} {
    error $message
  }
  set pin [lindex $pins end]
  set iterm [$block findITerm [string map {\\ ""} $pin]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $message, and no net found for $pin"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::warn FLW 37 "eco: route attempt $attempt stopped at $pin; its net loses its wire and the route starts again"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
