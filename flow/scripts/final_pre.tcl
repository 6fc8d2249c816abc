# sign-off uncertainty for the final report
set ::env(FLOW_STAGE) signoff
source constraints/common.sdc
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

source $::env(FLOW_SCRIPTS)/layer_rc.tcl
