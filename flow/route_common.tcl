# ============================================================================
# route_common.tcl    routed design loading, extraction and slack reports
# ============================================================================

set rcx_rules $platform_dir/rcx_patterns.rules

# The router's extraction reads hold about 2.5 ps better than the sign-off
# extraction at the fast corner. Repairs aim 5 ps past zero, and a routed
# design below 3 ps of hold slack counts as failing.
set setup_margin 0.0
set hold_margin  5.0
set hold_floor   3.0
set slew_margin  10
set cap_margin   10

# ============================================================================
# Design behind the tree
# ============================================================================

# The constraints see the built tree, so that port budgets count from the
# mean register arrival and every clock is propagated.
proc read_routed_design {corners database} {
    global rcx_rules
    set ::session_corners $corners
    read_corner_libraries $corners
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_clock_wires
    set_extraction_rules_file $rcx_rules
}

proc extract_routed {} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules -for_timing
}

# ============================================================================
# Slack
# ============================================================================

# Worst slack, total negative slack and failing endpoint count of a path
# group at one scene, in ps, or an empty list when the group has no path.
proc group_slacks {group delay scene} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene -group_path_count 1]
    if {$worst eq ""} {
        return {}
    }
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene -slack_max 0.0 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $end slack]}]
        incr count
    }
    list [get_property [lindex $worst 0] slack] $total $count
}

proc path_groups {} {
    concat [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {{path delay}}
}

# Worst setup slack at the slow corner, and worst hold slack at every
# corner of the session.
proc design_slacks {} {
    set setup 1e9
    set hold  1e9
    foreach group [path_groups] {
        set slacks [group_slacks $group max ss]
        if {$slacks ne ""} {
            set setup [expr {min($setup, [lindex $slacks 0])}]
        }
        foreach scene $::session_corners {
            set slacks [group_slacks $group min $scene]
            if {$slacks ne ""} {
                set hold [expr {min($hold, [lindex $slacks 0])}]
            }
        }
    }
    list $setup $hold
}

proc slack_columns {slacks} {
    if {$slacks eq ""} {
        return [format "%9s %11s %7s" - - -]
    }
    lassign $slacks worst total count
    format "%9.1f %11.1f %7d" $worst $total $count
}

# Checks of a session with both corners: setup at the slow corner, hold at
# both.
set slack_checks {{max ss} {min ss} {min ff}}

# One line a path group, with worst slack, total negative slack and failing
# ends for each check, such as {max ss} for setup at the slow corner.
proc write_slack_table {channel title checks} {
    puts $channel $title
    puts $channel ""
    set header [format "%-12s" "path group"]
    foreach check $checks {
        lassign $check delay scene
        append header [format "   %-9s %11s %7s" [dict get {max setup min hold} $delay]_$scene "TNS (ps)" failing]
    }
    puts $channel $header
    foreach group [path_groups] {
        set line [format "%-12s" $group]
        foreach check $checks {
            append line "   " [slack_columns [group_slacks $group {*}$check]]
        }
        puts $channel $line
    }
}

# ============================================================================
# Router checks
# ============================================================================

# Markers in a report of the router's checker, one "violation type" line
# each. A missing report is an error, never a clean result.
proc count_markers {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# ============================================================================
# Electrical limits
# ============================================================================

# Pins over their slew or capacitance limit at any loaded corner, one
# VIOLATED line each in the timer's list.
proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}
