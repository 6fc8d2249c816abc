# before the top's global placement: the spine's rows beside the partitions close (spine_rows.tcl)
set ::env(SPINE_ROWS) hide
source $::env(FLOW_SCRIPTS)/spine_rows.tcl
