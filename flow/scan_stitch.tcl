# ============================================================================
# scan_stitch.tcl    scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]

set scan_masters {}
foreach {plain twin output} $scan_twins {
    lappend scan_masters $twin
}

proc master_base {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
    return $base
}

proc output_net {inst} {
    [$inst findITerm QN] getNet
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Flops by clock domain
# ============================================================================

set domain_of {}
set flops_of  {}
foreach clock $scan_clocks {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[master_base $inst] ni $scan_masters} {
            continue
        }
        if {[dict exists $domain_of $inst]} {
            error "scan: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
        lappend flops $inst
    }
    dict set flops_of $clock $flops
}

foreach inst [$block getInsts] {
    if {[master_base $inst] in $scan_masters && ![dict exists $domain_of $inst]} {
        error "scan: [$inst getName] has no scan clock domain"
    }
}

# ============================================================================
# Chain ends
# ============================================================================

# A synchronizer first stage must not end a chain, and neither may a flop
# that already drives a port. First stages are found by walking back from D
# through buffers and inverters to a flop of another domain or to an
# asynchronous input.
proc first_stage {inst} {
    global domain_of scan_async_ports
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            foreach pattern $scan_async_ports {
                if {[string match $pattern [$bterm getName]]} {
                    return 1
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[dict exists $domain_of $source]} {
            return [expr {[dict get $domain_of $source] ne [dict get $domain_of $inst]}]
        }
        set inputs {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc may_end_chain {inst} {
    expr {![first_stage $inst] && [[output_net $inst] getBTermCount] == 0}
}

# ============================================================================
# Chain order
# ============================================================================

# Each domain gets one chain, and every further chain goes to the domain whose
# chains are then the longest, so the longest chain is as short as it can be.
# Each domain is cut into vertical stripes of equal count, one per chain, and
# a chain climbs the west half of its stripe and comes down the east half, so
# both of its ends lie near the scan pins on the south edge.
set chain_count_of {}
dict for {clock flops} $flops_of {
    if {[llength $flops] > 0} {
        dict set chain_count_of $clock 1
    }
}
proc chain_length {clock} {
    global flops_of chain_count_of
    expr {([llength [dict get $flops_of $clock]] + [dict get $chain_count_of $clock] - 1) / [dict get $chain_count_of $clock]}
}
while {[tcl::mathop::+ {*}[dict values $chain_count_of]] < $scan_chain_count} {
    set longest [lindex [lsort -integer -decreasing -index 1 \
        [lmap clock [dict keys $chain_count_of] {list $clock [chain_length $clock]}]] 0 0]
    dict incr chain_count_of $longest
}
if {[tcl::mathop::+ {*}[dict values $chain_count_of]] != $scan_chain_count} {
    error "scan: [dict size $chain_count_of] clock domains for $scan_chain_count chains"
}

set chains {}
dict for {clock count} $chain_count_of {
    set flops [dict get $flops_of $clock]
    set by_x  [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centre $inst] 0]}]]
    set size  [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $size / $count}]
        set last  [expr {($chain + 1) * $size / $count - 1}]
        set stripe [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
        set half [expr {[llength $stripe] / 2}]
        set up   [lsort -integer -index 1 [lmap inst [lrange $stripe 0 [expr {$half - 1}]] {list $inst [lindex [centre $inst] 1]}]]
        set down [lsort -integer -decreasing -index 1 [lmap inst [lrange $stripe $half end] {list $inst [lindex [centre $inst] 1]}]]
        set order [lmap entry [concat $up $down] {lindex $entry 0}]

        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && ![may_end_chain [lindex $order $end]]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan: no flop of a $clock chain may end it"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        set mean_x [expr {[tcl::mathop::+ {*}[lmap inst $order {lindex [centre $inst] 0}]] / [llength $order]}]
        lappend chains [list $mean_x $clock $order]
    }
}

# ============================================================================
# Stitch
# ============================================================================

# Chains go to the scan ports in the order of their positions along the
# south edge, west to east.
proc ports_by_x {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend found [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}
}

set scan_inputs  [ports_by_x {scan_in\[*\]}]
set scan_outputs [ports_by_x {scan_out\[*\]}]
if {[llength $scan_inputs] != $scan_chain_count || [llength $scan_outputs] != $scan_chain_count} {
    error "scan: [llength $scan_inputs] scan inputs and [llength $scan_outputs] scan outputs for $scan_chain_count chains"
}

puts "Scan chains"
set index 0
foreach chain [lsort -real -index 0 $chains] {
    lassign $chain mean_x clock order
    set scan_in  [lindex $scan_inputs $index]
    set scan_out [lindex $scan_outputs $index]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    # The scan output was tied low in the netlist; its tie cell goes when
    # nothing else uses it.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set driver [$tied getFirstOutput]
        if {[$tied getBTermCount] == 0 && [llength [$tied getITerms]] <= 1} {
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous

    puts [format "  %-13s %-9s %6d flops  %s -> %s" [$scan_in getName] $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
