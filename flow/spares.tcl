# ============================================================================
# spares.tcl    spare-cell islands on the global placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Island contents
# ============================================================================

set island_cells {}
set table [open $spare_island_table]
foreach line [split [read $table] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match kind,* $line]} {
        continue
    }
    lassign [split $line ,] kind master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name for kind $kind"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend island_cells [list ${kind}_$index $master]
    }
}
close $table

# Two rows, the flops first in each, the rest dealt out so that both rows end
# at about the same width.
set island_rows {{} {}}
set row_widths  {0 0}
foreach cell [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $island_cells] {
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset island_rows $row [concat [lindex $island_rows $row] [list $cell]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [[lindex $cell 1] getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]

# ============================================================================
# Rows and fixed cells
# ============================================================================

# Row pieces by their lower edge, and the fixed cells (taps, macros) that
# stand in each row.
set row_height 0
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [$box dy]
}
set row_origins [lsort -integer [dict keys $rows_at]]

set fixed_at {}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend fixed_at $y [list [$box xMin] [$box xMax]]
        }
        continue
    }
    if {[$master getType] eq "CORE"} {
        lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# An island fits where both rows hold a piece that covers it and no fixed
# cell overlaps it.
proc island_fits {x y width} {
    global rows_at fixed_at row_height
    foreach row_y [list $y [expr {$y + $row_height}]] {
        if {![dict exists $rows_at $row_y]} {
            return 0
        }
        set covered 0
        foreach piece [dict get $rows_at $row_y] {
            lassign $piece x_min x_max
            if {$x >= $x_min && $x + $width <= $x_max} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
        if {[dict exists $fixed_at $row_y]} {
            foreach span [dict get $fixed_at $row_y] {
                lassign $span x_min x_max
                if {$x < $x_max && $x + $width > $x_min} {
                    return 0
                }
            }
        }
    }
    return 1
}

# The legal lower-left corner nearest a wanted centre, searched outward row
# by row and site by site.
proc island_place {x y} {
    global row_origins rows_at island_width row_height dbu
    set width [expr {round($island_width * 1.0)}]
    set site  [lindex [lindex [dict get $rows_at [lindex $row_origins 0]] 0] 3]
    set x0    [expr {$x - $width / 2}]
    set y0    [expr {$y - $row_height}]
    set best {}
    set best_distance 1e18
    set reach [expr {25 * $dbu}]
    foreach row_y $row_origins {
        set dy [expr {abs($row_y - $y0)}]
        if {$dy > $reach || $dy >= $best_distance} {
            continue
        }
        for {set step 0} {$step * $site <= $reach} {incr step} {
            if {$step * $site + $dy >= $best_distance} {
                break
            }
            foreach sign {1 -1} {
                set piece_x [expr {$x0 + $sign * $step * $site}]
                set origin  [lindex [lindex [dict get $rows_at $row_y] 0] 0]
                set piece_x [expr {$origin + round(double($piece_x - $origin) / $site) * $site}]
                if {[island_fits $piece_x $row_y $width]} {
                    set distance [expr {abs($piece_x - $x0) + $dy}]
                    if {$distance < $best_distance} {
                        set best [list $piece_x $row_y]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

# ============================================================================
# Island centres
# ============================================================================

# Islands first beside the register groups that the settings name, then on
# a grid over the cells, and then at the cell furthest from any island
# until every cell is within the aim.
set centres {}
foreach {label pattern} $spare_beside {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no registers match $pattern ($label)"
    }
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts "spares: island beside $label, $count registers"
}

set core  [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
# A grid point moves to the centre of the cells in its square, and is
# dropped where the square holds none.
set half [expr {$pitch / 2}]
for {set gx [expr {[$core xMin] + $half}]} {$gx < [$core xMax]} {incr gx $pitch} {
    for {set gy [expr {[$core yMin] + $half}]} {$gy < [$core yMax]} {incr gy $pitch} {
        set count 0
        set sum_x 0
        set sum_y 0
        foreach cell $logic_cells {
            lassign $cell x y
            if {abs($x - $gx) <= $half && abs($y - $gy) <= $half} {
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# ============================================================================
# Islands
# ============================================================================

# The gates keep their place and size (dont_touch). The flops are left free,
# since a dont_touch flop stops the tree builder, and are FIRM like the
# gates so that legalization moves the logic round the island. Returns the
# island's centre.
proc add_island {island cx cy} {
    global block dbu rows_at fixed_at island_rows row_height
    set corner [island_place $cx $cy]
    if {$corner eq ""} {
        error "spares: no room for an island near ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) um"
    }
    lassign $corner x y
    set prefix [format "spare_%02d" $island]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set row 0
    set x_max $x
    foreach cells $island_rows {
        set row_y [expr {$y + $row * $row_height}]
        set orient [lindex [lindex [dict get $rows_at $row_y] 0] 2]
        set cell_x $x
        foreach cell $cells {
            lassign $cell name master
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT" || [string match tielo* $name]} {
                    $iterm connect $tie_net
                }
            }
            if {![string match dff* $name]} {
                $inst setDoNotTouch 1
            }
            dict lappend fixed_at $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
            incr cell_x [$master getWidth]
        }
        set x_max [expr {max($x_max, $cell_x)}]
        incr row
    }
    $tie_net setDoNotTouch 1
    list [expr {($x + $x_max) / 2}] [expr {$y + $row_height}]
}

# Each target gets its island, and the distances count from where the
# island was put. The cell furthest from every island is the next target
# until all are within the aim.
set aim [expr {double($spare_aim * $dbu) ** 2}]
set nearest [lrepeat [llength $logic_cells] 1e30]
set pending $centres
set island 0
while 1 {
    foreach target $pending {
        lassign [add_island $island {*}$target] cx cy
        incr island
        set index 0
        foreach cell $logic_cells {
            lassign $cell x y
            set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
            if {$distance < [lindex $nearest $index]} {
                lset nearest $index $distance
            }
            incr index
        }
    }
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $aim} {
        break
    }
    set pending [list [lindex $logic_cells [lsearch -exact -real $nearest $worst]]]
}
global_connect
puts [format "spares: %d islands of %d cells, worst cell %.1f um from one" $island [llength $island_cells] \
    [expr {sqrt($worst) / $dbu}]]
