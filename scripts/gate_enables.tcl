# ============================================================================
# gate_enables.tcl    clock-gate enable slack by macro group
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cts_common.tcl]
source [file join [file dirname [info script]] .. flow route_common.tcl]

# One corner and mode a session, as sign-off times them.
set corner $::env(GATE_CORNER)
set mode   $::env(GATE_MODE)
if {$corner ni {ss ff} || $mode ni {func shift}} {
    error "GATE_CORNER must be ss or ff and GATE_MODE func or shift"
}
set ::env(SDC) [file join [file dirname [info script]] .. constraints mpd_$mode.sdc]
read_routed_design [list $corner] $build_dir/final.odb
read_spef $build_dir/final.spef

# group          gate instances
set groups {
    PT           *u_pt_ram_*.u_clock_gate.u_gate
    IT           *u_it_ram_*.u_clock_gate.u_gate
    {RA write}   *u_ra_ram_*.u_wclk_gate.u_gate
    {RA read}    *u_ra_ram_*.u_rclk_gate.u_gate
    {SB write}   *u_sb_ram_*.u_wclk_gate.u_gate
    {SB read}    *u_sb_ram_*.u_rclk_gate.u_gate
}

# The netlist is flat, so each gate's full name matches its pattern as it
# stands. GATE_PIN names another enable pin for the check of the script.
set enable_pin ENA
if {[info exists ::env(GATE_PIN)]} {
    set enable_pin $::env(GATE_PIN)
}

set out [open $::env(GATE_OUT) w]
puts $out [format "Clock-gate enables at %s in %s mode, extracted wires, worst slack of the group (ps)" $corner $mode]
puts $out ""
puts $out [format "%-10s %5s %10s %10s  %s" group gates setup hold "worst setup start"]
set found 0
foreach {group pattern} $groups {
    set pins [get_pins -quiet $pattern/$enable_pin]
    if {![llength $pins]} {
        error "no clock gate of $group ($pattern/$enable_pin)"
    }
    incr found [llength $pins]
    set result {}
    foreach delay {max min} {
        set paths [find_timing_paths -to $pins -path_delay $delay -scenes $corner -group_path_count 1]
        if {![llength $paths]} {
            lappend result "-" ""
            continue
        }
        set path [lindex $paths 0]
        lappend result [format %.1f [expr {[get_property $path slack]}]] [get_full_name [get_property $path startpoint]]
    }
    lassign $result setup start hold
    puts $out [format "%-10s %5d %10s %10s  %s" $group [llength $pins] $setup $hold $start]
}
puts $out ""
puts $out "gates $found"
close $out
