source $::env(SCRIPTS_DIR)/synth.tcl

# registers and latches without a scan twin
foreach cell $::env(TECH_NO_SCAN_CELLS) {
  select -assert-none t:$cell
}

# every clock gate of the RTL kept
set count_file [open $::env(OBJECTS_DIR)/clock_gates.txt]
set expected [string trim [read $count_file]]
close $count_file
select -assert-count $expected t:ICGx*
puts "Clock gates after mapping: $expected"
