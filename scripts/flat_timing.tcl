source [file join [file dirname [info script]] timing_session.tcl]

set mode [setting MODE func]
set corner [setting CORNER SS]
set part_out [setting PART_OUT build/signoff/cobia_part]
set top_out [setting TOP_OUT build/signoff/cobia_prs]
set part_netlist [setting PART_NETLIST $part_out/layout/final.v]
set top_netlist [setting TOP_NETLIST $top_out/layout/final.v]
set part_spef [setting PART_SPEF $part_out/parasitics/$corner.spef]
set top_spef [setting TOP_SPEF $top_out/parasitics/$corner.spef]
set sdc [setting SDC constraints/cobia_prs.$mode.sdc]
set report_dir [setting REPORT_DIR build/measure/flat_timing]
require_files $part_netlist $top_netlist $part_spef $top_spef $sdc
file mkdir $report_dir

# flat netlist
read_corner_libraries
read_verilog $part_netlist
read_verilog $top_netlist
link_design cobia_prs
set partitions [get_cells u_part*]
if {[llength $partitions] != 8} {
    error "found [llength $partitions] partition instances, not 8"
}
foreach partition $partitions {
    if {[get_property $partition ref_name] ne "cobia_part" || [get_property $partition is_hierarchical] ne "1"} {
        error "[get_full_name $partition] is not linked to the partition's netlist"
    }
}

# parasitics
# The SPEFs are read again after the constraints, because set_load on the output ports is lost on nets
# that were annotated before it. The partitions' follow the top's each time: read after them, the top's
# alone left 4,806 nets across the partitions' edges partly annotated.
proc read_level_parasitics {top_spef part_spef partitions} {
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $part_spef
    }
}
read_level_parasitics $top_spef $part_spef $partitions
read_signoff_constraints $sdc
read_level_parasitics $top_spef $part_spef $partitions
check_annotation

# whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
set name "$mode $corner"
set report $report_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout} >> $report

# partition boundary
set boundary {}
foreach pin [get_pins -of_objects $partitions] {
    if {![sta::is_clock $pin]} {
        lappend boundary $pin
    }
}
set crossing {}
set crossing_report $report_dir/${mode}_${corner}_crossing.rpt
file delete $crossing_report
foreach side {max min} {
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        error "no $side path crosses a partition boundary"
    }
    dict set crossing $side [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    report_checks -through $boundary -path_delay $side -group_path_count 20 -format end >> $crossing_report
    report_checks -through $boundary -path_delay $side -group_path_count 2 -fields {slew capacitance fanout} >> $crossing_report
}

puts [format "flat_timing %s setup %.1f ps, crossing %.1f ps, at least 0: %s" \
    $name $setup [dict get $crossing max] [verdict [expr {$setup >= 0}]]]
puts [format "flat_timing %s hold %.1f ps, crossing %.1f ps, at least 0: %s" \
    $name $hold [dict get $crossing min] [verdict [expr {$hold >= 0}]]]
puts "flat_timing $name paths in $report and $crossing_report"
if {$setup < 0 || $hold < 0} {
    exit 1
}
