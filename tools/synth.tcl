# ============================================================================
# synth.tcl    gatesyn script for mpd at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set macros       {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

# LVT is read first, so it sets the units (ps, fF) and is the only source of
# flops and clock cells. SLVT adds its combinational cells, and the macros'
# single typical views come last.
foreach file {
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
} {
    read_liberty $lib_dir/$file
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef -library $lef_dir/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Fractional drives crowd their pins. Scan and clock-gate cells come only from
# the layout flow or an RTL wrapper. DFFHQx4 and the set/reset flop have no
# scan twin, and no flop may clock on the falling edge.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQNx1* DFFL*}

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# ============================================================================
# Design
# ============================================================================

read_rtl -top mpd -ignore_assertions $rtl_files

# Every register of the RTL keeps its name and its polarity, so that the
# register-by-register comparison of sign-off can pair them. Hierarchy is
# kept only to group the cells by module in the reports.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis
# ============================================================================

# A speed grade may ask for a higher effort (SYNTH_EFFORT).
set effort_option {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort_option [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort_option -stages $out_dir/stages -removed $out_dir/mpd_removed.txt

write_netlist -flat -paths $out_dir/mpd_synth.v

# ============================================================================
# Reports
# ============================================================================

report_results                  > $out_dir/mpd_results.rpt
report_cell_usage               > $out_dir/mpd_cells_by_module.rpt
report_checks -path_count 20    > $out_dir/mpd_paths.rpt

# Cells and area by unit and by threshold. Kept levels are joined by a slash,
# and glue between units stays at the top.
proc tally {group area} {
    global cells areas
    dict incr cells $group
    dict set areas $group [expr {([dict exists $areas $group] ? [dict get $areas $group] : 0.0) + $area}]
}

set cells {}
set areas {}
foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    set levels [split $name /]
    tally total $area
    tally "unit [expr {[llength $levels] > 1 ? [lindex $levels 0] : {top}}]" $area
    if {[llength $levels] > 2} {
        tally "unit [join [lrange $levels 0 1] /]" $area
    }
    switch -glob $master {
        *_ASAP7_75t_SL  { tally "vt SLVT" $area }
        *_ASAP7_75t_L   { tally "vt LVT" $area }
        default         { tally "vt macro" $area }
    }
}

set report [open $out_dir/mpd_units.rpt w]
puts $report [format "%-36s %10s %12s %8s" group cells area_um2 share]
foreach group [lsort [dict keys $cells]] {
    set count [dict get $cells $group]
    set share [expr {100.0 * $count / [dict get $cells total]}]
    puts $report [format "%-36s %10d %12.1f %7.1f%%" $group $count [dict get $areas $group] $share]
}
close $report
