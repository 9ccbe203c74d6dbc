# ============================================================================
# place.tcl    placement, scan stitching and design repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/3_pdn.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# First placement and scan chains
# ============================================================================

# A coarse placement gives the flops their places, the chains are stitched
# by location, and the timed placement then starts from there.
global_placement -density $place_density -overflow $stitch_overflow
source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Test control trees
# ============================================================================

# The trees are built on the coarse placement, before timed placement and
# repair buffer these nets for the limit alone. The net from the port to the
# top of each tree stays free for its port buffer.
source [file join [file dirname [info script]] test_controls.tcl]
set control_trees {}
foreach port {scan_en test_mode} {
    set tree [build_control_tree $port]
    dict set control_trees $port $tree
    foreach inst $tree {
        set_dont_touch [get_full_name [get_nets -of_objects [get_pins [$inst getName]/Y]]]
    }
}

# ============================================================================
# Timed placement
# ============================================================================

global_placement -skip_initial_place -timing_driven -density $place_density

# Timed placement pulls the top of each tree towards the port buffer that
# drives it, so that one buffer may drive a net across half the core. Where
# the settings ask, the top level goes back to its loads' centre, and the
# net from the port buffer, which repair may buffer, takes the distance.
if {$control_top_at_centre} {
    set returned 0
    dict for {port tree} $control_trees {
        foreach inst [control_tree_top $tree] {
            lassign [dict get $control_centres [$inst getName]] x y
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            incr returned
        }
    }
    puts "test controls: $returned top buffers returned to their loads' centre"
}
estimate_parasitics -placement

# Case analysis holds scan_en and test_mode in this mode and hides their
# loads from repair. It is lifted while repair runs, so that both nets get
# the buffer tree that shift needs, and set again as the constraints state.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches meets a buffer first. The functional clock pins
# lead straight into their test clock muxes and are left as they are.
set port_buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

proc is_buffer_pin {iterm} {
    set cell [get_cells [[$iterm getInst] getName]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Ports that buffer_ports leaves out, such as a clock that this mode does
# not define, get a buffer of their own in front of all their loads.
set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set added_port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] || ([llength $loads] == 1 && [is_buffer_pin [lindex $loads 0]])} {
        continue
    }
    regsub -all {[^A-Za-z0-9]+} $name _ label
    insert_buffer -buffer_cell $port_buffer_cell \
        -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
        -buffer_name port_$label -net_name port_$label
    incr added_port_buffers
}
puts "port buffers inserted beside buffer_ports: $added_port_buffers"

repair_design
set control_slews {}
dict for {port tree} $control_trees {
    dict set control_slews $port [control_tree_slew $port $tree]
}
set_case_analysis 0 $test_controls

if {$spare_islands} {
    source [file join [file dirname [info script]] spares.tcl]
}
detailed_placement
improve_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

proc group_slacks {group} {
    set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    if {$worst eq ""} {
        return {}
    }
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay max -slack_max 0.0 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $end slack]}]
        incr count
    }
    list [get_property [lindex $worst 0] slack] $total $count
}

set core_box   [[ord::get_db_block] getCoreArea]
set core_area  [expr {[$core_box dx] * [$core_box dy] / 1e6}]
set cell_area  0.0
set macro_area 0.0
set vt_count   {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
            dict incr vt_count ${vt}VT
        }
    }
}

set report [open $report_dir/4_place.rpt w]
puts $report "Placement at the slow corner, 5% derates, estimated wires"
puts $report ""
puts $report [format "%-12s %10s %12s %10s" "path group" "WNS (ps)" "TNS (ps)" failing]
foreach group [concat [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {{path delay}}] {
    set slacks [group_slacks $group]
    if {$slacks ne ""} {
        lassign $slacks worst total count
        puts $report [format "%-12s %10.1f %12.1f %10d" $group $worst $total $count]
    }
}
puts $report ""
puts $report [format "%-24s %10.1f um2" "core area" $core_area]
puts $report [format "%-24s %10.1f um2" "standard cells and taps" $cell_area]
puts $report [format "%-24s %10.1f um2" "macros" $macro_area]
puts $report [format "%-24s %10.2f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""
dict for {vt count} $vt_count {
    puts $report [format "%-24s %10d cells" "threshold $vt" $count]
}
puts $report ""
dict for {port tree} $control_trees {
    puts $report [format "%-24s %10d buffers, worst slew %5.1f ps, target %d ps" "tree of $port" \
        [llength $tree] [dict get $control_slews $port] $control_slew_target]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/4_place_paths.rpt
report_cell_usage -file $report_dir/4_place_cells.json
report_design_area
report_tns
report_wns

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def

# ============================================================================
# Congestion estimate
# ============================================================================

# Global routing after the checkpoint only estimates congestion; the routes
# are not kept.
global_route -allow_congestion -congestion_report_file $report_dir/4_place_congestion.rpt

set congested {}
set markers [open $report_dir/4_place_congestion.rpt]
foreach line [split [read $markers] \n] {
    if {[regexp {^violation type: (\w+) congestion} $line -> direction]} {
        dict incr congested $direction
    }
}
close $markers
set report [open $report_dir/4_place.rpt a]
puts $report ""
foreach direction {Horizontal Vertical} {
    set count [expr {[dict exists $congested $direction] ? [dict get $congested $direction] : 0}]
    puts $report [format "%-24s %10d gcells" "congested gcells, [string tolower $direction]" $count]
}
close $report
