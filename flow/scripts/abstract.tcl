# timing and physical views of the routed partition, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: write one corner a session, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Views of the global-route database let the top start while the partition is in detailed route.
if {[env_var_equals ABSTRACT_SOURCE grt]} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# The constraints are read without a driving cell, because write_timing_model would add its delay to
# every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $::env(CORNERS) -library_name $::env(DESIGN_NAME)_$::env(CORNERS) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
