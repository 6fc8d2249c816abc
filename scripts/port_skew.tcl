source [file join [file dirname [info script]] timing_session.tcl]

set design [setting DESIGN cobia_part]
set corner [setting CORNER SS]
set mode [setting MODE func]
set odb [setting ODB build/flow/results/asap7/$design/base/6_final.odb]
set spef [setting SPEF build/signoff/$design/parasitics/$corner.spef]
set sdc [setting SDC constraints/$design.$mode.sdc]
set out_dir [setting OUT_DIR build/measure/port_skew/$design]
require_files $odb $spef
file mkdir $out_dir

read_corner_libraries
read_db $odb
read_spef $spef
read_signoff_constraints $sdc
# a planted fault, for the demonstration that the check fails
if {[info exists ::env(EXTRA_SDC)]} {
    source $::env(EXTRA_SDC)
}
read_spef $spef
check_annotation

# Insertion is taken midway between the early and late arrival of the rising edge, as the port budgets
# count it. Every register of the design is rising-edge.
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc master {instance} {
    return [[sta::sta_to_db_inst $instance] getMaster]
}

# what stands at a path's end: a register's clock pin, a macro or a partition instance, or nothing
proc classify {pin} {
    if {[$pin is_top_level_port]} {
        return [list port {}]
    }
    set instance [get_cells -of_objects $pin]
    if {[[master $instance] isBlock]} {
        set kind [expr {[get_property $instance ref_name] eq "cobia_part" ? "partition" : "macro"}]
        return [list $kind $instance]
    }
    set clock_pins [get_pins -of_objects $instance -filter "is_register_clock"]
    if {![llength $clock_pins]} {
        return [list gate {}]
    }
    if {[string match DFFL* [get_property $instance ref_name]]} {
        error "[get_full_name $instance] is a falling-edge register"
    }
    return [list register [lindex $clock_pins 0]]
}

proc clock_of {pin} {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    return [lindex $clocks 0]
}

# the clock as it enters: arrival at the loads of its port's net
proc entry_arrival {clock} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
            lappend arrivals [lindex [insertion $pin] 2]
        }
    }
    if {![llength $arrivals]} {
        error "the $port port drives no pin"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set entry {}
foreach clock [all_clocks] {
    dict set entry [get_name $clock] [entry_arrival [get_name $clock]]
}

# port registers
set rows {}
set left_out {}
proc add_end {port direction pin} {
    global rows left_out entry
    lassign [classify $pin] kind object
    if {$kind eq "register"} {
        set clock [clock_of $object]
        lassign [insertion $object] early late mid
        set name [get_full_name [get_cells -of_objects $object]]
        lappend rows [list $port $direction $name $clock $early $late $mid [expr {$mid - [dict get $entry $clock]}]]
    } elseif {$kind in {macro partition}} {
        dict lappend left_out $kind [get_full_name $object]
    }
}

# Path ends are gone after the next timing query, so their pins are taken first. A register that
# several input ports reach is listed under the port of its worst path.
proc path_pins {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 {*}$args]
    return [lmap path $paths { list [get_property $path startpoint] [get_property $path endpoint] }]
}
foreach pair [path_pins -from [all_inputs -no_clocks] -endpoint_path_count 1] {
    lassign $pair port pin
    add_end [get_full_name $port] input $pin
}
foreach pair [path_pins -to [all_outputs] -endpoint_path_count 16] {
    lassign $pair pin port
    add_end [get_full_name $port] output $pin
}
if {![llength $rows]} {
    error "no port path starts or ends on a register"
}

set table [open $out_dir/$corner.tsv w]
puts $table "port\tdirection\tregister\tclock\tearly_ps\tlate_ps\tinsertion_ps\tfrom_clock_entry_ps"
foreach row [lsort -unique $rows] {
    puts $table [join [lmap value $row { expr {[string is double -strict $value] ? [format %.2f $value] : $value} }] \t]
}
close $table

# Each register counts once, however many ports reach it, against the mean of its own clock.
proc spread {label ends} {
    global corner design
    set pass 1
    dict for {clock registers} $ends {
        set period [get_property [get_clocks $clock] period]
        set bar [expr {max(0.05 * $period, 30.0)}]
        set values [dict values $registers]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set off [expr {max($high - $mean, $mean - $low)}]
        puts [format "port_skew %s %s %s on %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, furthest %.1f ps from the mean, at most %.1f: %s" \
            $design $corner $label $clock [llength $values] $low $high $mean [expr {$high - $low}] $off $bar [verdict [expr {$off <= $bar}]]]
        set pass [expr {$pass && $off <= $bar}]
    }
    return $pass
}

set ends {}
foreach row $rows {
    lassign $row port direction register clock early late mid
    dict set ends $clock $register $mid
}
set pass [spread "port registers" $ends]

# The port budgets count from the mean arrival at every register, so the port registers are held to it too.
dict for {clock registers} $ends {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(0.05 * $period, 30.0)}]
    set mean [mean_clock_arrival $clock]
    if {$mean == 0.0} {
        error "no mean arrival of $clock, so its tree is not propagated"
    }
    set off 0.0
    dict for {register value} $registers {
        if {abs($value - $mean) >= $off} {
            set off [expr {abs($value - $mean)}]
            set furthest $register
        }
    }
    puts [format "port_skew %s %s port register insertion on %s against the mean of all registers, %.1f ps: furthest %.1f ps from it (%s), at most %.1f: %s" \
        $design $corner $clock $mean $off $furthest $bar [verdict [expr {$off <= $bar}]]]
    set pass [expr {$pass && $off <= $bar}]
}
puts "port_skew $design $corner registers listed in $out_dir/$corner.tsv"
dict for {kind names} $left_out {
    puts "port_skew $design $corner [llength [lsort -unique $names]] ${kind}s at port paths are not counted above"
}

# crossings between the top's registers and the partitions' port registers
set partitions [get_cells -quiet -filter "ref_name==cobia_part" *]
if {[llength $partitions]} {
    set part_table [setting PART_TABLE build/measure/port_skew/cobia_part/$corner.tsv]
    require_files $part_table
    set inside {}
    set inside_all {}
    set file [open $part_table]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] port direction register clock early late mid internal
        if {$clock ne "clk"} {
            error "$register in $part_table is clocked by $clock"
        }
        dict lappend inside $direction,$port [list $register $internal]
        dict set inside_all $register $internal
    }
    close $file

    set crossing_ends {}
    set pairs {}
    set unpaired 0
    foreach partition $partitions {
        set instance [get_full_name $partition]
        set clock_arrival [lindex [insertion [get_pins $instance/clk]] 2]
        puts [format "port_skew %s %s %s/clk arrival %.1f ps" $design $corner $instance $clock_arrival]
        dict for {register internal} $inside_all {
            dict set crossing_ends clk $instance/$register [expr {$clock_arrival + $internal}]
        }
        set inputs {}
        foreach pin [get_pins -of_objects $partition -filter "direction==input"] {
            if {![sta::is_clock $pin]} {
                lappend inputs $pin
            }
        }
        set crossings {}
        foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            lappend crossings input [get_property $path endpoint] [get_property $path startpoint]
        }
        # The path starts at the partition's clock pin, so its output pin is the first output on the way.
        foreach path [find_timing_paths -from [get_pins $instance/clk] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set boundary {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output" && [get_full_name [get_cells -of_objects $pin]] eq $instance} {
                    set boundary $pin
                    break
                }
            }
            if {$boundary eq {}} {
                error "a path from $instance/clk leaves through no output pin of $instance"
            }
            lappend crossings output $boundary [get_property $path endpoint]
        }
        foreach {direction boundary top_pin} $crossings {
            lassign [classify $top_pin] kind object
            if {$kind ne "register" || [clock_of $object] ne "clk"} {
                continue
            }
            set top_register [get_full_name [get_cells -of_objects $object]]
            set top_insertion [lindex [insertion $object] 2]
            dict set crossing_ends clk $top_register $top_insertion
            set port [get_property $boundary lib_pin_name]
            if {![dict exists $inside $direction,$port]} {
                incr unpaired
                continue
            }
            foreach inside_row [dict get $inside $direction,$port] {
                lassign $inside_row register internal
                set part_insertion [expr {$clock_arrival + $internal}]
                lappend pairs [list [expr {abs($top_insertion - $part_insertion)}] $top_register $instance/$register]
            }
        }
    }
    if {![llength $pairs]} {
        error "no crossing between a top register and a partition register"
    }
    set pass [expr {[spread "crossing registers, both sides" $crossing_ends] && $pass}]
    lassign [lindex [lsort -real -decreasing -index 0 $pairs] 0] difference top_register part_register
    puts [format "port_skew %s %s widest crossing %.1f ps, from %s to %s, over %d pairs" \
        $design $corner $difference $top_register $part_register [llength $pairs]]
    if {$unpaired} {
        puts "port_skew $design $corner $unpaired crossing pins have no register of their own in $part_table, whose registers are listed under their worst port; their registers count above, but in no pair"
    }
    puts "port_skew $design $corner the partition side is the clock pin's arrival on the top's database, where the partition is its Liberty view, plus the insertion from its clock pin in the partition's own run ($part_table)"
}

if {!$pass} {
    exit 1
}
