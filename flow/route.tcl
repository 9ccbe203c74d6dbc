# ============================================================================
# route.tcl    global and detailed routing with timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] cts_common.tcl]
source [file join [file dirname [info script]] route_common.tcl]

# Repairs on the global routes read the flow constraints, which keep the
# shift paths between trees in view beside the functional ones.
set ::env(SDC) $flow_sdc
read_routed_design {ss ff} $build_dir/5_cts.odb
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Macro pin access
# ============================================================================

# The SRAM pins are small M4 squares on the macro edge, and the supply bars of
# some models start 24 nm behind them. A via dropped onto such a pin breaks M4
# spacing to the bar, so an M5 blockage over each pin column keeps the vias
# off the pins: every pin is left on M4 and the wire climbs outside the macro.
set pin_keepout   0.024
set keepout_layer [[ord::get_db_tech] findLayer M5]
set keepout_dbu   [expr {round($pin_keepout * [$block getDbUnitsPerMicron])}]

# The clock taps of the macros are short nets from a driver beside the pin.
# The tree's wider spacing rule cannot be kept next to the supply bars at
# the pin, so these nets route with the default rule.
set default_rule_nets 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr default_rule_nets
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    odb::dbObstruction_create $block $keepout_layer [expr {[lindex $xs 0] - $keepout_dbu}] [lindex $ys 0] \
        [expr {[lindex $xs end] + $keepout_dbu}] [lindex $ys end]
}
puts "macro pin nets set to the default rule: $default_rule_nets"

# ============================================================================
# Global route
# ============================================================================

# The router's own estimate on a copy of the design decides whether routing
# goes on. Global routing without -allow_congestion then fails where an edge
# has no free track left, and edges that only pass the capacity left by the
# layer adjustments are counted in the report.
if {![check_routability -report_file $report_dir/6_route_routability.rpt]} {
    error "route: the placed design will not route clean, see $report_dir/6_route_routability.rpt"
}

global_route -congestion_report_file $report_dir/6_route_congestion.rpt
set overflow_edges [count_markers $report_dir/6_route_congestion.rpt]
estimate_parasitics -global_routing

set limit_misses [limit_violations]

set report [open $report_dir/6_route.rpt w]
write_slack_table $report "Global route, 5% derates, estimated wires" $slack_checks
puts $report ""
puts $report [format "%-36s %8d" "gcell edges over adjusted capacity" $overflow_edges]
puts $report [format "%-36s %8d" "slew and load misses" $limit_misses]

# ============================================================================
# Timing repair on global routes
# ============================================================================

# Hold repair runs only on a miss of its margin, since with all ends met it
# still pads those that meet narrowly, at a cost in area and wires.
lassign [design_slacks] setup hold
if {$limit_misses || $setup < $setup_margin || $hold < $hold_margin} {
    global_route -start_incremental

    # Nets that the global routes carry round the macro columns are far
    # longer than placement estimated, and their drivers miss the slew limit.
    if {$limit_misses} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        lassign [design_slacks] setup hold
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    }
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $report_dir/6_route_congestion.rpt
    set overflow_edges [count_markers $report_dir/6_route_congestion.rpt]
    estimate_parasitics -global_routing
    puts $report ""
    write_slack_table $report "After repair on global routes" $slack_checks
    puts $report ""
    puts $report [format "%-36s %8d" "gcell edges over adjusted capacity" $overflow_edges]
    puts $report [format "%-36s %8d" "slew and load misses" [limit_violations]]
}

# ============================================================================
# Decap cells
# ============================================================================

# Decaps carry M1 beyond their rails, so they go in before the router draws
# its wires round them.
if {$decap_share > 0} {
    source [file join [file dirname [info script]] decap.tcl]
}

# ============================================================================
# Detailed route
# ============================================================================

set drc_report $report_dir/6_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers [count_markers $drc_report]

# The kit's technology LEF has no antenna rules, so a count above zero
# means another LEF was read. The kit has no diode cell, so metal bridges
# cure them and the route repeats.
set antennas [check_antennas -report_file $report_dir/6_route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set markers [count_markers $drc_report]
    set antennas [check_antennas -report_file $report_dir/6_route_antenna.rpt]
}

# ============================================================================
# Checkpoint
# ============================================================================

# Written before extraction, which drops the router's patches.
write_db  $build_dir/6_route.odb
write_def $build_dir/6_route.def

# ============================================================================
# Reports on extracted wires
# ============================================================================

extract_routed

puts $report ""
write_slack_table $report "Detailed route, 5% derates, extracted wires" $slack_checks
puts $report ""
puts $report [format "%-24s %10d" "router violations" $markers]
puts $report [format "%-24s %10d" "antenna violations" $antennas]
close $report

report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded > $report_dir/6_route_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded > $report_dir/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_route_limits.rpt
