# Plants one fault in a copy of the partition's database, in memory, and runs the flow check that
# must catch it. Run through the flow's run target with FAULT set to one of unmatched_name,
# unconstrained_endpoint, illegal_macro and open_supply. Exits 1 when the check stops the flow.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set planted $::env(FAULT)


proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro named $pattern"
}

proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

switch $planted {
  unmatched_name {
    read_db $::env(RESULTS_DIR)/1_synth.odb
    read_sdc $::env(SDC_FILE)
    set sdc $::env(FAULT_DIR)/unmatched_name.sdc
    set file [open $sdc w]
    puts $file "source $::env(SDC_FILE)"
    puts $file "set_false_path -hold -to \[get_ports unmatched_name_port\]"
    close $file
    set ::env(SDC_FILE) $sdc
    set check check_sdc.tcl
  }
  unconstrained_endpoint {
    read_db $::env(RESULTS_DIR)/3_place.odb
    set sdc $::env(FAULT_DIR)/unconstrained_endpoint.sdc
    set source [open $::env(RESULTS_DIR)/3_place.sdc]
    set file [open $sdc w]
    foreach line [split [read $source] "\n"] {
      if {![string match "*set_output_delay*tbl_ack*" $line]} {
        puts $file $line
      }
    }
    close $source
    close $file
    read_sdc $sdc
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set check check_constrained.tcl
  }
  illegal_macro {
    read_db $::env(RESULTS_DIR)/2_floorplan.odb
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set node [macro *u_node*]
    lassign [$node getLocation] x y
    move $node $x [expr {$y + 1}]
    set program [macro *u_program*]
    lassign [[macro *u_extr_1*] getLocation] x y
    move $program $x $y
    set look [macro *u_look_3*]
    lassign [$look getLocation] x y
    move $look [expr {$x - 20 * $micron}] $y
    set check check_macros.tcl
  }
  open_supply {
    read_db $::env(RESULTS_DIR)/2_floorplan.odb
    [[macro *u_trans_hi*] findITerm VDD] disconnect
    set check check_supply.tcl
  }
  default {
    error "unknown fault $planted"
  }
}

# sourced as the flow sources its hooks, inside a procedure
set ::env(FAULT_CHECK) $::env(FLOW_SCRIPTS)/$check
if {[catch {source_env_var_if_exists FAULT_CHECK} message]} {
  puts "Error: $check stopped the flow on the planted $planted: $message"
  exit 1
}
puts "$check let the planted $planted through"
exit 0
