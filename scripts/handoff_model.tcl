# ============================================================================
# handoff_model.tcl    Liberty timing model of mpd at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cts_common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
keep_threads
set corner [session_corner]

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock arrivals. The constraints have no driving cell, which the
# model would otherwise count into every arc from a clock pin.
read_corner_libraries [list $corner]
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set raw $::env(HANDOFF_OUT).raw
write_timing_model -corner $corner -library_name mpd_$corner -cell_name mpd $raw
with_header $raw $::env(HANDOFF_OUT) \
    "/* mpd_$corner.lib, written by make handoff from the routed database; make handoff-commit copies it to handoff/ */"
