# ============================================================================
# layout.tcl    release 1.1 cones on the routed release 1.0 design
# ============================================================================

source flow/settings.tcl
source flow/cts_common.tcl
source flow/route_common.tcl

# Repairs read the flow constraints, which hold the functional and the shift
# paths together.
set ::env(SDC) $::env(ECO_SDC)
read_routed_design {ss ff} $::env(ECO_START)
set db    [ord::get_db]
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/7_eco.rpt w]

source $::env(ECO_CONE)

extract_routed
puts $report "Release 1.1 cones on the routed release 1.0 design"
puts $report ""
write_slack_table $report "Release 1.0 as routed, 5% derates, extracted wires" $slack_checks
puts $report ""

# ============================================================================
# Snapshot
# ============================================================================

proc instance_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# The netlist writer and the DEF reader escape bus brackets in names.
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed design"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on [$inst getName]"
    }
    return $iterm
}

# Fillers go first: they are placed again after the ECO, under the same
# names wherever a gap stays as it was.
remove_fillers

set before {}
set before_nets {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
    dict set before_nets [$inst getName] [signal_nets $inst]
}

global_route -start_incremental

# ============================================================================
# New cones
# ============================================================================

# Cells and nets of the cones get their own names. A leaf is the net on the
# pin of the register, macro or port that drives it in the routed design.
set new_nets {}
foreach cell $eco_cells {
    lassign $cell name master connections
    foreach {pin ref} $connections {
        if {[lindex $ref 0] eq "new" && ![dict exists $new_nets [lindex $ref 1]]} {
            dict set new_nets [lindex $ref 1] [odb::dbNet_create $block [lindex $ref 1]]
        }
    }
}

proc leaf_net {ref} {
    global new_nets block
    switch [lindex $ref 0] {
        new {
            return [dict get $new_nets [lindex $ref 1]]
        }
        inst {
            set net [[find_iterm [find_instance [lindex $ref 1]] [lindex $ref 2]] getNet]
        }
        port {
            set bterm [$block findBTerm [lindex $ref 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $ref 1]"
            }
            set net [$bterm getNet]
        }
        default {
            error "eco: unknown leaf $ref"
        }
    }
    if {$net eq "NULL"} {
        error "eco: leaf $ref drives no net"
    }
    return $net
}

set added {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin ref} $connections {
        [find_iterm $inst $pin] connect [leaf_net $ref]
    }
    lappend added $inst
}

# Each changed register leaves its old D net for the new cone.
set lost_load {}
foreach end $eco_ends {
    lassign $end register ref
    set iterm [find_iterm [find_instance $register] D]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [leaf_net $ref]
    if {$old_net ne "NULL"} {
        lappend lost_load $old_net
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Sweep
# ============================================================================

# A gate whose outputs reach no pin and no port is removed, until none is
# left. Registers, macros, the tree and physical cells are never removed.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
            return 0
        }
    }
    return 1
}

set swept {}
set queue [lmap net $lost_load {$net getName}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![removable $driver]} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [$pin_net getName]
        } else {
            lappend inputs [$pin_net getName]
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    foreach name $outputs {
        set dead [$block findNet $name]
        if {$dead ne "NULL" && [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
            odb::dbNet_destroy $dead
        }
    }
    lappend queue {*}$inputs
}
puts "eco: [llength $added] cells added, [dict size $new_nets] nets added, [llength $swept] cells swept"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the cells it connects to, placed ones
# first, and a few rounds spread that through cells joined only to new ones.
proc neighbours {inst} {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    return $others
}

set position {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        dict set position [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [neighbours $inst] {
            set name [$other getName]
            if {[dict exists $position $name]} {
                lassign [dict get $position $name] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $position [$inst getName]]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Cells of release 1.0 are locked, so that only new cells move, and their
# own status returns afterwards.
proc legalize_new {} {
    global before block
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalize_new

# ============================================================================
# Touched nets
# ============================================================================

# Nets on any new, changed or moved cell, and the nets that a swept cell
# left, lose their wires and are routed again.
proc touched_nets {} {
    global before before_nets block
    set names {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]
                || [dict get $before_nets $name] ne [signal_nets $inst]} {
            lappend names {*}[signal_nets $inst]
        }
    }
    dict for {name nets} $before_nets {
        if {![dict exists $present $name]} {
            lappend names {*}$nets
        }
    }
    set touched {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    return $touched
}

proc route_touched {touched stage} {
    global report_dir
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/7_eco_${stage}_congestion.rpt
    set drc_report $report_dir/7_eco_${stage}_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    count_markers $drc_report
}

set touched [touched_nets]
puts "eco: [dict size $touched] nets routed again"
set markers [route_touched $touched cones]

# ============================================================================
# Repair
# ============================================================================

extract_routed
lassign [design_slacks] setup hold
set limit_misses [limit_violations]
write_slack_table $report "Cones placed and routed, 5% derates, extracted wires" $slack_checks
puts $report ""
puts $report [format "%-28s %8d" "router violations" $markers]
puts $report [format "%-28s %8d" "slew and load misses" $limit_misses]
puts $report ""

# Only what the new cones broke is repaired, in a second round of the same
# steps, so that a clean result passes through. Setup aims past zero,
# because the new cells were placed where space was left, up to 12.5 um
# from the cells they join. Setup repair only sizes cells, so that no cell of
# release 1.0 moves or goes and the tree stays as built.
set eco_setup_margin 15.0
if {$markers || $limit_misses || $setup < $eco_setup_margin || $hold < $hold_floor} {
    global_route -start_incremental
    if {$limit_misses} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap} -skip_last_gasp \
            -skip_placing_again -copy_registers off
    }
    if {$hold < $hold_floor} {
        repair_timing -hold -hold_margin $hold_margin -skip_last_gasp -skip_placing_again -skip_cell_moves
    }
    legalize_new
    set touched [touched_nets]
    set markers [route_touched $touched repair]
    extract_routed
    write_slack_table $report "After repair, 5% derates, extracted wires" $slack_checks
    puts $report ""
    puts $report [format "%-28s %8d" "router violations" $markers]
    puts $report [format "%-28s %8d" "slew and load misses" [limit_violations]]
    puts $report ""
}

# ============================================================================
# Checkpoint
# ============================================================================

set new_count 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr new_count
    } else {
        lassign [dict get $before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
        }
    }
}
puts $report [format "%-28s %8d" "cells added" $new_count]
puts $report [format "%-28s %8d" "cells swept" [llength $swept]]
puts $report [format "%-28s %8d" "cells resized" $resized]
puts $report [format "%-28s %8d" "cells moved" $moved]
puts $report [format "%-28s %8d" "nets routed again" [dict size $touched]]
puts $report ""
puts $report "swept cells"
foreach name [lsort $swept] {
    puts $report "  $name"
}
close $report

write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
