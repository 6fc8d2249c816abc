# setup repair at the placement margin
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
improve_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
report_worst_slack -max
report_tns
