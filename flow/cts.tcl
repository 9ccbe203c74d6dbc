# ============================================================================
# cts.tcl    clock trees, macro clock taps and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] cts_common.tcl]

# Both corners stay loaded, so that hold repair at the fast corner sees the
# setup it takes at the slow one. No clock here is generated or divided.
# The flow constraints leave the test controls free, so that scan_clk
# reaches every tree beside its functional clock.
read_corner_libraries {ss ff}
read_db $build_dir/4_place.odb
read_sdc $flow_sdc
set_clock_wires

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

# ============================================================================
# Test clock muxes
# ============================================================================

# clock      mux instance
set clock_roots {
    core_clk  u_core_clk_mux
    qe_clk    u_qe_clk_mux
    apb_clk   u_apb_clk_mux
}

# The mux is the cell of its wrapper on the clock pin. Synthesis may fold a
# wrapper into one plain gate under a new name, which is then the only cell
# on the pin.
proc clock_mux {port instance} {
    set block [ord::get_db_block]
    set loads [lsort -unique [lmap iterm [[$block findNet $port] getITerms] {$iterm getInst}]]
    set named [lmap inst $loads {expr {[string match "$instance*" [$inst getName]] ? $inst : [continue]}}]
    if {[llength $named] == 1} {
        return [lindex $named 0]
    }
    if {![llength $named] && [llength $loads] == 1} {
        return [lindex $loads 0]
    }
    error "cts: no single test clock mux for $port ([llength $named] named, [llength $loads] on the pin)"
}

# Each mux stands beside its functional clock pin, so that the tree starts
# at the pin and not across the die.
set core_box [$block getCoreArea]
set root_nets {}
foreach {clock instance} $clock_roots {
    set mux [clock_mux $clock $instance]
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set master [$mux getMaster]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]),
                     [$core_box xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]),
                     [$core_box yMax] - [$master getHeight])}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    dict set root_nets $clock [output_net $mux]
    puts [format "clock mux %-10s %-14s at %7.2f %7.2f um" $clock [$mux getName] [um $x] [um $y]]
}
detailed_placement

# ============================================================================
# Macro clock pins
# ============================================================================

# The macro clock pins leave the register nets before the tree is built, or
# the tree builder balances them with the registers. Each group returns on
# a tap of its own after the tree.
set schedule [read_schedule $::env(SKEW_SCHEDULE)]
set group_sinks   {}
set group_entries {}
set group_clock   {}

# A macro clock pin behind a clock gate enters the tree at the gate's clock
# input, and the gate stays on the pin.
proc clock_entry {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
        return [[$driver getInst] findITerm CLK]
    }
    return $iterm
}

foreach row $schedule {
    set group [dict get $row group]
    set sinks [schedule_sinks [dict get $row sinks]]
    set entries [lmap iterm $sinks {clock_entry $iterm}]
    set clock ""
    dict for {name net} $root_nets {
        if {[$net getName] eq [[[lindex $entries 0] getNet] getName]} {
            set clock $name
        }
    }
    if {$clock eq ""} {
        error "cts: the sinks of $group are on no clock root net"
    }
    foreach iterm $entries {
        $iterm disconnect
    }
    dict set group_sinks $group $sinks
    dict set group_entries $group $entries
    dict set group_clock $group $clock
    puts [format "macro group %-9s %2d pins on %s" $group [llength $sinks] $clock]
}

# ============================================================================
# Register trees
# ============================================================================

set clock_buffers   {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_buffer     BUFx24_ASAP7_75t_L
set tree_skew       30

clock_tree_synthesis \
    -clk_nets [lmap net [dict values $root_nets] {$net getName}] \
    -buf_list $clock_buffers \
    -root_buf $root_buffer \
    -max_skew $tree_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each tree starts with the root buffer on the mux net. Its output net is
# the tap point of the macro groups, and its loads are the entry of the
# register tree, whose arrival follows every later change in front of it.
set tap_nets    {}
set tree_entry  {}
dict for {clock net} $root_nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} {
        error "cts: the root net of $clock has [llength $loads] loads after the tree"
    }
    set tap_net [output_net [lindex $loads 0]]
    dict set tap_nets $clock $tap_net
    dict set tree_entry $clock [lmap iterm [$tap_net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
}

# Register means at both corners, kept up to date by the shift at the tree
# entry, which every register path passes.
proc entry_arrivals {clock} {
    global tree_entry
    set pin [get_pins [lindex [dict get $tree_entry $clock] 0]]
    lmap scene {ss ff} {clock_mid_arrival $pin $clock $scene}
}

proc measure_register_means {} {
    global register_base tap_nets
    set register_base {}
    foreach clock [dict keys $tap_nets] {
        set means [lmap scene {ss ff} {register_mean_arrival $clock $scene}]
        dict set register_base $clock [list $means [entry_arrivals $clock]]
        puts [format "register mean %-10s %7.1f ps at ss %7.1f ps at ff" $clock {*}$means]
    }
}

proc register_means {clock} {
    global register_base
    lassign [dict get $register_base $clock] means entry
    lmap mean $means then $entry now [entry_arrivals $clock] {expr {$mean + $now - $then}}
}

proc register_latest {clock scene} {
    set latest 0.0
    foreach pin [clock_registers $clock] {
        set latest [expr {max($latest, [clock_mid_arrival $pin $clock $scene])}]
    }
    return $latest
}

measure_register_means

# ============================================================================
# Macro clock taps
# ============================================================================

# Each group hangs on a trunk of its own from the tap net: stages at most
# tap_spacing apart in a straight line from the root buffer to a hub at the
# centre of the group, and one driver beside each macro clock pin, whose
# 25 fF would otherwise slow the whole group. The trunk is as fast as it can
# be, and delay cells at its head later bring it to the schedule.
set tap_spacing     160.0
set tap_stage_cell  BUFx16f_ASAP7_75t_L
set tap_driver_cell BUFx16f_ASAP7_75t_L
set delay_cell      BUFx2_ASAP7_75t_L

proc sink_pins {sinks} {
    lmap iterm $sinks {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}

proc group_offsets {sinks clock} {
    set offsets {}
    foreach scene {ss ff} mean [register_means $clock] {
        set total 0.0
        foreach pin [sink_pins $sinks] {
            set total [expr {$total + [clock_mid_arrival $pin $clock $scene]}]
        }
        lappend offsets [expr {$total / [llength $sinks] - $mean}]
    }
    return $offsets
}

proc schedule_miss {offsets row} {
    lassign $offsets slow fast
    expr {max(abs($slow - [dict get $row offset_ss_ps]), abs($fast - [dict get $row offset_ff_ps]))}
}

proc place_chain {chain from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [llength $chain]
    set block [ord::get_db_block]
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {$count == 1 ? 1.0 : double($index) / ($count - 1)}]
        set inst [$block findInst [lindex $chain $index]]
        $inst setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
        $inst setPlacementStatus PLACED
    }
}

proc net_origin {net} {
    [[$net getFirstOutput] getInst] getLocation
}

set tap_heads {}
set tap_stages {}
foreach row $schedule {
    set group [dict get $row group]
    set id    [group_id $group]
    set sinks [dict get $group_sinks $group]
    set net   [dict get $tap_nets [dict get $group_clock $group]]

    # A clock gate stands at its macro's clock pin and drives it, so the hub
    # drives the gate's clock input directly.
    set hub_loads {}
    set x 0.0
    set y 0.0
    foreach iterm $sinks entry [dict get $group_entries $group] pin [sink_pins [dict get $group_entries $group]] {
        $entry connect $net
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        if {$entry ne $iterm} {
            [$entry getInst] setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
            [$entry getInst] setPlacementStatus PLACED
            lappend hub_loads [get_full_name $pin]
            continue
        }
        set driver [get_full_name [insert_buffer -buffer_cell $tap_driver_cell \
            -load_pins [list $pin] -location [list [um $pin_x] [um $pin_y]] \
            -buffer_name tap_${id}_driver -net_name tap_${id}_pin]]
        lappend hub_loads $driver/A
    }
    set centre [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    set origin [net_origin $net]
    set length [um [expr {abs([lindex $centre 0] - [lindex $origin 0]) + abs([lindex $centre 1] - [lindex $origin 1])}]]

    set chain [list [get_full_name [insert_buffer -buffer_cell $tap_stage_cell \
        -load_pins $hub_loads -buffer_name tap_${id}_hub -net_name tap_${id}_hub]]]
    for {set stage 0} {$stage < int(ceil($length / $tap_spacing))} {incr stage} {
        lappend chain [get_full_name [insert_buffer -buffer_cell $tap_stage_cell \
            -load_pins [list [lindex $chain end]/A] \
            -buffer_name tap_${id}_trunk -net_name tap_${id}_trunk]]
    }
    place_chain [lreverse $chain] $origin $centre
    dict set tap_heads $group [lindex $chain end]
    dict set tap_stages $group $chain
    puts [format "tap %-9s %d trunk stages over %.0f um to %d loads" $group [llength $chain] $length [llength $hub_loads]]
}
detailed_placement
estimate_parasitics -placement

proc measure_trunks {} {
    global schedule group_sinks group_clock tap_offsets
    set tap_offsets {}
    foreach row $schedule {
        set group [dict get $row group]
        dict set tap_offsets $group [group_offsets [dict get $group_sinks $group] [dict get $group_clock $group]]
        puts [format "tap %-9s trunk alone %7.1f ps at ss %7.1f ps at ff" $group {*}[dict get $tap_offsets $group]]
    }
}

measure_trunks

# The group of each clock that is furthest behind its schedule moves its
# trunk ahead of the root buffer onto the mux net, which saves a stage. More
# trunks there would load the mux and so delay every register.
foreach clock [dict keys $tap_nets] {
    set latest ""
    set behind -1e9
    foreach row $schedule {
        set group [dict get $row group]
        set late [expr {[lindex [dict get $tap_offsets $group] 0] - [dict get $row offset_ss_ps]}]
        if {[dict get $group_clock $group] eq $clock && $late > $behind} {
            set latest $group
            set behind $late
        }
    }
    if {$latest ne ""} {
        set input [[$block findInst [dict get $tap_heads $latest]] findITerm A]
        $input disconnect
        $input connect [dict get $root_nets $clock]
        puts "tap $latest starts on the mux net of $clock"
    }
}
estimate_parasitics -placement
measure_register_means
measure_trunks

# ============================================================================
# Register tree delay
# ============================================================================

# Where a trunk cannot arrive early enough, the register tree of its clock
# is made later by delay cells in front of each tree entry, up to a cap on
# the latest register arrival. Register paths have the delay in their
# common clock path, so only the macro paths and the port budgets see it.
# The cap keeps 10 ps of the 380 ps insertion limit for routing.
set tree_delay_margin   5.0
set insertion_cap       370.0

proc location_of {inst_name} {
    lmap value [[[ord::get_db_block] findInst $inst_name] getLocation] {um $value}
}

dict for {clock net} $tap_nets {
    set need -1e9
    foreach row $schedule {
        set group [dict get $row group]
        if {[dict get $group_clock $group] eq $clock} {
            set need [expr {max($need, [lindex [dict get $tap_offsets $group] 0] - [dict get $row offset_ss_ps])}]
        }
    }
    set need [expr {$need + $tree_delay_margin}]
    if {$need <= 0} {
        continue
    }
    set start  [register_means $clock]
    set spread [expr {[register_latest $clock ss] - [lindex $start 0]}]
    set heads  [dict get $tree_entry $clock]
    set shift  {0.0 0.0}
    set cells  0
    while {[lindex $shift 0] < $need} {
        set added {}
        foreach head $heads {
            lappend added [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [list $head] \
                -location [location_of [get_full_name [[get_pins $head] instance]]] \
                -buffer_name tree_delay_$clock -net_name tree_delay_$clock]]
        }
        detailed_placement
        estimate_parasitics -placement
        set moved [lmap now [register_means $clock] then $start {expr {$now - $then}}]
        if {[lindex $start 0] + [lindex $moved 0] + $spread > $insertion_cap} {
            remove_buffers $added
            detailed_placement
            estimate_parasitics -placement
            break
        }
        set heads [lmap cell $added {string cat $cell /A}]
        set shift $moved
        incr cells
    }
    puts [format "tree delay %-10s %d cells, %.1f ps at ss %.1f ps at ff, %.1f ps asked" $clock $cells {*}$shift $need]
}
measure_register_means

# ============================================================================
# Tap tuning
# ============================================================================

# Each group is brought to the schedule step by step: a delay cell at the
# head of its trunk, or another size for one trunk stage. Each step takes
# the move that brings the worse of the two corners closest, and the steps
# end when no move brings it closer.
set stage_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tune_limit  12

proc try_offsets {sinks clock row} {
    estimate_parasitics -placement
    schedule_miss [group_offsets $sinks $clock] $row
}

foreach row $schedule {
    set group [dict get $row group]
    set id    [group_id $group]
    set sinks [dict get $group_sinks $group]
    set clock [dict get $group_clock $group]
    set head  [dict get $tap_heads $group]

    set miss  [schedule_miss [group_offsets $sinks $clock] $row]
    set moves {}
    while {[llength $moves] < $tune_limit} {
        set best {}
        set cell [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [list $head/A] \
            -location [location_of $head] -buffer_name tap_${id}_delay -net_name tap_${id}_delay]]
        set trial [try_offsets $sinks $clock $row]
        if {$trial < $miss} {
            set best [list $trial delay]
        }
        remove_buffers [list $cell]
        foreach stage [dict get $tap_stages $group] {
            set size [get_property [get_cells $stage] ref_name]
            foreach master $stage_sizes {
                if {$master eq $size} {
                    continue
                }
                replace_cell $stage $master
                set trial [try_offsets $sinks $clock $row]
                if {$trial < $miss && ($best eq "" || $trial < [lindex $best 0])} {
                    set best [list $trial $stage $master]
                }
            }
            replace_cell $stage $size
        }
        if {$best eq ""} {
            break
        }
        if {[lindex $best 1] eq "delay"} {
            set head [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [list $head/A] \
                -location [location_of $head] -buffer_name tap_${id}_delay -net_name tap_${id}_delay]]
            lappend moves delay
        } else {
            replace_cell [lindex $best 1] [lindex $best 2]
            lappend moves [lindex $best 2]
        }
        detailed_placement
        set miss [try_offsets $sinks $clock $row]
    }
    estimate_parasitics -placement
    puts [format "tap %-9s %7.1f ps at ss %7.1f ps at ff after %s" $group \
        {*}[group_offsets $sinks $clock] [expr {[llength $moves] ? [join $moves] : "no change"}]]
}

measure_register_means
foreach clock [dict keys $tap_nets] {
    puts [format "latest register %-10s %7.1f ps at ss" $clock [register_latest $clock ss]]
}
foreach row $schedule {
    set group [dict get $row group]
    puts [format "tap %-9s built %7.1f ps at ss %7.1f ps at ff, scheduled %s and %s" $group \
        {*}[group_offsets [dict get $group_sinks $group] [dict get $group_clock $group]] \
        [dict get $row offset_ss_ps] [dict get $row offset_ff_ps]]
}

# ============================================================================
# Shift clock branches
# ============================================================================

# In shift mode scan_clk enters every tree at the A1 pin of its mux, so the
# trees, each built for its own clock, meet unbalanced under scan_clk. Each
# branch gets a driver beside its mux, and the faster trees get delay cells
# in front of that driver until their registers see scan_clk with those of
# the slowest tree, at both corners. The delay lies ahead of the mux, so the
# functional clocks keep the trees and offsets built above.
set shift_clock       scan_clk
set shift_driver_cell BUFx4_ASAP7_75t_L
set shift_delay_limit 40

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    error "[$inst getName] has no output pin"
}

proc shift_register_means {clock} {
    global shift_clock
    set pins [clock_registers $clock]
    lmap scene {ss ff} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [clock_mid_arrival $pin $shift_clock $scene]}]
        }
        expr {$total / [llength $pins]}
    }
}

# Every register path of a tree passes its mux output, so the move there
# since the means were measured keeps them up to date.
proc shift_mux_arrivals {clock} {
    global shift_clock shift_mux_pins
    lmap scene {ss ff} {clock_mid_arrival [dict get $shift_mux_pins $clock] $shift_clock $scene}
}

proc shift_means {clock} {
    global shift_base
    lassign [dict get $shift_base $clock] means then
    lmap mean $means old $then new [shift_mux_arrivals $clock] {expr {$mean + $new - $old}}
}

proc shift_miss {clock target} {
    set worst 0.0
    foreach now [shift_means $clock] goal $target {
        set worst [expr {max($worst, abs($now - $goal))}]
    }
    return $worst
}

# The scan_clk pin lies on the south edge, up to the die's width away from
# a mux. A branch that long gets repeaters at most shift_spacing apart.
set shift_spacing     80.0
set shift_stage_cell  BUFx16f_ASAP7_75t_L

proc source_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    list [$box xMin] [$box yMin]
}

set shift_mux_pins {}
set shift_heads    {}
set shift_cells    {}
foreach {clock instance} $clock_roots {
    set mux    [clock_mux $clock $instance]
    set origin [source_location [[$mux findITerm A1] getNet]]
    set target [$mux getLocation]
    set length [um [expr {abs([lindex $target 0] - [lindex $origin 0]) + abs([lindex $target 1] - [lindex $origin 1])}]]
    set chain [list [get_full_name [insert_buffer -buffer_cell $shift_driver_cell \
        -load_pins [list "[$mux getName]/A1"] -location [location_of [$mux getName]] \
        -buffer_name shift_${clock}_driver -net_name shift_${clock}]]]
    for {set stage 1} {$stage < int(ceil($length / $shift_spacing))} {incr stage} {
        lappend chain [get_full_name [insert_buffer -buffer_cell $shift_stage_cell \
            -load_pins [list [lindex $chain end]/A] -buffer_name shift_${clock}_stage -net_name shift_${clock}_stage]]
    }
    place_chain [lreverse $chain] $origin $target
    lappend shift_cells {*}$chain
    dict set shift_heads $clock [lindex $chain end]
    dict set shift_mux_pins $clock [output_pin $mux]
    puts [format "shift branch %-10s %d stages over %.0f um" $clock [llength $chain] $length]
}
detailed_placement
estimate_parasitics -placement

set shift_base {}
foreach clock [dict keys $shift_heads] {
    dict set shift_base $clock [list [shift_register_means $clock] [shift_mux_arrivals $clock]]
    puts [format "shift mean %-10s %7.1f ps at ss %7.1f ps at ff before delay" $clock {*}[shift_means $clock]]
}

set shift_target {}
set slowest ""
foreach clock [dict keys $shift_heads] {
    set means [shift_means $clock]
    if {$slowest eq "" || [lindex $means 0] > [lindex $shift_target 0]} {
        set slowest $clock
        set shift_target $means
    }
}

# The first delay cell gives the step, a chain of the estimated length
# follows at once, and single cells then go on or come off while the worse
# corner gains. Each change is legalized before it is measured.
proc add_shift_delay {clock count} {
    global shift_heads shift_cells delay_cell
    set head [dict get $shift_heads $clock]
    for {set index 0} {$index < $count} {incr index} {
        set head [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [list $head/A] \
            -location [location_of $head] -buffer_name shift_${clock}_delay -net_name shift_${clock}_delay]]
        lappend shift_cells $head
    }
    dict set shift_heads $clock $head
    detailed_placement
    estimate_parasitics -placement
}

proc remove_shift_delay {clock} {
    global shift_heads shift_cells
    set head [dict get $shift_heads $clock]
    set driven {}
    foreach iterm [[[[[ord::get_db_block] findInst $head] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend driven [[$iterm getInst] getName]
        }
    }
    remove_buffers [list $head]
    set shift_cells [lsearch -all -inline -not -exact $shift_cells $head]
    dict set shift_heads $clock [lindex $driven 0]
    detailed_placement
    estimate_parasitics -placement
}

foreach clock [dict keys $shift_heads] {
    if {$clock eq $slowest} {
        continue
    }
    set start [lindex [shift_means $clock] 0]
    set miss  [shift_miss $clock $shift_target]
    add_shift_delay $clock 1
    set step [expr {[lindex [shift_means $clock] 0] - $start}]
    set count 1
    set more [expr {min($shift_delay_limit, int(round(([lindex $shift_target 0] - $start) / $step))) - 1}]
    if {$more > 0} {
        add_shift_delay $clock $more
        incr count $more
    }
    set miss [shift_miss $clock $shift_target]
    foreach direction {-1 1} {
        while {($direction < 0 && $count > 0) || ($direction > 0 && $count < $shift_delay_limit)} {
            if {$direction < 0} {
                remove_shift_delay $clock
            } else {
                add_shift_delay $clock 1
            }
            set trial [shift_miss $clock $shift_target]
            if {$trial < $miss} {
                set miss $trial
                incr count $direction
                continue
            }
            if {$direction < 0} {
                add_shift_delay $clock 1
            } else {
                remove_shift_delay $clock
            }
            break
        }
    }
    puts [format "shift delay %-10s %d cells of %.1f ps at ss, %.1f ps from %s" $clock $count $step $miss $slowest]
}
detailed_placement
estimate_parasitics -placement
foreach clock [dict keys $shift_heads] {
    puts [format "shift mean %-10s %7.1f ps at ss %7.1f ps at ff, %s at %.1f and %.1f" $clock \
        {*}[shift_means $clock] $slowest {*}$shift_target]
}

# ============================================================================
# Clock network
# ============================================================================

# Repairs must leave the muxes, trees, taps and delay cells as built, or
# the offsets move away from the schedule.
proc clock_network {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[get_property [get_cells [$inst getName]] is_buffer]} {
            lappend cells [$inst getName] {*}[clock_network [output_net $inst]]
        }
    }
    return $cells
}

set clock_cells $shift_cells
dict for {clock net} $root_nets {
    lappend clock_cells [[[$net getFirstOutput] getInst] getName] {*}[clock_network $net]
}
dict for {group entries} $group_entries {
    foreach entry $entries sink [dict get $group_sinks $group] {
        if {$entry ne $sink} {
            lappend clock_cells [[$entry getInst] getName]
        }
    }
}
set_dont_touch [get_cells $clock_cells]
puts "clock network: [llength $clock_cells] cells kept"

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets count from the mean register arrival, which the constraints
# find only once the tree is built.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# Setup first, at the slow corner. Hold buffers are then counted against
# the instances that stood before hold repair.
set setup_margin 0.0
set hold_margin  0.0

# Port buffers stay, since every switching port needs one.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
estimate_parasitics -placement

# Hold is repaired first with the test controls held low, as in functional
# mode, and then with both free, which adds the shift paths between trees.
# The two passes give the share of hold buffers that shift mode costs.
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

set test_controls [get_ports {scan_en test_mode}]
set before_hold [instance_names]
set_case_analysis 0 $test_controls
repair_timing -hold -hold_margin $hold_margin
set before_shift_hold [instance_names]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
check_placement

# ============================================================================
# Reports
# ============================================================================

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

set hold_cells  0
set hold_area   0.0
set shift_hold_cells 0
set shift_hold_area  0.0
set cell_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before_hold [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {![dict exists $before_shift_hold [$inst getName]]} {
        incr shift_hold_cells
        set shift_hold_area [expr {$shift_hold_area + $area}]
    }
}

proc slack_columns {slacks} {
    if {$slacks eq ""} {
        return [format "%10s %12s %8s" - - -]
    }
    lassign $slacks worst total count
    format "%10.1f %12.1f %8d" $worst $total $count
}

set report [open $report_dir/5_cts.rpt w]
puts $report "Clock trees: setup at the slow corner, hold at the fast one, 5% derates, estimated wires"
puts $report ""
puts $report [format "%-12s %10s %12s %8s   %10s %12s %8s" "path group" "setup WNS" "TNS (ps)" failing \
    "hold WNS" "TNS (ps)" failing]
foreach group [concat [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {{path delay}}] {
    puts $report [format "%-12s %s   %s" $group [slack_columns [group_slacks $group max ss]] \
        [slack_columns [group_slacks $group min ff]]]
}
puts $report ""
puts $report [format "%-24s %10d cells %10.1f um2 %6.2f %%" "hold repair" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "%-24s %10d cells %10.1f um2 %6.2f %%" "of which shift pass" $shift_hold_cells \
    $shift_hold_area [expr {100.0 * $shift_hold_area / $cell_area}]]
puts $report [format "%-24s %10d cells" "clock network" [llength $clock_cells]]
puts $report ""
puts $report [format "%-12s %10s %10s" "scan_clk" "ss (ps)" "ff (ps)"]
foreach clock [dict keys $shift_heads] {
    puts $report [format "%-12s %10.1f %10.1f" $clock {*}[shift_register_means $clock]]
}
measure_register_means
puts $report ""
puts $report [format "%-12s %10s %10s   %10s %10s" group "ss (ps)" "ff (ps)" "sched ss" "sched ff"]
foreach row $schedule {
    set group [dict get $row group]
    puts $report [format "%-12s %10.1f %10.1f   %10s %10s" $group \
        {*}[group_offsets [dict get $group_sinks $group] [dict get $group_clock $group]] \
        [dict get $row offset_ss_ps] [dict get $row offset_ff_ps]]
}
close $report

report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded > $report_dir/5_cts_hold.rpt
report_clock_latency -digits 1
report_cts -out_file $report_dir/5_cts_tree.rpt

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
