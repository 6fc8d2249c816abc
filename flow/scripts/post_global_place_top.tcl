# after the top's global placement: the west strip's cells spread along it (strip_spread.tcl), then the
# steps of both levels
source $::env(FLOW_SCRIPTS)/strip_spread.tcl
source $::env(FLOW_SCRIPTS)/post_global_place.tcl
