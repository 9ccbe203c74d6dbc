# ============================================================================
# check_floorplan.tcl    floorplan and scan targets of a layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# ============================================================================
# Targets
# ============================================================================

set target_utilization  0.66
set utilization_margin  0.01
set target_aspect       1.5
set aspect_margin       0.015
set target_chains       16
set chain_clocks        {core_clk qe_clk apb_clk}
set target_signal       M2-M7
set target_supply       {M8 M9}
set least_channel       8.0
set macro_counts        {fakeram_256x128 2 fakeram_256x64 2 fakeregfile_64x64 8 fakeregfile_128x64 8}

# edge     ports
set pin_sides {
    left   {tlp_* core_clk core_rst_n}
    right  {sq_* qe_clk qe_rst_n}
    bottom {apb_* scan_* test_mode}
}

# ============================================================================
# Design
# ============================================================================

set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
    error "check: CHECK_STAGE must be floorplan or placed, not $stage"
}

read_libraries
read_def $::env(CHECK_DEF)
if {$stage eq "placed"} {
    read_sdc $::env(SDC)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc layer_index {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ============================================================================
# Settings
# ============================================================================

check [expr {$utilization == $target_utilization}] "flow utilization setting $utilization"
check [expr {$aspect_ratio == $target_aspect}] "flow aspect setting $aspect_ratio"
check [expr {$scan_chain_count == $target_chains}] "flow scan chain count $scan_chain_count"
check [expr {[lsort $scan_clocks] eq [lsort $chain_clocks]}] "flow scan clocks $scan_clocks"
check [expr {$signal_layers eq $target_signal}] "flow signal layers $signal_layers"
lassign [split $clock_layers -] clock_low clock_high
lassign [split $target_signal -] signal_low signal_high
check [expr {[layer_index $clock_low] >= [layer_index $signal_low] &&
             [layer_index $clock_high] <= [layer_index $signal_high]}] "flow clock layers $clock_layers"
check [expr {$supply_layers eq $target_supply}] "flow supply layers $supply_layers"
check [expr {$halo_x > 0 && $halo_y > 0}] "flow macro halo $halo_x x $halo_y um"

# ============================================================================
# Outline and utilization
# ============================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
check [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "core %.3f x %.3f um, aspect %.3f (target %.2f within %.3f)" \
        $core_width $core_height $aspect $target_aspect $aspect_margin]
check [expr {[$die xMin] <= [$core xMin] && [$die yMin] <= [$core yMin] &&
             [$die xMax] >= [$core xMax] && [$die yMax] >= [$core yMax]}] \
    [format "die %.3f x %.3f um holds the core" [um [$die dx]] [um [$die dy]]]

# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured [expr {$used / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
    check [expr {abs($measured - $target_utilization) <= $utilization_margin}] \
        [format "start utilization %.2f %% (target %.0f %% within %.0f points)" \
            [expr {100 * $measured}] [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
} else {
    puts [format "INFO utilization after placement %.2f %%" [expr {100 * $measured}]]
}

# ============================================================================
# Macros
# ============================================================================

set counted {}
foreach inst $macros {
    dict incr counted [[$inst getMaster] getName]
}
dict for {master count} $macro_counts {
    set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
    check [expr {$found == $count}] "$count macros of $master ($found found)"
}

set row       [lindex [$block getRows] 0]
set site_w    [[$row getSite] getWidth]
set row_h     [[$row getSite] getHeight]
set grid      [expr {round([$tech getManufacturingGrid])}]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set core_box  [box_of $core]

foreach inst $macros {
    set name   [$inst getName]
    set box    [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set orient [$inst getOrient]
    set faults {}

    if {$orient ni {R0 MY}} {
        lappend faults "orientation"
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
        lappend faults "manufacturing grid"
    }
    if {($x0 - [$core xMin]) % $site_w != 0 || ($y0 - [$core yMin]) % $row_h != 0} {
        lappend faults "row grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend faults "outside the core"
    }

    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[lsearch -exact -integer -sorted $m4_tracks $y] < 0} {
            incr off_track
        }
    }
    if {$off_track > 0} {
        lappend faults "$off_track pins off the M4 tracks"
    }

    # The pin edge faces a channel: west for R0, east for MY.
    set reach_dbu [expr {round($least_channel * [$block getDbUnitsPerMicron])}]
    if {$orient eq "R0"} {
        set reach [list [expr {$x0 - $reach_dbu}] $y0 $x0 $y1]
    } else {
        set reach [list $x1 $y0 [expr {$x1 + $reach_dbu}] $y1]
    }
    if {[lindex $reach 0] < [$core xMin] || [lindex $reach 2] > [$core xMax]} {
        lappend faults "pins against the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        if {[overlaps $reach [box_of [$other getBBox]]]} {
            lappend faults "pins face [$other getName]"
        }
        if {[overlaps $box [box_of [$other getBBox]]]} {
            lappend faults "overlaps [$other getName]"
        }
    }

    check [expr {[llength $faults] == 0}] [format "%-36s %-2s at %8.3f %8.3f %s" $name $orient \
        [um $x0] [um $y0] [expr {[llength $faults] ? [join $faults ", "] : "on grid and tracks, pins to a channel"}]]
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo_dx [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_dy [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo_dx}] [expr {$y0 - $halo_dy}] \
        [expr {$x1 + $halo_dx}] [expr {$y1 + $halo_dy}]]
}

set rows_inside 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [box_of [$row getBBox]] $keepout]} {
            incr rows_inside
        }
    }
}
check [expr {$rows_inside == 0}] "no row inside a macro halo ($rows_inside found)"

set cells_inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    foreach keepout $keepouts {
        if {[overlaps [box_of [$inst getBBox]] $keepout]} {
            incr cells_inside
        }
    }
}
check [expr {$cells_inside == 0}] "no cell inside a macro halo ($cells_inside found)"

# ============================================================================
# Pins
# ============================================================================

proc pin_edge {box} {
    set die [[ord::get_db_block] getDieArea]
    lassign $box x0 y0 x1 y1
    set edges {}
    if {$x0 <= [$die xMin]} { lappend edges left }
    if {$x1 >= [$die xMax]} { lappend edges right }
    if {$y0 <= [$die yMin]} { lappend edges bottom }
    if {$y1 >= [$die yMax]} { lappend edges top }
    return $edges
}

set signal_low_level  [layer_index $signal_low]
set signal_high_level [layer_index $signal_high]
set wrong_side  {}
set wrong_layer {}
set no_rule     {}
set unplaced    {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        lappend no_rule $name
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend unplaced $name
        continue
    }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            if {$side ni [pin_edge [box_of $shape]]} {
                lappend wrong_side "$name ([join [pin_edge [box_of $shape]] /] for $side)"
            }
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < $signal_low_level || $level > $signal_high_level} {
                lappend wrong_layer "$name ([[$shape getTechLayer] getName])"
            }
        }
    }
}
check [expr {[llength $no_rule] == 0}] "every port has an edge [lrange $no_rule 0 9]"
check [expr {[llength $unplaced] == 0}] "every port has a pin [lrange $unplaced 0 9]"
check [expr {[llength $wrong_side] == 0}] "every pin on its edge [lrange $wrong_side 0 9]"
check [expr {[llength $wrong_layer] == 0}] "every signal pin on $target_signal [lrange $wrong_layer 0 9]"

# ============================================================================
# Power grid layers
# ============================================================================

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        check 0 "supply net $net_name present"
        continue
    }
    set strap_layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set strap_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach layer $target_supply {
        check [dict exists $strap_layers $layer] "$net_name has straps on $layer"
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                dict set pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    set top_supply [lindex $target_supply end]
    check [expr {[dict keys $pin_layers] eq [list $top_supply]}] \
        "$net_name pins on $top_supply alone ([dict keys $pin_layers])"
}

# ============================================================================
# Scan chains
# ============================================================================

if {$stage eq "placed"} {
    set scan_masters {}
    foreach {plain twin output} $scan_twins {
        lappend scan_masters $twin
    }
    proc scan_flop {inst} {
        global scan_masters
        regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
        expr {$base in $scan_masters}
    }

    set domain_of {}
    foreach clock $chain_clocks {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            dict set domain_of [sta::sta_to_db_inst $cell] $clock
        }
    }

    # Sinks of a net, seen through the buffers and inverters that repair adds.
    proc net_sinks {net} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [scan_flop $inst]} {
                lappend sinks $iterm
                continue
            }
            set inputs  [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend sinks {*}[net_sinks [[lindex $outputs 0] getNet]]
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks $bterm
        }
        return $sinks
    }

    proc source_inst {net} {
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                return $bterm
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return NULL
            }
            set inst [$driver getInst]
            set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {[scan_flop $inst] || [llength $inputs] != 1} {
                return $inst
            }
            set net [[lindex $inputs 0] getNet]
        }
        return NULL
    }

    set chains {}
    set on_chain {}
    set broken {}
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$bterm getName]]} {
            continue
        }
        set net   [$bterm getNet]
        set flops {}
        set ended ""
        while {$net ne "NULL" && [llength $flops] <= [dict size $domain_of]} {
            set next {}
            foreach sink [net_sinks $net] {
                if {[string match *dbBTerm* $sink]} {
                    if {[string match {scan_out\[*\]} [$sink getName]]} {
                        set ended [$sink getName]
                    }
                } elseif {[[$sink getMTerm] getName] eq "SI"} {
                    lappend next [$sink getInst]
                }
            }
            if {$ended ne "" || [llength $next] != 1} {
                break
            }
            set flop [lindex $next 0]
            lappend flops $flop
            dict set on_chain $flop 1
            set net [[$flop findITerm QN] getNet]
        }
        if {$ended eq ""} {
            lappend broken [$bterm getName]
            continue
        }
        lappend chains [list [$bterm getName] $ended $flops]
    }

    check [expr {[llength $broken] == 0}] "every scan input reaches a scan output [lrange $broken 0 9]"
    check [expr {[llength $chains] == $target_chains}] "[llength $chains] scan chains (target $target_chains)"

    set scan_total 0
    set missing 0
    foreach inst [$block getInsts] {
        if {[scan_flop $inst]} {
            incr scan_total
            if {![dict exists $on_chain $inst]} {
                incr missing
            }
        }
    }
    check [expr {$missing == 0}] "every scan flop on a chain ($missing of $scan_total off)"

    set lengths {}
    foreach chain $chains {
        lassign $chain scan_in scan_out flops
        set domains [lsort -unique [lmap flop $flops {
            expr {[dict exists $domain_of $flop] ? [dict get $domain_of $flop] : "none"}
        }]]
        check [expr {[llength $domains] == 1 && $domains ne "none"}] \
            "$scan_in to $scan_out: [llength $flops] flops on $domains"
        dict lappend lengths [lindex $domains 0] [llength $flops]

        # The last flop must not be the first stage of a synchronizer.
        set last   [lindex $flops end]
        set source [source_inst [[$last findITerm D] getNet]]
        set first_stage 0
        if {[string match *dbBTerm* $source]} {
            foreach pattern $scan_async_ports {
                if {[string match $pattern [$source getName]]} {
                    set first_stage 1
                }
            }
        } elseif {$source ne "NULL" && [dict exists $domain_of $source] && [dict exists $domain_of $last]} {
            set first_stage [expr {[dict get $domain_of $source] ne [dict get $domain_of $last]}]
        }
        check [expr {!$first_stage}] "$scan_in ends on [$last getName], no synchronizer first stage"
    }

    dict for {clock counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        check [expr {$spread <= 1}] "$clock: [llength $counts] chains of [lsort -unique $counts] flops"
    }
    foreach clock $chain_clocks {
        check [dict exists $lengths $clock] "$clock has a scan chain"
    }

    # The longest chain is no longer than the best share of chains among the
    # domains makes it.
    set flops_by_clock {}
    dict for {flop clock} $domain_of {
        if {[scan_flop $flop]} {
            dict incr flops_by_clock $clock
        }
    }
    set share {}
    dict for {clock count} $flops_by_clock {
        dict set share $clock 1
    }
    while {[tcl::mathop::+ {*}[dict values $share]] < $target_chains} {
        set longest [lindex [lsort -integer -decreasing -index 1 [lmap clock [dict keys $share] {
            list $clock [expr {([dict get $flops_by_clock $clock] + [dict get $share $clock] - 1) / [dict get $share $clock]}]
        }]] 0 0]
        dict incr share $longest
    }
    set best [tcl::mathfunc::max {*}[lmap clock [dict keys $share] {
        expr {([dict get $flops_by_clock $clock] + [dict get $share $clock] - 1) / [dict get $share $clock]}
    }]]
    set longest_chain [tcl::mathfunc::max {*}[concat {*}[dict values $lengths]]]
    check [expr {$longest_chain <= $best}] "longest chain $longest_chain flops (best share $best)"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
    puts "check_floorplan: $failures failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all passed on $::env(CHECK_DEF)"
