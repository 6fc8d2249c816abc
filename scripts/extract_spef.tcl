source [file join [file dirname [info script]] timing_session.tcl]

set odb [setting ODB]
set rules [setting RULES [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/rcx_patterns.rules]
set spef [setting SPEF]
require_files $odb $rules
file mkdir [file dirname $spef]
file delete $spef

read_db $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics extracted from $odb"
}
puts "extract_spef: $spef from $odb"
