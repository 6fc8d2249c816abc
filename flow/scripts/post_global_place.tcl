source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/check_constrained.tcl
