# ============================================================================
# pdn.tcl    power grid from M1 rails to the M9 pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/2_scan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M9 straps are the supply pins of the block.
define_pdn_grid -name core -voltage_domains Core -pins M9 -starts_with GROUND

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# Every layer from M5 up carries straps of a width from the layer's width
# table, so no via stack leaves a landing pad wider than the layer allows
# (a direct M5 to M8 stack left 1.6 um pads on M6 and M7). Default via
# arrays on V6 and V8 break the cut spacing of the rule deck (45 nm on V6),
# so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Macro grid
# ============================================================================

# Macros bring their supply on M4 bars across their full width. M5 straps
# cross them and join the core grid's M6 straps above. The grid keeps no halo above and below
# a macro, so the core straps reach the rails that pass just under it.
set regfile_masters [lsearch -all -inline $macro_masters fakeregfile_*]
set table_masters   [lsearch -all -inline $macro_masters fakeram_*]

define_pdn_grid -name macros -macro -cells $regfile_masters -voltage_domains Core \
    -halo [list $halo_x 0 $halo_x 0] -starts_with GROUND

add_pdn_stripe -grid macros -layer M5 -width $m5_macro_width -pitch $m5_pitch -offset $m5_macro_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Over the page and interface tables M6 is the only free horizontal layer,
# which the beat buses and the lookup nets cross. Their own M6 straps, at a
# wider pitch, take the place of the core grid's and join its M7 straps.
define_pdn_grid -name tables -macro -cells $table_masters -voltage_domains Core \
    -halo [list $halo_x 0 $halo_x 0] -starts_with GROUND

add_pdn_stripe -grid tables -layer M5 -width $m5_macro_width -pitch $m5_pitch -offset $m5_macro_offset
add_pdn_stripe -grid tables -layer M6 -width $m6_width -pitch $m6_table_pitch -offset $m6_offset
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ============================================================================
# Checks
# ============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
