# ============================================================================
# fill.tcl    filler cells in every row and supply connections
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_common.tcl]

read_libraries
read_db $build_dir/7_eco.odb

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Filler cells
# ============================================================================

# Plain fillers only, which the placer matches to the threshold implant of
# their neighbours. Decap cells carry M1 metal beyond the rails, which can
# break spacing to the routed wires.
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

filler_placement -prefix FILLER_ $filler_cells
check_placement

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Every supply pin of every cell and macro sits on its net.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "fill: [llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}

# ============================================================================
# Checks
# ============================================================================

# Filler rails join the routed wires, so the router's checker runs again.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -check_only -output_drc $report_dir/8_fill_drc.rpt
puts [format "router violations %d" [count_markers $report_dir/8_fill_drc.rpt]]

# ============================================================================
# Checkpoint
# ============================================================================

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
        incr fillers
    }
}
puts [format "filler cells %d" $fillers]

write_db  $build_dir/8_fill.odb
write_def $build_dir/8_fill.def
