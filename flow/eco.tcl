# ============================================================================
# eco.tcl    repair of the last violations on the routed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] cts_common.tcl]
source [file join [file dirname [info script]] route_common.tcl]

# Repairs read the flow constraints, which hold the functional and the shift
# paths together, so that a late change leaves no shift hold miss behind.
set ::env(SDC) $flow_sdc
read_routed_design {ss ff} $build_dir/6_route.odb
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set report_dir $build_dir/reports
file mkdir $report_dir


# ============================================================================
# Violations of the routed design
# ============================================================================

set drc_report $report_dir/7_eco_drc_before.rpt
detailed_route -check_only -output_drc $drc_report
set markers [count_markers $drc_report]

# Signal nets named by the markers. Markers between fixed cells and supply
# wires alone name none, and no routing change can remove them.
set marker_nets {}
set channel [open $drc_report]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marker_nets $name 1
    }
}
close $channel

extract_routed
lassign [design_slacks] setup hold
set limit_misses [limit_violations]

# ============================================================================
# Shift clock balance
# ============================================================================

# The clock stage meets the trees under scan_clk on placement estimates.
# Each tree's mean under scan_clk is measured again here on extracted
# wires. A tree that lies more than the tolerance from the core_clk tree at
# either corner is moved towards it in front of its test clock mux, where
# only scan_clk passes: an early tree gets delay cells, and a late one gives
# back delay cells of the clock stage.
set shift_clocks    {core_clk qe_clk apb_clk}
set shift_tolerance 3.0
set shift_limit     12
set shift_apart      {}

# The test clock mux of a clock is the one cell on its port.
proc shift_mux {clock} {
    set cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]]
    if {[llength $cells] != 1} {
        error "eco: [llength $cells] cells on the port $clock, where the test clock mux should be alone"
    }
    get_full_name $cells
}

proc shift_tree_means {clock} {
    set pins [clock_registers $clock]
    lmap scene {ss ff} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [clock_mid_arrival $pin scan_clk $scene]}]
        }
        expr {$total / [llength $pins]}
    }
}

if {$eco_shift_balance} {
    set shift_base {}
    foreach clock $shift_clocks {
        set means [shift_tree_means $clock]
        set mux_pin [get_pins [shift_mux $clock]/Y]
        dict set shift_base $clock [list $means [lmap scene {ss ff} {clock_mid_arrival $mux_pin scan_clk $scene}] $mux_pin]
        puts [format "eco: shift mean %-10s %7.1f ps at ss %7.1f ps at ff" $clock {*}$means]
    }
    # The core_clk tree holds most registers and sets the mean that the
    # shift port budgets count from, so the other trees meet it.
    set shift_reference core_clk
    set shift_target [lindex [dict get $shift_base $shift_reference] 0]
    foreach clock $shift_clocks {
        if {$clock eq $shift_reference} {
            continue
        }
        set gap [lmap mean [lindex [dict get $shift_base $clock] 0] goal $shift_target {expr {abs($goal - $mean)}}]
        if {[tcl::mathfunc::max {*}$gap] > $shift_tolerance} {
            dict set shift_apart $clock [shift_mux $clock]
        }
    }
}

set report [open $report_dir/7_eco.rpt w]
write_slack_table $report "Routed design before the ECO, 5% derates, extracted wires" $slack_checks
puts $report ""
puts $report [format "%-24s %10d" "router violations" $markers]
puts $report [format "%-24s %10d" "signal nets in them" [dict size $marker_nets]]
puts $report [format "%-24s %10d" "slew and load misses" $limit_misses]

# A design with nothing to repair passes through unchanged, so that the
# stage costs nothing and the routed database is the one that goes on.
if {![dict size $marker_nets] && !$limit_misses && $setup >= $setup_margin && $hold >= $hold_floor &&
        ![dict size $shift_apart]} {
    puts $report ""
    puts $report "Nothing to repair: the routed database passes through unchanged."
    close $report
    foreach suffix {odb def} {
        file copy -force $build_dir/6_route.$suffix $build_dir/7_eco.$suffix
        file mtime $build_dir/7_eco.$suffix [clock seconds]
    }
    file copy -force $drc_report $report_dir/7_eco_drc.rpt
    exit
}

# ============================================================================
# Netlist snapshot
# ============================================================================

# Master and place of every instance, to find what the repairs change.
proc instance_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# The nets of each instance are kept by name too, so that a buffer that the
# repairs remove still names the nets it joined.
set before {}
set before_nets {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
    dict set before_nets [$inst getName] [lmap net [signal_nets $inst] {$net getName}]
}

# ============================================================================
# Timing repair
# ============================================================================

set hold_cell    BUFx2_ASAP7_75t_L
set hold_inserts 200

global_route -start_incremental

# Each tree that misses the core_clk tree under scan_clk takes a delay cell
# in front of its mux, or gives back one of the clock stage's shift delay
# cells, one at a time while the worse corner comes closer. The mux
# output's arrival follows each change, so the registers are not timed
# again for every step.
proc shift_miss {clock} {
    global shift_base shift_target
    lassign [dict get $shift_base $clock] means then pin
    set worst 0.0
    foreach mean $means old $then scene {ss ff} goal $shift_target {
        set now [expr {$mean + [clock_mid_arrival $pin scan_clk $scene] - $old}]
        set worst [expr {max($worst, abs($goal - $now))}]
    }
    return $worst
}

dict for {clock mux} $shift_apart {
    set miss [shift_miss $clock]
    set added {}
    set removed {}

    # The mux, the shift driver in front of it and the delay cells are kept
    # from repair.
    set delays [lsort [lmap inst [$block getInsts] {
        expr {[string match shift_${clock}_delay* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set kept [concat [list $mux [get_full_name [get_cells -of_objects [get_pins -of_objects \
        [get_nets -of_objects [get_pins $mux/A1]] -filter "direction == output"]]]] $delays]
    unset_dont_touch [get_cells $kept]
    while {[llength $added] + [llength $removed] < $shift_limit} {
        if {![llength $removed]} {
            set cell [get_full_name [insert_buffer -buffer_cell $hold_cell -load_pins [list $mux/A1] \
                -location [lmap value [[$block findInst $mux] getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
                -buffer_name eco_shift_$clock -net_name eco_shift_$clock]]
            set trial [shift_miss $clock]
            if {$trial < $miss} {
                lappend added $cell
                set miss $trial
                continue
            }
            remove_buffers [list $cell]
        }
        if {[llength $added] || ![llength $delays]} {
            break
        }
        # A cell is given back only where its own delay, taken off the
        # tree's mean at each corner, brings the worse corner closer.
        set cell [lindex $delays 0]
        set steps [lmap scene {ss ff} {
            expr {[clock_mid_arrival [get_pins $cell/Y] scan_clk $scene] - [clock_mid_arrival [get_pins $cell/A] scan_clk $scene]}
        }]
        set trial 0.0
        foreach scene {ss ff} step $steps goal $shift_target mean [lindex [dict get $shift_base $clock] 0] \
                old [lindex [dict get $shift_base $clock] 1] {
            set now [expr {$mean + [clock_mid_arrival [lindex [dict get $shift_base $clock] 2] scan_clk $scene] - $old - $step}]
            set trial [expr {max($trial, abs($goal - $now))}]
        }
        if {$trial >= $miss} {
            break
        }
        remove_buffers [list $cell]
        set miss [shift_miss $clock]
        lappend removed $cell
        set delays [lrange $delays 1 end]
    }
    set_dont_touch [get_cells [concat [lmap name $kept {expr {$name in $removed ? [continue] : $name}}] $added]]
    puts [format "eco: shift delay %-10s %d cells added, %d removed, %.1f ps from %s" $clock [llength $added] \
        [llength $removed] $miss $shift_reference]
}
if {[dict size $shift_apart]} {
    lassign [design_slacks] setup hold
}

# Slew repair works from placement estimates, so it cannot see a net that
# the router carried round the macro columns, and its buffers beside the
# driver only move the miss. Here the extracted wires are known: a buffer or
# inverter that drives such a net takes the strongest size of its kind, and
# any other driver gets a strong buffer in front of all its loads.
set strong_buffer   BUFx12f_ASAP7_75t_L
set strong_inverter INVx11_ASAP7_75t_L

proc limit_nets {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] $net
        }
    }
    return [dict values $nets]
}

set upsized  0
set buffered 0
if {$limit_misses} {
    foreach net [limit_nets] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            continue
        }
        set inst   [get_cells -of_objects $drivers]
        set master [get_property $inst ref_name]
        if {[string match BUF* $master] && $master ne $strong_buffer} {
            replace_cell $inst $strong_buffer
            incr upsized
        } elseif {[string match INV* $master] && $master ne $strong_inverter} {
            replace_cell $inst $strong_inverter
            incr upsized
        } else {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            insert_buffer -buffer_cell $strong_buffer -load_pins [lmap load $loads {get_full_name $load}] \
                -buffer_name eco_slew -net_name eco_slew
            incr buffered

            # The buffer is put among the loads; it must stand at the driver
            # to take the long wire.
            set driver_net [get_nets -of_objects $drivers]
            set buffer_pin [get_pins -of_objects $driver_net -filter "direction == input"]
            set buffer [$block findInst [get_full_name [get_cells -of_objects $buffer_pin]]]
            set origin [[$block findInst [get_full_name $inst]] getLocation]
            $buffer setLocation {*}$origin
        }
    }
    puts "eco: $upsized drivers upsized, $buffered strong buffers inserted for slew"
    lassign [design_slacks] setup hold
}

if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    lassign [design_slacks] setup hold
}

# Hold repair can leave a few ends (RSZ-0064). Each one left below the floor
# gets a buffer of its own in front of its pin. The repair aims past the
# routing stage's margin (eco_hold_margin), because the nets routed again
# after it gave back up to 4 ps of shift hold at the fast corner.
if {$hold < $hold_floor} {
    repair_timing -hold -hold_margin $eco_hold_margin
    set inserted 0
    foreach end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count $hold_inserts \
            -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        insert_buffer -buffer_cell $hold_cell -load_pins [list [get_full_name $pin]] \
            -buffer_name eco_hold -net_name eco_hold
        incr inserted
    }
    puts "eco: $inserted hold buffers inserted by hand"
}

# ============================================================================
# Legalization of new and resized cells
# ============================================================================

# Cells that the repairs left as they were are locked, so that only new and
# resized cells move, and their own status returns afterwards.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst] &&
            [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Touched nets
# ============================================================================

# Nets on any new, resized, moved or removed cell, and the nets of the
# router's markers, lose their wires and are routed again.
set touched_names [dict keys $marker_nets]
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
        lappend touched_names {*}[lmap net [signal_nets $inst] {$net getName}]
    }
}
dict for {name nets} $before_nets {
    if {![dict exists $present $name]} {
        lappend touched_names {*}$nets
    }
}

set touched {}
foreach name [lsort -unique $touched_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

set drc_report $report_dir/7_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers [count_markers $drc_report]

# ============================================================================
# Checkpoint
# ============================================================================

# Written before extraction, which drops the router's patches.
write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

extract_routed

puts $report ""
write_slack_table $report "After the ECO, 5% derates, extracted wires" $slack_checks
puts $report ""
puts $report [format "%-24s %10d" "router violations" $markers]
puts $report [format "%-24s %10d" "slew and load misses" [limit_violations]]
puts $report [format "%-24s %10d" "nets routed again" [dict size $touched]]
close $report
