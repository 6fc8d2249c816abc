source [file join [file dirname [info script]] timing_session.tcl]

set design [setting DESIGN cobia_part]
set stage [setting STAGE final]
set results build/flow/results/asap7/$design/base
set sdc [setting SDC constraints/$design.func.sdc]
set out [setting OUT build/measure/correlation/$design/$stage.tsv]
file mkdir [file dirname $out]

read_corner_libraries
if {$stage eq "grt"} {
    # The flow's own SDC of this stage carries the route margin, so the committed one is read instead.
    set odb [setting ODB $results/5_1_grt.odb]
    set rc [setting RC [file dirname [info script]]/../flow/rc/layer_rc.tcl]
    require_files $odb $rc
    read_db $odb
    source $rc
    if {![grt::have_routes]} {
        error "$odb holds no global routes"
    }
    estimate_parasitics -global_routing
    read_signoff_constraints $sdc
    estimate_parasitics -global_routing
    set parasitics "global route of $odb, layer RC of $rc"
} elseif {$stage eq "final"} {
    set odb [setting ODB $results/6_final.odb]
    set spef [setting SPEF build/signoff/$design/parasitics/SS.spef]
    require_files $odb $spef
    read_db $odb
    read_spef $spef
    read_signoff_constraints $sdc
    read_spef $spef
    check_annotation
    set parasitics $spef
} else {
    error "STAGE is grt or final, not $stage"
}

# the worst setup slack of every endpoint, over its path groups
set slack {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set value [get_property $path slack]
    if {![dict exists $slack $endpoint] || $value < [dict get $slack $endpoint]} {
        dict set slack $endpoint $value
    }
}
if {![dict size $slack]} {
    error "no setup endpoint in $odb"
}
set file [open $out w]
puts $file "endpoint\tslack_ps"
dict for {endpoint value} $slack {
    puts $file "$endpoint\t[format %.2f $value]"
}
close $file
puts "endpoint_slack $design $stage: [dict size $slack] endpoints, worst [format %.1f [worst_slack -max]] ps, parasitics from $parasitics, in $out"
