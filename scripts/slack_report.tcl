# ============================================================================
# slack_report.tcl    final slack and limits at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cts_common.tcl]
source [file join [file dirname [info script]] .. flow route_common.tcl]

# One corner a session, as sign-off times them, so that no clock latency of
# the other corner enters the figures.
set corner $::env(SLACK_CORNER)
if {$corner ni {ss ff}} {
    error "SLACK_CORNER must be ss or ff, not $corner"
}

# Each sign-off mode is timed on its own constraints. Functional reports keep
# the plain names, shift reports carry the mode in theirs.
set mode $::env(SLACK_MODE)
if {$mode ni {func shift}} {
    error "SLACK_MODE must be func or shift, not $mode"
}
set ::env(SDC) [file join [file dirname [info script]] .. constraints mpd_$mode.sdc]
set name [expr {$mode eq "func" ? "final_$corner" : "final_${mode}_$corner"}]

read_routed_design [list $corner] $build_dir/final.odb
read_spef $build_dir/final.spef

set report_dir $build_dir/reports
set report [open $report_dir/$name.rpt w]
write_slack_table $report "Final at $corner in $mode mode, one corner loaded, 5% derates, extracted wires" \
    [list [list max $corner] [list min $corner]]
close $report

report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${name}_setup.rpt
report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_limits.rpt
