# ============================================================================
# floorplan.tcl    die, macros, pins, rows and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# ============================================================================
# Core size from the netlist
# ============================================================================

# Area after the scan swap, since every plain flop grows into its scan twin
# before placement, and the utilization target holds from the start.
set twin_growth {}
foreach {plain twin output} $scan_twins {
    dict set twin_growth $plain [list $twin $output]
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    if {[regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix] &&
            [dict exists $twin_growth $base]} {
        lassign [dict get $twin_growth $base] twin output
        set twin_master [$db findMaster ${twin}_$suffix]
        set growth [expr {[master_area $twin_master] - [master_area $master]}]
        if {$output eq "Q"} {
            set growth [expr {$growth + [master_area [$db findMaster INVx1_$suffix]]}]
        }
        set scan_area [expr {$scan_area + $growth}]
    }
}

# The outline was frozen with the RTL: the frozen netlist at the target
# utilization on the target aspect ratio. Later netlists keep it, and a
# netlist that would start above the ceiling stops the flow.
set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_height $frozen_core_height
set core_width  $frozen_core_width
foreach {length step} [list $core_width $core_step_x $core_height $core_step_y] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        error "floorplan: the frozen core side of $length um is off the $step um step"
    }
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set start_utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
if {$start_utilization > $utilization_ceiling} {
    error [format "floorplan: the netlist starts at %.2f%% of the frozen core, above %.0f%%" \
        [expr {100 * $start_utilization}] [expr {100 * $utilization_ceiling}]]
}

puts "Floorplan sizing"
puts [format "  standard cells      %8d cells %10.1f um2" $cell_count $cell_area]
puts [format "  scan swap growth    %21.1f um2" $scan_area]
puts [format "  macros              %21.1f um2" $macro_area]
puts [format "  core needed at %.0f%%  %21.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  core                %8.3f x %8.3f um  aspect %.3f" $core_width $core_height \
    [expr {$core_width / $core_height}]]
puts [format "  die                 %8.3f x %8.3f um" $die_width $die_height]
puts [format "  start utilization   %8.2f %%" [expr {100 * $start_utilization}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macro placement
# ============================================================================

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [um [$master getWidth]] [um [$master getHeight]]
}

lassign [master_size fakeram_256x128]    pt_width pt_height
lassign [master_size fakeram_256x64]     it_width it_height
lassign [master_size fakeregfile_64x64]  ra_width ra_height
lassign [master_size fakeregfile_128x64] sb_width sb_height

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Column x positions from the core origin. Lookup columns stand east of the
# ingress band, RA and SB columns count back from the east edge, and each pin
# edge faces a channel. Backs of columns stand a small gap apart: the macro
# widths are not whole sites, so touching backs fall off the site grid, and
# backs snapped to within a site of each other left metal spacing markers.
set x_pt0 [snap_up $ingress_width $site_width]
set x_pt1 [snap_up [expr {$x_pt0 + $pt_width + $channel_width}] $site_width]
set x_it  [snap_up [expr {$x_pt1 + $pt_width + $back_gap}] $site_width]
set x_sb3 [snap_down [expr {$core_width - $sb_width}] $site_width]
set x_sb2 [snap_down [expr {$x_sb3 - $channel_width - $sb_width}] $site_width]
set x_sb1 [snap_down [expr {$x_sb2 - $back_gap - $sb_width}] $site_width]
set x_sb0 [snap_down [expr {$x_sb1 - $channel_width - $sb_width}] $site_width]
set x_ra1 [snap_down [expr {$x_sb0 - $back_gap - $ra_width}] $site_width]
set x_ra0 [snap_down [expr {$x_ra1 - $channel_width - $ra_width}] $site_width]

set centre_width [expr {$x_ra0 - ($x_it + $it_width)}]
if {$centre_width < $channel_width} {
    error "floorplan: the centre between lookup and RA columns is [format %.1f $centre_width] um"
}

# The RA and SB columns stand flush with the north edge and the lookup
# columns lower, by the gap set for them. R0 faces its pins west, MY east.
#   master               members          x        orientation  below the north edge
set macro_columns [list \
    fakeram_256x128      {0}              $x_pt0   MY           $lookup_north_gap \
    fakeram_256x128      {1}              $x_pt1   R0           $lookup_north_gap \
    fakeram_256x64       {0 1}            $x_it    MY           $lookup_north_gap \
    fakeregfile_64x64    {0 1 2 3}        $x_ra0   MY           0.0 \
    fakeregfile_64x64    {4 5 6 7}        $x_ra1   R0           0.0 \
    fakeregfile_128x64   {0 1}            $x_sb0   MY           0.0 \
    fakeregfile_128x64   {2 3}            $x_sb1   R0           0.0 \
    fakeregfile_128x64   {4 5}            $x_sb2   MY           0.0 \
    fakeregfile_128x64   {6 7}            $x_sb3   R0           0.0 \
]

set placed {}
foreach {master members x orientation north_gap} $macro_columns {
    set names [macros_of $master]
    lassign [master_size $master] width height
    set x_abs [expr {$core_margin + $x}]
    set column_height [expr {[llength $members] * [snap_up $height $macro_step_y]}]
    set y_abs [expr {$core_margin + [snap_down [expr {$core_height - $column_height - $north_gap}] $macro_step_y]}]
    foreach member $members {
        set name [lindex $names $member]
        if {$name eq ""} {
            error "floorplan: no instance $member of $master"
        }
        place_macro -macro_name $name -location [list $x_abs $y_abs] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        lappend placed $name
        set y_abs [expr {$y_abs + [snap_up $height $macro_step_y]}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "floorplan: macro [$inst getName] has no place in the plan"
    }
}

puts "Macro columns"
puts [format "  ingress band %6.2f um, channels %5.2f um, centre %6.2f um" \
    $ingress_width $channel_width $centre_width]
foreach name $placed {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts [format "  %-40s %-20s %-3s %8.3f %8.3f" $name [[$inst getMaster] getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# ============================================================================
# Pins
# ============================================================================

# edge     ports
set pin_edges {
    left   {tlp_* core_clk core_rst_n}
    right  {sq_* qe_clk qe_rst_n}
    bottom {apb_* scan_* test_mode}
}

set assigned {}
foreach {edge patterns} $pin_edges {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend ports [get_full_name $port]
        }
    }
    set ports [lsort -unique $ports]
    set_io_pin_constraint -pin_names $ports -region $edge:*
    lappend assigned {*}$ports
}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $assigned} {
        error "floorplan: port [get_full_name $port] has no edge"
    }
}

# The east edge beside the SB columns is closed to pins, which would
# otherwise land against the macro blockage on M4.
set sb_bottom [expr {$core_margin + [snap_down [expr {$core_height - 2 * [snap_up $sb_height $macro_step_y]}] $macro_step_y]}]

# A layout that takes the place of another on the chip copies its pins
# shape by shape from a pin table, since the pin placer would follow the
# new netlist.
if {$pin_table eq ""} {
    place_pins \
        -hor_layers $pin_layers_hor \
        -ver_layers $pin_layers_ver \
        -corner_avoidance $core_margin \
        -min_distance 2 -min_distance_in_tracks \
        -exclude top:* \
        -exclude right:[format %.3f $sb_bottom]-[format %.3f $die_height]
} else {
    set tech [[ord::get_db] getTech]
    set channel [open $pin_table]
    set copied 0
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} {
            continue
        }
        lassign [split $line ,] name layer_name x_min y_min x_max y_max
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "floorplan: pin table line without a port or layer here: $line"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus PLACED
        incr copied
    }
    close $channel
    set signal_ports [llength [get_ports *]]
    if {$copied != $signal_ports} {
        error "floorplan: $copied pins copied from $pin_table for $signal_ports ports"
    }
    puts "floorplan: $copied pins copied from $pin_table"
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y \
    -row_min_width  $row_min_width

# Every row piece must hold a tap, or its cells fail the well-tap rule.
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach span [dict get $tapped [$box yMin]] {
            lassign $span x0 x1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        error "floorplan: row [$row getName] has no tap"
    }
}

# ============================================================================
# Checkpoint
# ============================================================================

report_design_area
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
