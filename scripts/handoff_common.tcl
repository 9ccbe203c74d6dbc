# ============================================================================
# handoff_common.tcl    port groups and budgets of the hand-off check
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)

proc session_corner {} {
    set corner $::env(HANDOFF_CORNER)
    if {$corner ni {ss tt ff}} {
        error "HANDOFF_CORNER must be ss, tt or ff, not $corner"
    }
    return $corner
}

# The settings pin their own thread count, and every hand-off session keeps
# the one of the make call.
proc keep_threads {} {
    set_thread_count $::env(HANDOFF_THREADS)
}

# A view is written beside its final name and then copied with a first line
# that names the target, so that a failed run leaves no view behind.
proc with_header {raw file header} {
    set channel [open $raw]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts $channel $header
    puts -nonewline $channel $text
    close $channel
    file delete $raw
}

# ============================================================================
# Port groups
# ============================================================================

# Groups follow the port tables of the interface specification. The scan
# pins, test_mode and scan_en are left out: mode func holds them static or
# only bounds them, and their timing is that of mode shift.
# group    direction  ports
set port_groups {
    tlp_in   input    {tlp_valid tlp_sop tlp_eop tlp_hdr[*] tlp_pfx_valid tlp_pfx[*] tlp_data[*]}
    tlp_out  output   {tlp_ready}
    sq_in    input    {sq_ready}
    sq_out   output   {sq_valid sq_data[*] sq_queue[*] sq_level[*]}
    apb_in   input    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out  output   {apb_prdata[*] apb_pready apb_pslverr apb_irq}
    rst_in   input    {core_rst_n qe_rst_n apb_rst_n}
}

proc group_ports {direction patterns} {
    lsort [lmap port [get_ports -filter "direction == $direction" $patterns] {get_full_name $port}]
}

# Worst setup and hold slack of a port, in ps, or "-" where no path ends
# or starts there.
proc port_slacks {name} {
    set port [get_ports $name]
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend slacks -
        } else {
            lappend slacks [format %.3f $slack]
        }
    }
    return $slacks
}

# One line a port of every group: group, port, setup and hold slack.
proc write_port_slacks {file} {
    global port_groups
    set channel [open $file w]
    foreach {group direction patterns} $port_groups {
        foreach name [group_ports $direction $patterns] {
            puts $channel [list $group $name {*}[port_slacks $name]]
        }
    }
    close $channel
}

# ============================================================================
# Port budgets
# ============================================================================

# The functional constraints set their port delays against the mean clock
# arrival inside the block, which a top holding only the block's views
# cannot see, so their set_input_delay and set_output_delay calls are taken
# over here. A handler gets each call as a dict (command, clock, reference,
# side, value, ports, add) and returns the delay against the clock at its
# port. Without a handler the calls are dropped, and the delays come from
# the file that the flat session wrote.
namespace eval budgets {
    variable handler ""
    variable written {}
}

proc budgets::parse {command arguments} {
    set call [dict create command $command reference "" add 0 ports {}]
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -exact -- $word {
            -clock {
                dict set call clock [lindex $arguments [incr index]]
            }
            -reference_pin {
                dict set call reference [lindex $arguments [incr index]]
            }
            -add_delay {
                dict set call add 1
            }
            -max - -min {
                if {[dict exists $call side]} {
                    error "$command: both -max and -min in one call"
                }
                dict set call side [string range $word 1 end]
            }
            default {
                if {[string index $word 0] eq "-"} {
                    error "$command: option $word is not handled by the hand-off check"
                }
                lappend rest $word
            }
        }
    }
    if {[llength $rest] != 2 || ![dict exists $call clock] || ![dict exists $call side]} {
        error "$command: expected -clock, -max or -min, a delay and ports, not: $arguments"
    }
    lassign $rest value ports
    dict set call value $value
    dict set call objects $ports
    dict set call ports [lmap port $ports {get_full_name $port}]
    return $call
}

proc budgets::take {command arguments} {
    variable handler
    variable written
    set call [parse $command $arguments]
    if {$handler eq ""} {
        return
    }
    set delay [format %.3f [{*}$handler $call]]
    set options [list -clock [dict get $call clock] -[dict get $call side] $delay]
    if {[dict get $call add]} {
        lappend options -add_delay
    }
    lappend written "$command $options \[get_ports [list [dict get $call ports]]\]"
    ::budgets::real_$command {*}$options [dict get $call objects]
}

proc budgets::intercept {{use ""}} {
    variable handler $use
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::budgets::real_$command
        proc ::$command {args} "budgets::take $command \$args"
    }
}

proc budgets::restore {} {
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        rename ::budgets::real_$command ::$command
    }
}

proc budgets::write {file} {
    variable written
    if {![llength $written]} {
        error "the constraints set no port budget"
    }
    set channel [open $file w]
    puts $channel [join $written \n]
    close $channel
}
