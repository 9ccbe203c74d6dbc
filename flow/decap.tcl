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
# Drop map
# ============================================================================

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The grid is fed over its M9 pins, as the chip feeds it, and the cells draw
# the power of the session's own activity.
analyze_power_grid -net VDD

# ============================================================================
# Insertion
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

set cell_caps {}
foreach name $decap_masters {
    set cell ${name}_ASAP7_75t_$decap_flavour
    if {![dict exists $capacitance $cell]} {
        error "decap: no capacitance for $cell in $decap_table"
    }
    lappend cell_caps $cell [dict get $capacitance $cell]
}

# The target is the wanted area at the largest cell's capacitance a unit
# area, so smaller cells in narrow gaps bring a little more area than asked.
set largest [[ord::get_db] findMaster [lindex $cell_caps 0]]
set density [expr {double([lindex $cell_caps 1]) * $dbu * $dbu / ([$largest getWidth] * [$largest getHeight])}]
set target  [expr {$decap_share * $whitespace * $density}]
insert_decap -target_cap $target -cells $cell_caps -net VDD
global_connect

# Later legalization moves only logic, so that the decaps' M1 stays where
# the router found it.
set decaps 0
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        incr decaps
    }
}
check_placement

lassign [decap_areas $block] row_area cell_area decap_area
set decap_file [open $report_dir/6_route_decap.rpt w]
puts $decap_file [format "%-28s %10.1f um2" "whitespace before decaps" $whitespace]
puts $decap_file [format "%-28s %10.1f fF" "target capacitance" $target]
puts $decap_file [format "%-28s %10d" "decap cells" $decaps]
puts $decap_file [format "%-28s %10.1f um2" "decap area" $decap_area]
puts $decap_file [format "%-28s %10.1f %%" "share of whitespace" [expr {100 * $decap_area / $whitespace}]]
close $decap_file
puts "decaps: $decaps cells, [format %.1f $decap_area] um2, [format %.1f [expr {100 * $decap_area / $whitespace}]]% of the whitespace"
