set_units -time ps -capacitance fF

# stage margin
# The flow sets FLOW_STAGE at each stage, so one file serves every stage and sign-off. The margin is added
# to the sign-off setup uncertainty of 28 ps.
set flow_stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "signoff"}]
set stage_margin [dict get {place 95 cts 57 grt 29 abstract 0 signoff 0} $flow_stage]
set setup_uncertainty [expr {28 + $stage_margin}]
set hold_uncertainty 10

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only memory views
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
