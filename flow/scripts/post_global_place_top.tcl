# after the top's global placement: the spine's rows come back (spine_rows.tcl), then the common hook
set ::env(SPINE_ROWS) restore
source $::env(FLOW_SCRIPTS)/spine_rows.tcl
source $::env(FLOW_SCRIPTS)/post_global_place.tcl
