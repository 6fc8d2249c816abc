# the top's global route stage, in place of the flow's own
# The flow's stage routes again after its repair steps without -allow_congestion, so with overflow left it
# stops (GRT-0116) even when the first route was allowed to keep its congestion (run of ac245fd, after 19
# minutes of routing). This stage routes with GLOBAL_ROUTE_ARGS, repairs as the flow's stage does and
# reroutes keeping congestion; the flow's hooks before and after the route run as in the flow.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
file delete -force $::env(REPORTS_DIR)/congestion.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# nets left across a partition go round it through waypoint buffers
# The router writes its congestion report only where overflow is left.
source $::env(FLOW_SCRIPTS)/waypoints.tcl
set crossing {}
if {[file exists $::env(REPORTS_DIR)/congestion.rpt]} {
  set crossing [::waypoint_crossing_nets $::env(REPORTS_DIR)/congestion.rpt]
}
set waypoint_master [[ord::get_db] findMaster $::env(WAYPOINT_BUFFER)]
if {$waypoint_master eq "NULL"} {
  error "grt_top: no master $::env(WAYPOINT_BUFFER)"
}
set waypoints 0
if {[llength $crossing]} {
  global_route -start_incremental
  foreach net $crossing {
    incr waypoints [::waypoint_route $net $waypoint_master]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_waypoints.rpt
}
utl::info FLW 59 "global route: [llength $crossing] nets with overflow inside a partition, $waypoints waypoint buffers"
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the global route's parasitics, as the flow's stage does, with the reroute keeping congestion
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
# The hold repair may insert at most 3% of the instances as buffers (about 2,000), and ends with RSZ-0060
# when it reaches that bound; the endpoints left then stand in the stage's report. Its last endpoints are
# scan hops in the pclk domain behind the held clock, where each further iteration adds a buffer without a
# gain: on grt-top-54 the worst stayed at -6.685 ps from iteration 500 and the failing total at -26.6 ps
# from iteration 1,000 to 2,000, while the buffers grew from 1,479 to 2,478 (runs/west_strip.rst).
if {[catch {repair_timing_helper -max_buffer_percent 3} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 71 "global route: the hold repair reached its buffer bound (RSZ-0060)"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
