# ============================================================================
# flow_gate.tcl    flow faults and slack of a stage database
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cts_common.tcl]
source [file join [file dirname [info script]] .. flow route_common.tcl]

set_thread_count 4

set corner   $::env(GATE_CORNER)
set database $::env(GATE_DB)
if {$corner ni {ss ff}} {
    error "gate: GATE_CORNER must be ss or ff, not $corner"
}

# Each item is one line of the results file, PASS or FAIL, its name and its
# figure. An item whose script fails is a FAIL, never a pass.
set results [open $::env(GATE_RESULTS) w]

proc report {verdict name figure} {
    global results
    puts "$verdict $name $figure"
    puts $results "$verdict $name $figure"
    flush $results
}

# Detail lines of an item follow its verdict, at most ten of them.
proc item {name script} {
    set ::details {}
    if {[catch {uplevel #0 $script} outcome]} {
        report FAIL $name "not measured: [lindex [split $outcome \n] 0]"
    } else {
        lassign $outcome passed figure
        report [expr {$passed ? "PASS" : "FAIL"}] $name $figure
    }
    foreach line [lrange $::details 0 9] {
        puts "INFO   [string trim $line]"
    }
    if {[llength $::details] > 10} {
        puts "INFO   and [expr {[llength $::details] - 10}] more"
    }
}

proc show {lines} {
    lappend ::details {*}$lines
}

# ============================================================================
# Design
# ============================================================================

read_corner_libraries [list $corner]
read_db $database
set block [ord::get_db_block]
set stage [file rootname [file tail $database]]
puts "INFO gate on $database at $corner"

# The tree builder marks the nets it builds as clock nets.
set tree_built 0
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set tree_built 1
    }
    if {[$net getWire] ne "NULL"} {
        incr wired_nets
    }
}
set routed [expr {$wired_nets > 0}]

# ============================================================================
# Constraints
# ============================================================================

# Objects that match nothing are only warnings of the reader, so its output
# is kept and searched.
set ::clock_tree_built $tree_built
set sdc_read [expr {![catch {with_output_to_variable sdc_log { read_sdc $::env(SDC) }} sdc_error]}]
puts $sdc_log
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

if {$corner eq "ss"} {
    item flow_sdc_unmatched {
        if {!$sdc_read} {
            error "reading $::env(SDC) stopped: $sdc_error"
        }
        set unmatched [regexp -all -inline -line {^.*WARNING.*(?:not found|does nothing|matches nothing).*$} $sdc_log]
        show $unmatched
        list [expr {[llength $unmatched] == 0}] "[llength $unmatched] warnings"
    }

    # An input port that drives nothing is no endpoint: it passes only when
    # the structure allow-list of the sign-off configuration names it as an
    # unread input, and a listed port that does drive a load fails.
    item flow_unconstrained {
        with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
        set listed [lrange [split [string trim $text] \n] 1 end]
        set count 0
        if {[llength $listed] && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
            error "unparsed check_setup output: [lindex [split $text \n] 0]"
        }
        if {$count != [llength $listed]} {
            error "check_setup counts $count endpoints and lists [llength $listed]"
        }
        set allowed $::env(GATE_UNREAD_INPUTS)
        set unread 0
        set endpoints {}
        foreach name [lmap line $listed {string trim $line}] {
            set port [get_ports -quiet $name]
            if {$name in $allowed && $port ne "" && [get_property $port direction] eq "input"
                    && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
                incr unread
            } else {
                lappend endpoints $name
            }
        }
        foreach name $allowed {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                lappend endpoints "$name (allowed as unread, no such port)"
            } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0} {
                lappend endpoints "$name (allowed as unread, drives a load)"
            }
        }
        show $endpoints
        list [expr {[llength $endpoints] == 0}] "[llength $endpoints] endpoints, $unread unread inputs on the allow-list"
    }
}

# ============================================================================
# Placement and supply
# ============================================================================

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

if {$corner eq "ss"} {
    item flow_macro_placement {
        set faults {}
        if {[catch {check_placement -verbose} message]} {
            lappend faults "check_placement: $message"
        }

        # Macros are placed, lie inside the core, start on a site of the row
        # grid and overlap no other macro.
        set core [box_of [$block getCoreArea]]
        set row [lindex [$block getRows] 0]
        lassign [$row getOrigin] row_x row_y
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
        set grid [[ord::get_db_tech] getManufacturingGrid]

        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros $inst
            }
        }
        if {![llength $macros]} {
            error "no macro in the design"
        }
        foreach inst $macros {
            set name [$inst getName]
            set box [box_of [$inst getBBox]]
            lassign [$inst getLocation] x y
            if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                lappend faults "$name is not placed"
            }
            if {[lindex $box 0] < [lindex $core 0] || [lindex $box 1] < [lindex $core 1] ||
                [lindex $box 2] > [lindex $core 2] || [lindex $box 3] > [lindex $core 3]} {
                lappend faults "$name lies outside the core"
            }
            if {$x % $grid || $y % $grid || ($x - $row_x) % $site_width || ($y - $row_y) % $row_height} {
                lappend faults "$name at $x $y is off the site grid"
            }
        }
        foreach first $macros {
            foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
                if {[overlaps [box_of [$first getBBox]] [box_of [$second getBBox]]]} {
                    lappend faults "[$first getName] overlaps [$second getName]"
                }
            }
        }
        show $faults
        list [expr {[llength $faults] == 0}] "[llength $faults] faults, [llength $macros] macros"
    }

    item flow_supply {
        set faults {}
        foreach net {VDD VSS} {
            if {[$block findNet $net] eq "NULL"} {
                lappend faults "no net $net"
                continue
            }
            if {[catch {with_output_to_variable text { set connected [check_power_grid -net $net] }} message]} {
                lappend faults "$net grid: $message"
            } elseif {$connected != 1 || [regexp -nocase {unconnected} $text]} {
                lappend faults "$net grid is not connected"
            }
        }
        set pins 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                incr pins
                set net [$iterm getNet]
                set expected [dict get {POWER VDD GROUND VSS} $type]
                if {$net eq "NULL" || [$net getName] ne $expected} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
            }
        }
        show $faults
        list [expr {[llength $faults] == 0}] "[llength $faults] faults, $pins supply pins"
    }
}

# ============================================================================
# Routing
# ============================================================================

if {$corner eq "ss" && !$routed} {
    puts "INFO $stage has no wires, so unrouted nets and router violations are not judged"
}

if {$corner eq "ss" && $routed} {
    item flow_unrouted_nets {
        set nets 0
        set open {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
                continue
            }
            incr nets
            if {[$net getWire] eq "NULL"} {
                lappend open [$net getName]
            }
        }
        show $open
        list [expr {[llength $open] == 0}] "[llength $open] of $nets nets"
    }

    # The stage's own report of the router's checker
    item flow_router_drc {
        set markers [count_markers $build_dir/reports/${stage}_drc.rpt]
        list [expr {$markers == 0}] "$markers violations in ${stage}_drc.rpt"
    }
}

# ============================================================================
# Slack
# ============================================================================

set_clock_wires
if {$routed} {
    set wires "extracted wires"
    set parasitics_read [expr {![catch {
        set_extraction_rules_file $rcx_rules
        extract_routed
    } parasitics_error]}]
} else {
    set wires "wires estimated from placement"
    set parasitics_read [expr {![catch {estimate_parasitics -placement} parasitics_error]}]
}

# Setup is judged at the slow corner and hold at both. The exceptions of the
# path delay group bound setup only.
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set checks {}
if {$corner eq "ss"} {
    lappend checks max setup [concat $clocks {{path delay}}]
}
lappend checks min hold $clocks

foreach {delay kind groups} $checks {
    foreach group $groups {
        item flow_${kind}_[string map {" " _} $group] {
            if {!$sdc_read} {
                error "constraints not read"
            }
            if {!$parasitics_read} {
                error "no parasitics: $parasitics_error"
            }
            set slacks [group_slacks $group $delay $corner]
            if {$slacks eq "" && $group ni $clocks} {
                list 1 "no path"
            } elseif {$slacks eq ""} {
                error "no path of $group"
            } else {
                lassign $slacks worst total count
                list [expr {$worst >= 0.0}] [format "%.1f ps at %s, TNS %.1f ps, %d failing endpoints, %s" \
                    $worst $corner $total $count $wires]
            }
        }
    }
}

puts $results "DONE $database $corner"
close $results
