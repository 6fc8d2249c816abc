# timing and physical views of the placed partition, one corner a session, for the early top synthesis in CI
# With several corners loaded, every view would get the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: write one corner a session, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# ideal clock network
# The tree is not built at placement, and an unbuffered clock gate driving a whole register bank would
# put a nanosecond of insertion delay into the views, which a top timed with ideal clocks subtracts from
# every output arc. In this session only, the gated registers are clocked straight from their gate's
# clock and clock wires carry no delay, so the views hold the ideal arcs that the top's placement
# assumes. The gates' enable checks stay in place.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set source [[$inst findITerm CLK] getNet]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
      }
    }
  }
}
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $::env(CORNERS) -library_name $::env(DESIGN_NAME)_$::env(CORNERS) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
