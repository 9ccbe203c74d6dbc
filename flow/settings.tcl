# ============================================================================
# settings.tcl    flow settings by stage
# ============================================================================

set design          mpd
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set build_dir       $::env(FLOW_BUILD)

set_thread_count 8

# ============================================================================
# Libraries
# ============================================================================

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters   {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# The macros have a single typical view, which stands in at the slow corner.
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach master $macro_masters {
    lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

proc read_libraries {} {
    global tech_lef cell_lefs macro_masters liberty_files platform_dir
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    foreach lib $liberty_files {
        read_liberty $lib
    }
}

# The constraints carry the 5% derates of the slow corner.
proc read_constraints {} {
    global platform_dir
    read_sdc $::env(SDC)
    source $platform_dir/setRC.tcl
}

# Repairs add no weak cells, which crowd the pins, and no RVT cells, which
# are left to leakage recovery. Flops and clock gates are never added.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* SDFL* DFFL* DFFASRHQNx1*}

# ============================================================================
# Floorplan
# ============================================================================

set site            asap7sc7p5t
set utilization     0.66
set aspect_ratio    1.5
set core_margin     2.16

# Core of the outline frozen with the RTL, 66% of the frozen netlist on 1.5:1
# rounded to the steps below, inside a die of 224.640 x 151.200 um
set frozen_core_width    220.320
set frozen_core_height   146.880
set utilization_ceiling  0.67

# Macro origins step by 2.16 um in y, which holds both the 0.27 um rows and
# the 0.048 um M4 tracks of the macro pins. The core steps by the same in y,
# so that the RA and SB columns stand flush with the north edge: a core of
# whole rows only left two rows above the columns, whose cells then crowded
# that strip and detoured their nets. In x the core steps by a width that keeps
# the M5 tracks in step with the sites.
set core_step_x     0.432
set core_step_y     2.16
set macro_step_y    2.16

set ingress_width   22.0
set channel_width   10.0
set back_gap        0.216
set halo_x          1.0
set halo_y          1.08

# The lookup columns stand this far below the north edge. Over a macro only
# M6 runs free east to west, so columns flush with the edge sent the nets
# between their channel, the ingress band and the centre round their south
# end. The gap, about a fifth of the core height, lets those nets pass above
# the columns on every layer.
set lookup_north_gap 30.24

# Row pieces take the tap cell at both ends, so the 8 um rows of a channel
# keep their taps. Slivers under 4 um are dropped.
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set row_min_width   4.0

set pin_layers_hor  {M4 M6}
set pin_layers_ver  {M5}

# Pins copied from the pin table of another layout, or placed here where empty
set pin_table       ""

# ============================================================================
# Scan
# ============================================================================

# plain flop   scan twin   output
set scan_twins {
    DFFHQNx1   SDFHx1      QN
    DFFHQNx2   SDFHx2      QN
    DFFHQNx3   SDFHx3      QN
    DFFHQx4    SDFHx4      Q
}
set scan_chain_count    16
set scan_clocks         {core_clk qe_clk apb_clk}
set scan_async_ports    {*_rst_n}

# ============================================================================
# Power grid
# ============================================================================

set rail_width      0.018
set m5_width        0.12
set m5_pitch        2.16
set m5_offset       1.08
set m5_macro_offset 0.54
set m5_macro_width  0.312
set m6_width        0.544
set m6_pitch        10.8
set m6_offset       2.7
set m6_table_pitch  32.4
set m7_width        0.544
set m7_pitch        10.8
set m7_offset       2.7
set m8_width        1.6
set m8_pitch        10.8
set m8_offset       2.7
set m9_width        1.6
set m9_pitch        10.8
set m9_offset       2.7

set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# ============================================================================
# Placement
# ============================================================================

set signal_layers   M2-M7
set clock_layers    M4-M7
set supply_layers   {M8 M9}

# layers   capacity cut
set routing_adjustments {
    M2-M3  0.40
    M4-M7  0.25
}

set place_density   0.72

# Spare-cell islands on the global placement (flow/spares.tcl)
set spare_islands   0

# Return the top buffers of the scan_en and test_mode trees to their loads'
# centre after timed placement (flow/place.tcl)
set control_top_at_centre 0
set stitch_overflow 0.30

# ============================================================================
# Routing
# ============================================================================

# Share of the whitespace given to decap cells before detailed routing
# (flow/decap.tcl)
set decap_share     0.0

# ============================================================================
# ECO
# ============================================================================

# Hold aim of the repair on the routed design
set eco_hold_margin 10.0

# Balance the trees under scan_clk again with extracted wires
set eco_shift_balance 0

# ============================================================================
# Speed grade
# ============================================================================

# A grade's own settings (FLOW_GRADE) follow and replace those above.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)
}
