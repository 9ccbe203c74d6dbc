# ============================================================================
# test_controls.tcl    buffer trees of scan_en and test_mode
# ============================================================================

# Each test control reaches its loads through a tree of its own, built by
# location: the loads are split in halves across their longer side until a
# group fits one buffer, which stands at the group's centre, and the buffers
# of a level are grouped the same way for the level above. The trees are
# then kept from repair, so that their slew stays at the target derived in
# the specification rather than at the limit.

set control_leaf_fanout   24
set control_trunk_fanout  12
set control_leaf_cell     BUFx4f_ASAP7_75t_L
set control_trunk_cell    BUFx8_ASAP7_75t_L
set control_slew_target   160

# Planned centre in database units and level of each tree buffer, by name
set control_centres       {}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_group {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_group [lrange $sorted $half end] $limit]
}

# Returns the instances of the tree, leaves first.
proc build_control_tree {port} {
    global control_leaf_fanout control_trunk_fanout control_leaf_cell control_trunk_cell control_centres
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "test controls: no net on port $port"
    }

    # The port buffer drives the tree, so its input net is skipped.
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [get_property [get_cells [[[lindex $loads 0] getInst] getName]] is_buffer]} {
        set root [[lindex $loads 0] getInst]
        set net [[$root findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }

    set tree {}
    set level 0
    set limit $control_leaf_fanout
    set cell $control_leaf_cell
    while {[llength $loads] > $limit} {
        set points [lmap iterm $loads {list $iterm {*}[pin_point $iterm]}]
        set inputs {}
        set index 0
        foreach group [split_group $points $limit] {
            set xs [lmap point $group {lindex $point 1}]
            set ys [lmap point $group {lindex $point 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $units}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $units}]
            set pins [lmap point $group {
                set iterm [lindex $point 0]
                string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
            }]
            # The tool appends a number to each name, so the instance is
            # found from the returned object, never from the name given.
            set name ${port}_tree${level}_
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name $name]
            set inst [$block findInst [get_full_name $buffer]]
            if {$inst eq "NULL"} {
                error "test controls: buffer [get_full_name $buffer] not found"
            }
            lappend tree $inst
            lappend inputs [$inst findITerm A]
            dict set control_centres [$inst getName] \
                [list [expr {round($x * $units)}] [expr {round($y * $units)}] $level]
            incr index
        }
        set loads $inputs
        set limit $control_trunk_fanout
        set cell $control_trunk_cell
        incr level
    }
    return $tree
}

# Returns the buffers of the tree's top level, which the port buffer drives.
proc control_tree_top {tree} {
    global control_centres
    if {![llength $tree]} {
        return {}
    }
    set top [tcl::mathfunc::max {*}[lmap inst $tree {lindex [dict get $control_centres [$inst getName]] 2}]]
    lmap inst $tree {expr {[lindex [dict get $control_centres [$inst getName]] 2] == $top ? $inst : [continue]}}
}

# Worst slew in ps on the nets of a control's tree, at the current estimate.
proc control_tree_slew {port tree} {
    set worst 0.0
    set nets {}
    foreach inst $tree {
        foreach pin {A Y} {
            lappend nets [get_full_name [get_nets -of_objects [get_pins [$inst getName]/$pin]]]
        }
    }
    foreach net [lsort -unique $nets] {
        foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
