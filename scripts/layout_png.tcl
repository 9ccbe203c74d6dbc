# ============================================================================
# layout_png.tcl    layout, density and congestion pictures
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

set layout_png $::env(LAYOUT_PNG)
set stem       [file rootname $layout_png]
set die        [[ord::get_db_block] getDieArea]
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set area       [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# The viewer skips cells that come out under one pixel high, so the width
# gives a row of 0.27 um at least a pixel.
set picture_width [expr {int(ceil([lindex $area 2] / 0.25))}]

# The first image after the design loads can fail while the offscreen window
# settles, so each image is tried a few times.
proc save_picture {path} {
    global area picture_width
    file delete $path
    for {set attempt 0} {$attempt < 10} {incr attempt} {
        gui::fit
        catch {save_image -area $area -width $picture_width $path}
        if {[file exists $path]} {
            return
        }
        after 300
    }
    error "picture: $path was not written"
}

# ============================================================================
# Layout
# ============================================================================

# The M8 and M9 straps would cover the cells, so the picture stops at M7.
foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
    gui::set_display_controls $control visible false
}

# Cells whose names match LAYOUT_HIGHLIGHT, such as the spare islands, are
# drawn in the first highlight colour.
if {[info exists ::env(LAYOUT_HIGHLIGHT)] && $::env(LAYOUT_HIGHLIGHT) ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::env(LAYOUT_HIGHLIGHT) [$inst getName]]} {
            gui::highlight_inst [$inst getName] 0
        }
    }
}
save_picture $layout_png

# A picture of the cells alone with the masters that match LAYOUT_MASTERS,
# such as the decaps, in the second highlight colour
if {[info exists ::env(LAYOUT_MASTERS)] && $::env(LAYOUT_MASTERS) ne ""} {
    gui::clear_highlights -1
    foreach control {Layers/* Nets/*} {
        gui::set_display_controls $control visible false
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::env(LAYOUT_MASTERS) [[$inst getMaster] getName]]} {
            gui::highlight_inst [$inst getName] 1
        }
    }
    save_picture ${stem}_masters.png
    foreach control {Layers/* Nets/*} {
        gui::set_display_controls $control visible true
    }
    foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
        gui::set_display_controls $control visible false
    }
}

# ============================================================================
# Congestion
# ============================================================================

# The global routing estimate marks its overfull gcells in the format of the
# router's violation report, which loads as markers.
if {[info exists ::env(LAYOUT_CONGESTION)] && [file exists $::env(LAYOUT_CONGESTION)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(LAYOUT_CONGESTION)]
    gui::select_marker_category $markers
    save_picture ${stem}_congestion.png
    gui::clear_selections
}

# ============================================================================
# Placement density
# ============================================================================

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_picture ${stem}_density.png
gui::dump_heatmap Placement ${stem}_density.csv

exit
