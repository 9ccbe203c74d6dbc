# ============================================================================
# floorplan_pin_moved.tcl    placed layout with a west pin moved east
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/4_place.def

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name tlp_valid -layer M4 -force_to_die_boundary \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]]

write_def $::env(BAD_DEF)
