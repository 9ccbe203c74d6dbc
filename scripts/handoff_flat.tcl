# ============================================================================
# handoff_flat.tcl    port slacks of the routed block at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cts_common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
keep_threads
set corner [session_corner]

# reference: the budgets as sign-off reads them, against a register inside
# absolute: the same budgets as fixed delays against the clock pins
set budgets $::env(HANDOFF_BUDGETS)
if {$budgets ni {reference absolute}} {
    error "HANDOFF_BUDGETS must be reference or absolute, not $budgets"
}

# A budget against the reference register becomes one against the clock
# pin by that register's latency: the late one where the outside launches
# or captures late, the early one where it does so early.
proc absolute_budget {call} {
    global corner
    set reference [dict get $call reference]
    if {$reference eq ""} {
        error "a budget of [dict get $call clock] has no reference register, so the tree is not seen"
    }
    lassign [clock_arrival $reference [dict get $call clock] $corner] early late
    set value [dict get $call value]
    switch -exact -- [dict get $call command],[dict get $call side] {
        set_input_delay,max  { expr {$value + $late} }
        set_input_delay,min  { expr {$value + $early} }
        set_output_delay,max { expr {$value - $early} }
        set_output_delay,min { expr {$value - $late} }
    }
}

# ============================================================================
# Routed block
# ============================================================================

# Parasitics are read ahead of the constraints, as sign-off reads them, so
# that the budgets take the mean arrivals of the extracted clock tree.
read_corner_libraries [list $corner]
read_db $build_dir/final.odb
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
if {$budgets eq "absolute"} {
    budgets::intercept absolute_budget
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Results
# ============================================================================

write_port_slacks $::env(HANDOFF_RESULTS)
if {$budgets eq "absolute"} {
    budgets::write $::env(HANDOFF_BUDGET_FILE)
}
