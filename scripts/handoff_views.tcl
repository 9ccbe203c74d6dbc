# ============================================================================
# handoff_views.tcl    abstract, netlists and scan chains of mpd
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cts_common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
keep_threads
set corner [session_corner]

# The clocks of the functional constraints give each scan flop its domain.
read_corner_libraries [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

set made_by "written by make handoff from the routed database"

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the block uses is closed over the whole outline, so the
# top routes round the block and joins it only at its pins.
write_abstract_lef -bloat_occupied_layers $handoff_dir/mpd.lef.raw
with_header $handoff_dir/mpd.lef.raw $handoff_dir/mpd.lef \
    "# mpd.lef, $made_by; make handoff-commit copies it to handoff/"

# ============================================================================
# Netlists
# ============================================================================

# Taps, fillers and decaps have no signal pin and are left out of both.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $handoff_dir/mpd.v.raw
with_header $handoff_dir/mpd.v.raw $handoff_dir/mpd.v "// mpd.v, $made_by"

write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/mpd_pg.v.raw
with_header $handoff_dir/mpd_pg.v.raw $handoff_dir/mpd_pg.v "// mpd_pg.v, $made_by"

# ============================================================================
# Scan chains
# ============================================================================

set scan_masters {}
foreach {plain twin output} $scan_twins {
    lappend scan_masters $twin
}

proc master_base {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
    return $base
}

proc is_scan_flop {inst} {
    global scan_masters
    expr {[master_base $inst] in $scan_masters}
}

# Scan flops of the kit have QN only, and the chain runs through it.
proc flop_output {inst} {
    foreach name {QN Q} {
        if {[$inst findITerm $name] ne "NULL"} {
            return $name
        }
    }
    error "scan: [$inst getName] has neither Q nor QN"
}

# Buffers pass a chain on as it is and inverters complement it; the timing
# library tells which a cell is.
proc stage_kind {inst} {
    set cell [get_cells [$inst getName]]
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    return other
}

proc single_output {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "scan: [$inst getName] has [llength $outputs] outputs"
    }
    lindex $outputs 0
}

# The scan inputs and scan outputs reached from a net through buffers and
# inverters, each as {kind object inversions}. A chain step must reach
# exactly one of them.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create [$net getId] 1]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
                continue
            }
            set kind [stage_kind $inst]
            if {$kind eq "other"} {
                continue
            }
            set next [[single_output $inst] getNet]
            if {$next ne "NULL" && ![dict exists $seen [$next getId]]} {
                dict set seen [$next getId] 1
                lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
            }
        }
    }
    return $found
}

# The port that drives a pin through buffers and inverters, or an empty
# string where logic comes first.
proc driving_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [stage_kind [$driver getInst]] eq "other"} {
            return ""
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

# Functional clock domain of each scan flop
set domain_of {}
foreach clock $scan_clocks {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[is_scan_flop $inst]} {
            dict set domain_of [$inst getName] $clock
        }
    }
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_total
    }
}

set chains {}
set on_chain {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "scan: scan_in\[$index\] is missing or unconnected"
    }
    set net [$scan_in getNet]
    set inversions 0
    set order {}
    set domains {}
    set enables {}
    while 1 {
        set found [scan_loads $net]
        if {[llength $found] != 1} {
            error "scan: scan_in\[$index\] reaches [llength $found] scan loads after [llength $order] flops"
        }
        lassign [lindex $found 0] kind target passed
        incr inversions $passed
        if {$kind eq "port"} {
            set scan_out [$target getName]
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            error "scan: $name is on scan_in\[[dict get $on_chain $name]\] and scan_in\[$index\]"
        }
        dict set on_chain $name $index
        if {![dict exists $domain_of $name]} {
            error "scan: $name has no functional clock"
        }
        set domain [dict get $domain_of $name]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set enable [driving_port [$target findITerm SE]]
        if {$enable ni $enables} {
            lappend enables $enable
        }
        set output [flop_output $target]
        lappend order [list $name [[$target getMaster] getName] [expr {$inversions % 2}] $output]
        if {$output eq "QN"} {
            incr inversions
        }
        set net [[$target findITerm $output] getNet]
        if {$net eq "NULL"} {
            error "scan: $name/$output is unconnected"
        }
    }
    if {![llength $order]} {
        error "scan: scan_in\[$index\] reaches $scan_out without a flop"
    }
    if {[llength $domains] != 1} {
        error "scan: scan_in\[$index\] crosses clock domains: $domains"
    }
    if {$enables ne "scan_en"} {
        error "scan: the chain of scan_in\[$index\] is enabled by '[join $enables {', '}]', not by scan_en alone"
    }
    lappend chains [list $index $scan_out [lindex $domains 0] $order [expr {$inversions % 2}]]
}

if {[dict size $on_chain] != $scan_total} {
    error "scan: [dict size $on_chain] of $scan_total scan flops are on a chain"
}

# ============================================================================
# Scan description
# ============================================================================

# A chain shifts on scan_clk with test_mode and scan_en at 1. The polarity
# of a flop is 1 where the value at its SI is the complement of the value
# that entered at scan_in, and that of a chain likewise at its scan_out.
set channel [open $handoff_dir/mpd_scan.txt w]
puts $channel "# mpd_scan.txt, $made_by"
puts $channel "# shift: test_mode = 1, scan_en = 1, clock scan_clk; domain is the clock that the flops take in mode func"
puts $channel ""
puts $channel [format "# %-5s %-12s %-13s %-9s %6s %8s" chain scan_in scan_out domain length polarity]
foreach chain $chains {
    lassign $chain index scan_out domain order polarity
    puts $channel [format "  %-5d %-12s %-13s %-9s %6d %8d" $index "scan_in\[$index\]" $scan_out $domain \
        [llength $order] $polarity]
}
foreach chain $chains {
    lassign $chain index scan_out domain order polarity
    puts $channel ""
    puts $channel "chain $index scan_in\[$index\] $scan_out"
    puts $channel [format "# %-8s %-10s %-24s %s" position polarity cell instance]
    set position 0
    foreach flop $order {
        lassign $flop name master si_polarity output
        puts $channel [format "  %-8d %-10d %-24s %s" [incr position] $si_polarity $master [string map {\\ {}} $name]]
    }
}
close $channel

set lengths [lmap chain $chains {llength [lindex $chain 3]}]
puts "scan: [llength $chains] chains, $scan_total scan flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
