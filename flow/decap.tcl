# ============================================================================
# decap.tcl    decap cells in the whitespace before detailed routing
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Whitespace
# ============================================================================

proc decap_areas {block} {
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    set cells 0.0
    set decaps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[string match DECAP* [$master getName]]} {
            set decaps [expr {$decaps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    list [expr {$rows / $scale}] [expr {$cells / $scale}] [expr {$decaps / $scale}]
}

lassign [decap_areas $block] row_area cell_area
set whitespace [expr {$row_area - $cell_area}]

# ============================================================================
# Decap cells
# ============================================================================

# Capacitance of each cell at TT from the table, largest cell first
set table [open $decap_table]
set columns {}
set capacitance {}
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line ,]
    if {$columns eq ""} {
        set columns $fields
        continue
    }
    set row {}
    foreach column $columns field $fields {
        dict set row $column $field
    }
    if {[dict exists $row corner] && [string tolower [dict get $row corner]] ne "tt"} {
        continue
    }
    dict set capacitance [dict get $row cell] [dict get $row cap_fF]
}
close $table

set decap_masters_db {}
foreach name $decap_masters {
    set cell ${name}_ASAP7_75t_$decap_flavour
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || ![dict exists $capacitance $cell]} {
        error "decap: no master or no capacitance for $cell in $decap_table"
    }
    lappend decap_masters_db $master
}
set decap_masters_db [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} \
    $decap_masters_db]

# ============================================================================
# Power by bin
# ============================================================================

# The power analysis of the session (its clocks and the default activity of
# the other nets) gives each standard cell's power, gathered in square bins.
# The clock gates carry the macro clock pins that they drive. The macros'
# own power is drawn at their pins, so they are left out.
set bin [expr {round($decap_bin * $dbu)}]
set scene [sta::cmd_scene]
set bin_power {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict set bin_power $key [expr {[dict exists $bin_power $key] ? [dict get $bin_power $key] : 0.0} + \
        [lindex [sta::instance_power $cell $scene] 3]]
}

# ============================================================================
# Gaps by bin
# ============================================================================

# Every gap between placed cells in a row piece, cut at the bin edges
set row_height 0
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
set bin_free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_height [$box dy]
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set x [$box xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span start end
        if {$end <= [$box xMin] || $start >= [$box xMax] + 1} {
            continue
        }
        set start [expr {min($start, [$box xMax])}]
        while {$x < $start} {
            set edge [expr {min($start, ($x / $bin + 1) * $bin)}]
            set key [list [expr {$x / $bin}] [expr {($y + [$box dy] / 2) / $bin}]]
            dict lappend gaps $key [list $x $edge $y [$row getOrient]]
            dict set bin_free $key [expr {([dict exists $bin_free $key] ? [dict get $bin_free $key] : 0) + \
                ($edge - $x) * [$box dy]}]
            set x $edge
        }
        set x [expr {max($x, $end)}]
    }
}

# ============================================================================
# Quotas
# ============================================================================

# Each bin takes area in proportion to its power, up to its free area, and
# the factor is found so that the whole comes to the wanted share.
set wanted [expr {$decap_share * $whitespace * $dbu * $dbu}]
proc quota_total {factor} {
    global bin_free bin_power
    set total 0.0
    dict for {key free} $bin_free {
        set power [expr {[dict exists $bin_power $key] ? [dict get $bin_power $key] : 0.0}]
        set total [expr {$total + min($free, $factor * $power)}]
    }
    return $total
}
set low  0.0
set high 1.0
while {[quota_total $high] < $wanted && $high < 1e30} {
    set high [expr {$high * 2}]
}
for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[quota_total $middle] < $wanted} {
        set low $middle
    } else {
        set high $middle
    }
}

# ============================================================================
# Insertion
# ============================================================================

# The largest cell that fits goes first in each gap, while the bin's quota
# lasts.
set decaps 0
set placed_cap 0.0
dict for {key pieces} $gaps {
    set power [expr {[dict exists $bin_power $key] ? [dict get $bin_power $key] : 0.0}]
    set quota [expr {min([dict get $bin_free $key], $high * $power)}]
    foreach piece $pieces {
        lassign $piece x end y orient
        foreach master $decap_masters_db {
            set width [$master getWidth]
            while {$x + $width <= $end && $quota > 0} {
                set inst [odb::dbInst_create $block $master DECAP_$decaps]
                $inst setOrient $orient
                $inst setLocation $x $y
                # FIRM, so that later legalization moves only logic and the
                # decaps' M1 stays where the router found it
                $inst setPlacementStatus FIRM
                set placed_cap [expr {$placed_cap + [dict get $capacitance [$master getName]]}]
                set quota [expr {$quota - $width * $row_height}]
                incr x $width
                incr decaps
            }
        }
        if {$quota <= 0} {
            break
        }
    }
}
global_connect
check_placement

lassign [decap_areas $block] row_area cell_area decap_area
set decap_file [open $report_dir/6_route_decap.rpt w]
puts $decap_file [format "%-28s %10.1f um2" "whitespace before decaps" $whitespace]
puts $decap_file [format "%-28s %10.1f fF" "capacitance at TT" $placed_cap]
puts $decap_file [format "%-28s %10d" "decap cells" $decaps]
puts $decap_file [format "%-28s %10.1f um2" "decap area" $decap_area]
puts $decap_file [format "%-28s %10.1f %%" "share of whitespace" [expr {100 * $decap_area / $whitespace}]]
close $decap_file
puts "decaps: $decaps cells, [format %.1f $decap_area] um2, [format %.1f [expr {100 * $decap_area / $whitespace}]]% of the whitespace"
