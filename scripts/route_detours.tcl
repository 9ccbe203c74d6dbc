# ============================================================================
# route_detours.tcl    routed length against pin span, by net
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_db $::env(DETOUR_DB)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(DETOUR_REPORT) w]

# A net whose pins lie a few gcells apart reads a high ratio from pin access
# alone, and a tree over many pins is far longer than their bounding box
# without any detour, so only nets of a fair span and few pins are ranked.
set min_span   [expr {[info exists ::env(DETOUR_MIN_SPAN)] ? $::env(DETOUR_MIN_SPAN) : 20.0}]
set max_pins   [expr {[info exists ::env(DETOUR_MAX_PINS)] ? $::env(DETOUR_MAX_PINS) : 4}]
set list_count [expr {[info exists ::env(DETOUR_COUNT)] ? $::env(DETOUR_COUNT) : 20}]

proc um {value} {
    expr {double($value) / $::dbu}
}

# ============================================================================
# Routed length
# ============================================================================

# Drawn wires where the database has them, the global routing guides
# otherwise. A database with neither is an error.
set signal_nets {}
set drawn 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    lappend signal_nets $net
    if {[$net getWire] ne "NULL"} {
        incr drawn
    }
}
if {$drawn} {
    set source detailed
    set length_option -detailed_route
} elseif {[::grt::have_routes]} {
    set source global
    set length_option -global_route
} else {
    error "route_detours: $::env(DETOUR_DB) has neither wires nor global routes"
}

set length_file [file rootname $::env(DETOUR_REPORT)]_lengths.txt
report_wire_length -net [lmap net $signal_nets {$net getName}] $length_option -file $length_file

set lengths {}
set channel [open $length_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(grt|drt): (\S+) ([-\d.e+]+) (\d+)} $line -> tool name length pins]} {
        dict set lengths $name $length
    }
}
close $channel
if {![dict size $lengths]} {
    error "route_detours: no lengths read from $length_file"
}

# ============================================================================
# Pin span
# ============================================================================

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

set rows {}
set unrouted 0
foreach net $signal_nets {
    set name [$net getName]
    set points {}
    set driver "-"
    set loads {}
    foreach iterm [$net getITerms] {
        lappend points [box_centre [$iterm getBBox]]
        if {[$iterm isOutputSignal]} {
            set driver "[pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
        } else {
            lappend loads [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend points [box_centre [$bterm getBBox]]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port [$bterm getName]"
        } else {
            lappend loads "port [$bterm getName]"
        }
    }
    if {[llength $points] < 2} {
        continue
    }
    if {![dict exists $lengths $name]} {
        incr unrouted
        continue
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set span [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    set length [dict get $lengths $name]
    lappend rows [list $name [llength $points] $span $length $driver $loads]
}

# ============================================================================
# Summary
# ============================================================================

set ranked {}
set over_2 0
set over_3 0
set excess 0.0
foreach row $rows {
    lassign $row name pins span length
    if {$span < $min_span || $pins > $max_pins} {
        continue
    }
    set ratio [expr {$length / $span}]
    lappend ranked [linsert $row 4 $ratio]
    if {$ratio > 2.0} {
        incr over_2
        set excess [expr {$excess + $length - $span}]
    }
    if {$ratio > 3.0} {
        incr over_3
    }
}
set ranked [lsort -real -decreasing -index 4 $ranked]

puts $report "Routed length against pin span, [file tail $::env(DETOUR_DB)], $source routes"
puts $report ""
puts $report [format "%-40s %10d" "signal nets with two pins or more" [llength $rows]]
puts $report [format "%-40s %10d" "nets without a route" $unrouted]
puts $report [format "%-40s %10.1f um" "least span ranked" $min_span]
puts $report [format "%-40s %10d" "most pins ranked" $max_pins]
puts $report [format "%-40s %10d" "nets ranked" [llength $ranked]]
puts $report [format "%-40s %10.2f" "worst ratio" [expr {[llength $ranked] ? [lindex $ranked 0 4] : 0.0}]]
puts $report [format "%-40s %10d" "nets over 2 times their span" $over_2]
puts $report [format "%-40s %10d" "nets over 3 times their span" $over_3]
puts $report [format "%-40s %10.0f um" "wire beyond span on nets over 2" $excess]

# ============================================================================
# Worst nets
# ============================================================================

puts $report ""
puts $report [format "%-44s %4s %8s %8s %6s  %s" net pins "span um" "wire um" ratio "driver; loads"]
foreach row [lrange $ranked 0 [expr {$list_count - 1}]] {
    lassign $row name pins span length ratio driver loads
    set shown [lrange $loads 0 1]
    if {[llength $loads] > 2} {
        lappend shown "and [expr {[llength $loads] - 2}] more"
    }
    puts $report [format "%-44s %4d %8.1f %8.1f %6.2f  %s; %s" $name $pins $span $length $ratio $driver \
        [join $shown ", "]]
}

# A long net can detour far at a modest ratio, so the longest detours are
# listed as well.
set longest {}
foreach row $rows {
    lassign $row name pins span length
    if {$pins <= $max_pins} {
        lappend longest [linsert $row 4 [expr {$length - $span}]]
    }
}
set longest [lsort -real -decreasing -index 4 $longest]

puts $report ""
puts $report [format "%-44s %4s %8s %8s %6s  %s" net pins "span um" "wire um" beyond "driver; loads"]
foreach row [lrange $longest 0 [expr {$list_count - 1}]] {
    lassign $row name pins span length beyond driver loads
    set shown [lrange $loads 0 1]
    if {[llength $loads] > 2} {
        lappend shown "and [expr {[llength $loads] - 2}] more"
    }
    puts $report [format "%-44s %4d %8.1f %8.1f %6.0f  %s; %s" $name $pins $span $length $beyond $driver \
        [join $shown ", "]]
}

# ============================================================================
# Layer use over the macro columns
# ============================================================================

# Macros that share a left edge form a column, and the gap between two
# neighbouring columns over their common height is a channel. For every
# routing layer the guides' length along the layer's direction, divided by
# the box's extent that way, gives the tracks in use; supply straps along
# the same direction take tracks too. Both are averages over the box.
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [$box xMin]
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] x0 y0 x1 y1 names
        dict set columns $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] [concat $names [$inst getName]]]
    } else {
        dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [$inst getName]]]
    }
}

set regions {}
set previous {}
foreach key [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $key] x0 y0 x1 y1 names
    set label "column of [lindex [lsort -dictionary $names] 0]"
    if {$previous ne ""} {
        lassign $previous px0 py0 px1 py1 plabel
        set gap_y0 [expr {max($y0, $py0)}]
        set gap_y1 [expr {min($y1, $py1)}]
        if {$x0 - $px1 >= 2 * $dbu && $gap_y1 > $gap_y0} {
            lappend regions [list "channel east of [lindex $plabel end]" $px1 $gap_y0 $x0 $gap_y1]
        }
    }
    lappend regions [list $label $x0 $y0 $x1 $y1]
    set previous [list $x0 $y0 $x1 $y1 $label]
}

proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend routing_layers $layer
    }
}

set guide_boxes {}
foreach net $signal_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict lappend guide_boxes [[$guide getLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set strap_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            dict lappend strap_boxes [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

puts $report ""
puts $report "Layer use over the macro columns, [file tail $::env(DETOUR_DB)], from the guides"
foreach region $regions {
    lassign $region label x0 y0 x1 y1
    puts $report ""
    puts $report [format "%s, (%.1f %.1f) to (%.1f %.1f) um" $label [um $x0] [um $y0] [um $x1] [um $y1]]
    puts $report [format "  %-6s %-4s %8s %9s %9s %7s" layer dir tracks straps "in use" "use %"]
    foreach layer $routing_layers {
        set name [$layer getName]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set pitch [$layer getPitch]
        if {$horizontal} {
            set along [expr {$x1 - $x0}]
            set across [expr {$y1 - $y0}]
        } else {
            set along [expr {$y1 - $y0}]
            set across [expr {$x1 - $x0}]
        }
        set tracks [expr {double($across) / $pitch}]

        # Straps block their width and one spacing on each side.
        set blocked 0.0
        if {[dict exists $strap_boxes $name]} {
            foreach box [dict get $strap_boxes $name] {
                lassign $box bx0 by0 bx1 by1
                if {$horizontal} {
                    set run [overlap $x0 $x1 $bx0 $bx1]
                    set width [overlap $y0 $y1 [expr {$by0 - $pitch / 2}] [expr {$by1 + $pitch / 2}]]
                } else {
                    set run [overlap $y0 $y1 $by0 $by1]
                    set width [overlap $x0 $x1 [expr {$bx0 - $pitch / 2}] [expr {$bx1 + $pitch / 2}]]
                }
                set blocked [expr {$blocked + double($run) * $width / $pitch / $along}]
            }
        }

        set used 0.0
        if {[dict exists $guide_boxes $name]} {
            foreach box [dict get $guide_boxes $name] {
                lassign $box bx0 by0 bx1 by1
                if {[overlap $x0 $x1 $bx0 $bx1] == 0 || [overlap $y0 $y1 $by0 $by1] == 0} {
                    continue
                }
                set run [expr {$horizontal ? [overlap $x0 $x1 $bx0 $bx1] : [overlap $y0 $y1 $by0 $by1]}]
                set used [expr {$used + double($run) / $along}]
            }
        }
        set free [expr {$tracks - $blocked}]
        puts $report [format "  %-6s %-4s %8.0f %9.0f %9.0f %7.1f" $name [expr {$horizontal ? "H" : "V"}] \
            $tracks $blocked $used [expr {$free > 0 ? 100 * $used / $free : 0.0}]]
    }
}

# ============================================================================
# Slew repairs of the ECO stage
# ============================================================================

# The ECO stage logs one line of driver upsizes and strong buffers. A stage
# with nothing to repair passes the database through and says so in its
# report instead.
proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

if {[info exists ::env(DETOUR_ECO_LOG)] && $::env(DETOUR_ECO_LOG) ne ""} {
    set text [file_text $::env(DETOUR_ECO_LOG)]
    set eco_report [file join [file dirname [file dirname $::env(DETOUR_ECO_LOG)]] reports 7_eco.rpt]
    set eco_text [expr {[file exists $eco_report] ? [file_text $eco_report] : ""}]
    # The ECO prints its slew line only when it found a slew or load miss,
    # so the line may be absent only where its report gives none before it.
    set misses_before [regexp -inline -line {^slew and load misses\s+(\d+)} $eco_text]
    if {![regexp {eco: (\d+) drivers upsized, (\d+) strong buffers inserted for slew} $text -> upsized buffered]} {
        if {![string match "*Nothing to repair*" $eco_text] && [lindex $misses_before 1] ne "0"} {
            error "route_detours: no slew repair line in $::env(DETOUR_ECO_LOG)"
        }
        set upsized  0
        set buffered 0
    }
    puts $report ""
    puts $report [format "%-40s %10d" "ECO drivers upsized for slew" $upsized]
    puts $report [format "%-40s %10d" "ECO strong buffers for slew" $buffered]
    set misses [regexp -all -inline -line {^slew and load misses\s+(\d+)} $eco_text]
    if {[llength $misses] >= 2} {
        puts $report [format "%-40s %10d" "slew and load misses before the ECO" [lindex $misses 1]]
    }
}

close $report
puts "route_detours: wrote $::env(DETOUR_REPORT)"
