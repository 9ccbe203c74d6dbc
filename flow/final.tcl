# ============================================================================
# final.tcl    final database, DEF, netlist, parasitics and reports
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] cts_common.tcl]
source [file join [file dirname [info script]] route_common.tcl]

# The slack of each corner is reported in a session of its own, so one
# corner serves here for the constraints.
read_routed_design {ss} $build_dir/8_fill.odb
set block [ord::get_db_block]

set report_dir $build_dir/reports
file mkdir $report_dir

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ============================================================================
# Final views
# ============================================================================

# The netlist leaves out taps and fillers, which have no logic and only
# supply pins.
set physical_cells [list $tap_master]
foreach vt {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_sdc     $build_dir/final.sdc

# ============================================================================
# Checks
# ============================================================================

set drc_report $report_dir/final_drc.rpt
detailed_route -check_only -output_drc $drc_report
set markers  [count_markers $drc_report]
set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
set opens    [check_wiring]
check_placement

# ============================================================================
# Parasitics
# ============================================================================

extract_routed
write_spef $build_dir/final.spef

# ============================================================================
# Area
# ============================================================================

set core_box [$block getCoreArea]
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
set area  {logic 0.0 taps 0.0 fillers 0.0 macros 0.0}
set count {logic 0 taps 0 fillers 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getName] eq $tap_master} {
        set kind taps
    } elseif {[$master getName] in $physical_cells} {
        set kind fillers
    } else {
        set kind logic
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set report [open $report_dir/final.rpt w]
puts $report [format "%-24s %10d" "router violations" $markers]
puts $report [format "%-24s %10d" "antenna violations" $antennas]
puts $report [format "%-24s %10d" "wiring faults" $opens]
puts $report ""
puts $report [format "%-24s %10.1f um2" "core area" $core_area]
foreach kind {logic taps fillers macros} {
    puts $report [format "%-24s %10.1f um2 %8d cells" $kind [dict get $area $kind] [dict get $count $kind]]
}
puts $report [format "%-24s %10.2f %%" "utilization" \
    [expr {100 * ([dict get $area logic] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]
close $report
