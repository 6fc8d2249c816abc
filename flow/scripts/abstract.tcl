# timing and physical views of the routed partition, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: write one corner a session, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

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
