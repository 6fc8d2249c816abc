# shared steps of the measurement sessions, in sta and openroad

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc require_files {args} {
    foreach path $args {
        if {![file isfile $path]} {
            error "$path does not exist"
        }
    }
}

# LIBS holds the corner's Liberty files, as the flow lists them
proc read_corner_libraries {} {
    set libraries [setting LIBS]
    require_files {*}$libraries
    # the kit's cells carry timing groups on output pins, which the reader skips
    suppress_msg 1212
    foreach library $libraries {
        read_liberty $library
    }
}

# The constraints select their sign-off branch when FLOW_STAGE is unset. With clock_tree_built set,
# the port delays count from the registers' mean clock arrival, as at sign-off.
proc read_signoff_constraints {sdc} {
    require_files $sdc
    unset -nocomplain ::env(FLOW_STAGE)
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
    set_propagated_clock [all_clocks]
}

# The tree builder's dummy loads (clkload*) drive no net, so their outputs have nothing to annotate and
# are left out. Every other unannotated driver fails.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the parasitic annotation report: $text"
    }
    set missing {}
    set unconnected 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
            set section [expr {$part eq "" ? "missing" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$section ne "missing" || $name eq ""} {
            continue
        }
        # A pin without a net, or an input port that drives no pin (an unread input, which the
        # extraction leaves out), has no wire to annotate.
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
            incr unconnected
        } elseif {[llength $pin] == 0 && [llength $port] == 1 && [get_property $port direction] eq "input"
                  && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
            incr unconnected
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing] + $unconnected != $unannotated} {
        error "read [expr {[llength $missing] + $unconnected}] of the $unannotated unannotated drivers in the report"
    }
    if {$unconnected} {
        puts "parasitics: $unconnected drivers without a net or a load left out"
    }
    if {[llength $missing] || $partial} {
        error "parasitics missing on [llength $missing] drivers (first [lindex $missing 0]) and incomplete on $partial"
    }
}

proc verdict {pass} {
    return [expr {$pass ? "PASS" : "FAIL"}]
}
