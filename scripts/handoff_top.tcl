# ============================================================================
# handoff_top.tcl    block views in an empty top against flat timing
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cts_common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
keep_threads
set corner [session_corner]

set tolerance $::env(HANDOFF_TOLERANCE)
set listed    $::env(HANDOFF_LISTED)

# ============================================================================
# Top with the views
# ============================================================================

# The kit's cells give the drivers of the top's ports, and the macros'
# Liberty stays loaded because the constraints derate its cells by name.
define_corners $corner
foreach file [corner_liberty_files $corner] {
    read_liberty -corner $corner $file
}
read_liberty -corner $corner $::env(HANDOFF_LIB)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(HANDOFF_LEF)

read_verilog $::env(HANDOFF_TOP)
link_design mpd_top

# The functional constraints give clocks, uncertainty, loads, drivers,
# derates and exceptions. Their port delays, which count from registers
# inside the block, are replaced by the flat session's fixed budgets. The
# models hold nominal delays on their clock arcs, which take the 5% derates
# here as the cells do in flat timing, and derated setup and hold arcs.
budgets::intercept
read_sdc $::env(SDC)
budgets::restore
source $::env(HANDOFF_BUDGET_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Checks
# ============================================================================

set failures 0
proc check {ok message} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
    if {!$ok} {
        incr failures
    }
}

# The instance takes the abstract's master, with a pin for every port and
# for both supplies.
set inst [[ord::get_db_block] findInst u_mpd]
set master [expr {$inst eq "NULL" ? "NULL" : [$inst getMaster]}]
set names [concat [lmap port [get_ports *] {get_full_name $port}] VDD VSS]
set missing {}
foreach name $names {
    if {$master eq "NULL" || [$master findMTerm $name] eq "NULL"} {
        lappend missing $name
    }
}
check [expr {$master ne "NULL" && [$master isBlock] && ![llength $missing]}] \
    "$corner lef: u_mpd is a block of the abstract with [expr {[llength $names] - [llength $missing]}] of [llength $names] pins"

# {group {port {setup hold}}} of a results file
proc read_slacks {file} {
    set channel [open $file]
    set slacks {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 4} {
            error "$file: cannot read the line: $line"
        }
        lassign $line group port setup hold
        dict set slacks $group $port [list $setup $hold]
    }
    close $channel
    return $slacks
}

set results_file $::env(HANDOFF_RESULTS)
write_port_slacks $results_file
set views     [read_slacks $results_file]
set flat      [read_slacks $::env(HANDOFF_FLAT)]
set reference [read_slacks $::env(HANDOFF_REFERENCE)]

proc worst {slacks} {
    set timed [lsearch -all -inline -not -exact $slacks -]
    if {![llength $timed]} {
        return -
    }
    tcl::mathfunc::min {*}$timed
}

# One check's slacks of the ports in a results dict, "-" where one is absent
proc column {slacks group ports index} {
    lmap port $ports {
        expr {[dict exists $slacks $group $port] ? [lindex [dict get $slacks $group $port] $index] : "-"}
    }
}

proc signed {value} {
    expr {$value eq "-" ? "-" : [format %+.1f $value]}
}

# Each port of a group is compared, so that a lost or changed arc shows
# even where another port holds the group's worst slack.
set table {}
foreach {group direction patterns} $port_groups {
    foreach check {setup hold} index {0 1} {
        set ports [lsort [dict keys [dict get $flat $group]]]
        set timed 0
        set largest 0.0
        set at ""
        set problems {}
        foreach port $ports {
            set on_flat [lindex [dict get $flat $group $port] $index]
            if {![dict exists $views $group $port]} {
                lappend problems "$port missing"
                continue
            }
            set on_views [lindex [dict get $views $group $port] $index]
            if {($on_flat eq "-") != ($on_views eq "-")} {
                lappend problems "$port [expr {$on_flat eq "-" ? "timed only on the views" : "untimed on the views"}]"
                continue
            }
            if {$on_flat eq "-"} {
                continue
            }
            incr timed
            set difference [expr {abs($on_views - $on_flat)}]
            if {$difference > $largest || $at eq ""} {
                set largest $difference
                set at $port
            }
        }
        set worst_views     [worst [column $views $group $ports $index]]
        set worst_flat      [worst [column $flat $group $ports $index]]
        set worst_reference [worst [column $reference $group $ports $index]]
        if {$timed == 0} {
            lappend problems "no timed port"
        }
        set message [format "%s %-5s %-7s views %7s flat %7s ps, %d of %d ports timed, largest difference %.1f ps at %s (tolerance %.1f)" \
            $corner $check $group [signed $worst_views] [signed $worst_flat] $timed [llength $ports] $largest $at $tolerance]
        if {[llength $problems]} {
            append message ": [join [lrange $problems 0 4] {, }]"
            if {[llength $problems] > 5} {
                append message " and [expr {[llength $problems] - 5}] more"
            }
        }
        set ok [expr {![llength $problems] && $largest <= $tolerance}]
        if {"$group:$check" ni $listed} {
            check $ok $message
        } elseif {$ok} {
            check 0 "$message: listed as a miss, but agrees"
        } else {
            puts "MISS $message: listed"
        }
        lappend table [list $group $check $worst_views $worst_flat $worst_reference]
    }
}

# ============================================================================
# Table
# ============================================================================

puts ""
puts "INFO worst slack by port group at $corner (ps); flat as signed off counts from the reference register"
puts [format "INFO %-8s %-6s %9s %9s %11s %20s" group check views flat difference "flat as signed off"]
foreach row $table {
    lassign $row group check on_views on_flat on_reference
    set difference [expr {$on_views eq "-" || $on_flat eq "-" ? "-" : [format %+.1f [expr {$on_views - $on_flat}]]}]
    puts [format "INFO %-8s %-6s %9s %9s %11s %20s" $group $check [signed $on_views] [signed $on_flat] \
        $difference [signed $on_reference]]
}

if {$failures} {
    puts "handoff_top: $failures checks failed at $corner"
    exit 1
}
puts "handoff_top: all checks passed at $corner"
