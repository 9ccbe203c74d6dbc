# ============================================================================
# clock_report.tcl    clock tree and skew schedule targets at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cts_common.tcl]

# ============================================================================
# Targets
# ============================================================================

# Limits may be narrowed from the environment, so that a run can be made to
# fail on purpose.
proc limit {name value} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $value
}

set domains            {core_clk qe_clk apb_clk}
set insertion_clocks   {core_clk qe_clk}
set insertion_limit    [limit CLOCK_INSERTION_LIMIT 380.0]
set skew_limit         [limit CLOCK_SKEW_LIMIT 60.0]
set offset_tolerance   [limit CLOCK_OFFSET_TOLERANCE 20.0]
set offset_reach       [limit CLOCK_OFFSET_REACH 120.0]
set port_tolerance     [limit CLOCK_PORT_TOLERANCE 30.0]
set hold_area_limit    [limit CLOCK_HOLD_AREA_LIMIT 7.0]
set slvt_limit         [limit CLOCK_SLVT_LIMIT 35.0]

# Ports that carry no budget: clocks, asynchronous resets, scan and the
# test mode pin.
set unbudgeted_ports   {*_clk *_rst_n scan_* test_mode}

# Hold repair names its buffers hold<N>, and the ECO stage's own inserts
# are eco_hold<N>.
set hold_pattern       {^(hold|eco_hold)[0-9]*$}

# ============================================================================
# Checks
# ============================================================================

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc budgeted_ports {direction} {
    global unbudgeted_ports
    set found {}
    foreach port [get_ports -filter "direction == $direction" *] {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $unbudgeted_ports {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend found $port
        }
    }
    return $found
}

proc report_clocks {} {
    global domains insertion_clocks insertion_limit skew_limit offset_tolerance offset_reach
    global port_tolerance hold_area_limit slvt_limit hold_pattern build_dir

    set corner $::env(CLOCK_CORNER)
    if {$corner ni {ss ff}} {
        error "CLOCK_CORNER must be ss or ff, not $corner"
    }
    set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/5_cts.odb"}]

    read_corner_libraries [list $corner]
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_clock_wires
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "INFO $database at $corner, one corner loaded, wires estimated from the placement"

    # ========================================================================
    # Insertion delay and skew
    # ========================================================================

    # Arrivals are midway between early and late, as the port budgets take
    # them, so that the derates do not count as latency or skew.
    set means {}
    set arrivals {}
    foreach clock $domains {
        set earliest 1e9
        set latest -1e9
        set late_max -1e9
        set total 0.0
        set pins [clock_registers $clock]
        foreach pin $pins {
            lassign [clock_arrival $pin $clock $corner] early late
            set mid [expr {($early + $late) / 2.0}]
            dict set arrivals [get_full_name $pin] $mid
            set earliest [expr {min($earliest, $mid)}]
            set latest   [expr {max($latest, $mid)}]
            set late_max [expr {max($late_max, $late)}]
            set total    [expr {$total + $mid}]
        }
        set mean [expr {$total / [llength $pins]}]
        dict set means $clock $mean
        puts [format "INFO %-8s %5d registers, mean %.1f ps, latest late arrival %.1f ps with derates" \
            $clock [llength $pins] $mean $late_max]
        if {$clock in $insertion_clocks} {
            check [expr {$latest <= $insertion_limit}] [format "insertion %-8s %6.1f ps at %s (limit %.0f)" \
                $clock $latest $corner $insertion_limit]
        }
        check [expr {$latest - $earliest <= $skew_limit}] [format "skew %-8s %6.1f ps at %s (limit %.0f)" \
            $clock [expr {$latest - $earliest}] $corner $skew_limit]
    }

    # ========================================================================
    # Scheduled offsets
    # ========================================================================

    # Every sink of a group is held to the schedule, and the group's mean
    # offset is its as-built figure.
    set offsets_file [open $::env(CLOCK_OFFSETS) w]
    puts $offsets_file "group,as_built_${corner}_ps"
    foreach row [read_schedule $::env(SKEW_SCHEDULE)] {
        set group     [dict get $row group]
        set scheduled [dict get $row offset_${corner}_ps]
        set sinks     [schedule_sinks [dict get $row sinks]]
        set first     [get_pins "[[[lindex $sinks 0] getInst] getName]/[[[lindex $sinks 0] getMTerm] getName]"]
        set clocks    [lmap clock $domains {expr {[catch {clock_arrival $first $clock $corner}] ? [continue] : $clock}}]
        if {[llength $clocks] != 1} {
            error "$group: its sinks are clocked by [llength $clocks] clocks"
        }
        set clock [lindex $clocks 0]
        set worst $scheduled
        set total 0.0
        foreach iterm $sinks {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set offset [expr {[clock_mid_arrival $pin $clock $corner] - [dict get $means $clock]}]
            set total [expr {$total + $offset}]
            if {abs($offset - $scheduled) >= abs($worst - $scheduled)} {
                set worst $offset
            }
        }
        set built [expr {$total / [llength $sinks]}]
        puts $offsets_file [format "%s,%.1f" $group $built]
        check [expr {abs($worst - $scheduled) <= $offset_tolerance}] \
            [format "offset %-9s %7.1f ps at %s, worst sink %7.1f, schedule %s (within %.0f)" \
            $group $built $corner $worst $scheduled $offset_tolerance]
        check [expr {abs($scheduled) <= $offset_reach && abs($worst) <= $offset_reach}] \
            [format "reach %-9s %7.1f ps at %s, schedule %s (within %.0f of nominal)" \
            $group $worst $corner $scheduled $offset_reach]
    }
    close $offsets_file

    # ========================================================================
    # Port registers
    # ========================================================================

    set port_registers {}
    foreach pin [get_fanout -from [budgeted_ports input] -endpoints_only] {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [budgeted_ports output] -startpoints_only] {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
    foreach clock $domains {
        set count 0
        set worst 0.0
        set worst_name ""
        foreach pin [clock_registers $clock] {
            set name [get_full_name $pin]
            if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
                continue
            }
            incr count
            set gap [expr {[dict get $arrivals $name] - [dict get $means $clock]}]
            if {abs($gap) >= abs($worst)} {
                set worst $gap
                set worst_name $name
            }
        }
        if {!$count} {
            error "no port register on $clock"
        }
        check [expr {abs($worst) <= $port_tolerance}] [format "port registers %-8s %4d, worst %+6.1f ps from the mean at %s (within %.0f) %s" \
            $clock $count $worst $corner $port_tolerance $worst_name]
    }

    # ========================================================================
    # Hold buffers and threshold voltages
    # ========================================================================

    # Standard cells are all but macros, well taps and fill, so that the
    # shares read the same on a routed and filled database as before fill.
    set cell_area 0.0
    set cell_count 0
    set hold_area 0.0
    set hold_count 0
    set slvt_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_count
        }
        if {[regexp $hold_pattern [$inst getName]] && [get_property [get_cells [$inst getName]] is_buffer]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    check [expr {$hold_share <= $hold_area_limit}] [format "hold buffers %d, %.1f um2, %.2f %% of %.1f um2 of standard cells (limit %.0f %%)" \
        $hold_count $hold_area $hold_share $cell_area $hold_area_limit]
    set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
    check [expr {$slvt_share <= $slvt_limit}] [format "slvt cells %d of %d, %.2f %% (limit %.0f %%)" \
        $slvt_count $cell_count $slvt_share $slvt_limit]
}

# A target that cannot be measured fails the report.
if {[catch {report_clocks} message]} {
    puts "FAIL clock_report: $message"
    exit 1
}
if {$failures} {
    puts "clock_report: $failures targets missed"
    exit 1
}
puts "clock_report: all targets met"
