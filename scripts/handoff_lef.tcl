# ============================================================================
# handoff_lef.tcl    abstract of mpd against the routed database
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
keep_threads

read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The abstract joins the database's technology as a library of its own.
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster mpd]
if {$master eq "NULL"} {
    puts "FAIL lef: $::env(HANDOFF_LEF) holds no macro mpd"
    exit 1
}

set failures 0
proc check {ok message} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
    if {!$ok} {
        incr failures
    }
}

proc box_text {layer box} {
    format "%s %d %d %d %d" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Shapes of a pin as sorted "LAYER x0 y0 x1 y1" texts, in database units
proc bterm_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text [[$box getTechLayer] getName] $box]
        }
    }
    lsort $shapes
}

proc mterm_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_text [[$box getTechLayer] getName] $box]
        }
    }
    lsort $shapes
}

# ============================================================================
# Outline
# ============================================================================

set die [$block getDieArea]
check [expr {[$master getType] eq "BLOCK"}] "lef: mpd is of class [$master getType]"
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [format "lef: outline %.3f x %.3f um, die %.3f x %.3f um" \
        [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
        [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]

# ============================================================================
# Pins
# ============================================================================

# Every port keeps its shapes, layers and direction, and every signal pin
# touches the outline, whose side is its edge.
proc edge_of {shape width height} {
    lassign $shape layer x0 y0 x1 y1
    set edges {}
    if {$x0 == 0}       { lappend edges west }
    if {$x1 == $width}  { lappend edges east }
    if {$y0 == 0}       { lappend edges south }
    if {$y1 == $height} { lappend edges north }
    return $edges
}

set differing {}
set off_edge {}
set by_edge {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend differing "$name missing"
        continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend differing "$name is [$mterm getSigType] [$mterm getIoType]"
        continue
    }
    if {[mterm_shapes $mterm] ne [bterm_shapes $bterm]} {
        lappend differing "$name has other shapes"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edges {}
    set layers {}
    foreach shape [bterm_shapes $bterm] {
        lappend layers [lindex $shape 0]
        lappend edges {*}[edge_of $shape [$die dx] [$die dy]]
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1} {
        lappend off_edge $name
        continue
    }
    dict incr by_edge "[lindex $edges 0] [join [lsort -unique $layers] +]"
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
if {$extra > 0} {
    lappend differing "$extra pins that the database lacks"
}
check [expr {![llength $differing]}] \
    "lef: [llength [$block getBTerms]] ports with their shapes, layers and directions[expr {[llength $differing] ? ": [join [lrange $differing 0 4] {, }]" : ""}]"
check [expr {![llength $off_edge]}] \
    "lef: every signal pin on one edge of the outline[expr {[llength $off_edge] ? ": [join [lrange $off_edge 0 4] {, }]" : ""}]"
dict for {edge count} $by_edge {
    puts [format "INFO lef: %-12s %4d pins" $edge $count]
}

# ============================================================================
# Supplies and obstructions
# ============================================================================

foreach {supply type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    set shapes [expr {$mterm eq "NULL" ? {} : [mterm_shapes $mterm]}]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    check [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && $layers eq "M9"}] \
        "lef: $supply is a [expr {$mterm eq "NULL" ? "missing" : [$mterm getSigType]}] pin with [llength $shapes] shapes on $layers"
}

# Every routing layer up to the supply pins' is obstructed, since the block
# holds wires or straps on each of them.
set top_level 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach shape [bterm_shapes $bterm] {
            set top_level [expr {max($top_level, [[[ord::get_db_tech] findLayer [lindex $shape 0]] getRoutingLevel])}]
        }
    }
}
set obstructed {}
foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
}
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level
            && ![dict exists $obstructed [$layer getName]]} {
        lappend open [$layer getName]
    }
}
check [expr {$top_level > 0 && ![llength $open]}] \
    "lef: obstructions on [join [lsort [dict keys $obstructed]] { }][expr {[llength $open] ? "; none on [join $open { }]" : ""}]"

if {$failures} {
    puts "handoff_lef: $failures checks failed"
    exit 1
}
puts "handoff_lef: all checks passed"
