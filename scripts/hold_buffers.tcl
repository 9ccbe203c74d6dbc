# ============================================================================
# hold_buffers.tcl    causes of the hold buffers of a layout
# ============================================================================

# HOLDBUF_STEP=time times one corner and mode of a routed database into
# HOLDBUF_OUT. HOLDBUF_STEP=table joins the four sessions in HOLDBUF_DIR.
set step $::env(HOLDBUF_STEP)
if {$step ni {time table}} {
    error "HOLDBUF_STEP must be time or table, not $step"
}

# Buffers of hold repair, and those that the ECO inserts by hand
set hold_pattern {^(hold|eco_hold)[0-9]*$}

# Paths kept for each buffer, worst first
set through_groups    20
set through_endpoints 5

proc ps {value} {
    format %.1f $value
}

proc put {args} {
    puts $::out $args
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return -
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

# ============================================================================
# Path records
# ============================================================================

proc instance_of {pin} {
    get_full_name [get_property $pin instance]
}

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [instance_of $pin]
    if {[dict exists $::macros $inst]} {
        return macro
    }
    if {[dict exists $::registers $inst]} {
        return register
    }
    return logic
}

proc hold_cell {pin} {
    expr {![get_property $pin is_port] && [regexp $::hold_pattern [instance_of $pin]]}
}

# Clock pin of the register or macro at one end of a path. A macro output
# is launched by the clock pin with an arc to it, a macro input is checked
# against the one with a check arc from it.
proc clocked_by {pin kind} {
    if {$kind eq "macro"} {
        foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
            foreach end [list [get_property $edge from_pin] [get_property $edge to_pin]] {
                if {[dict exists $::tree_of [get_full_name $end]]} {
                    return [get_full_name $end]
                }
            }
        }
    }
    set inst [instance_of $pin]
    if {$kind eq "register" && [dict exists $::clock_pin_of $inst]} {
        return [dict get $::clock_pin_of $inst]
    }
    return -
}

# Early and late clock arrival at a clock pin, or - for a port
proc arrivals {pin_name clock} {
    if {$pin_name eq "-"} {
        return -
    }
    set key $pin_name,$clock
    if {![info exists ::arrival_cache($key)]} {
        set ::arrival_cache($key) [lmap time [clock_arrival [get_pins $pin_name] $clock $::corner] {ps $time}]
    }
    return $::arrival_cache($key)
}

# Clock arrival midway between early and late, as the port budgets take it
proc latency {pin_name clock} {
    set times [arrivals $pin_name $clock]
    if {$times eq "-"} {
        return -
    }
    ps [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Slack, hold cell delay and ends of a path. Under a later macro clock a
# path moves by +D when a macro launches it, by -D when a macro captures
# it, and not at all for neither or both, which its shift of 1, -1 or 0
# records.
proc path_record {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_kind [pin_kind $start]
    set end_kind   [pin_kind $end]
    set hold 0.0
    set cells 0
    set input_arrival ""
    set macro_pin -
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$start_kind eq "macro" && $macro_pin eq "-" && ![get_property $pin is_port]
                && [get_property $pin direction] eq "output" && [instance_of $pin] eq [instance_of $start]} {
            set macro_pin [get_full_name $pin]
        }
        if {![hold_cell $pin]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set input_arrival [get_property $point arrival]
        } elseif {$input_arrival ne ""} {
            set hold [expr {$hold + [get_property $point arrival] - $input_arrival}]
            set input_arrival ""
            incr cells
        }
    }
    if {$end_kind eq "macro"} {
        set macro_pin [get_full_name $end]
    }
    set launch_pin  [clocked_by $start $start_kind]
    set capture_pin [clocked_by $end $end_kind]
    set slack [get_property $path slack]
    dict create slack [ps $slack] hold [ps $hold] margin [ps [expr {$slack - $hold}]] cells $cells \
        shift [expr {($start_kind eq "macro") - ($end_kind eq "macro")}] \
        start [get_full_name $start] start_kind $start_kind end [get_full_name $end] end_kind $end_kind \
        end_pin [lindex [split [get_full_name $end] /] end] macro_pin $macro_pin \
        launch_clock [get_full_name [get_property $path startpoint_clock]] \
        capture_clock [get_full_name [get_property $path endpoint_clock]] \
        launch_pin $launch_pin capture_pin $capture_pin \
        launch_tree [expr {[dict exists $::tree_of $launch_pin] ? [dict get $::tree_of $launch_pin] : "-"}] \
        capture_tree [expr {[dict exists $::tree_of $capture_pin] ? [dict get $::tree_of $capture_pin] : "-"}]
}

# Latencies of both ends. A port path also compares its register with the
# reference pin of the budget, and keeps the worst hold slack on the
# register's other side, which a move of the register to the mean spends.
proc add_latencies {record_name} {
    upvar $record_name record
    foreach side {launch capture} {
        dict set record ${side}_ps [latency [dict get $record ${side}_pin] [dict get $record ${side}_clock]]
    }
    if {[dict get $record start_kind] eq "port" && [dict get $record end_kind] eq "register"} {
        set side capture
        set budget [dict get $record launch_clock]
        set other -from
    } elseif {[dict get $record end_kind] eq "port" && [dict get $record start_kind] eq "register"} {
        set side launch
        set budget [dict get $record capture_clock]
        set other -to
    } else {
        return
    }
    set register [dict get $record ${side}_pin]
    if {$register eq "-" || ![dict exists $::references $budget]} {
        return
    }
    dict set record register $register
    dict set record register_ps [dict get $record ${side}_ps]
    dict set record register_times [arrivals $register [dict get $record ${side}_clock]]
    dict set record reference_ps [dict get $::references $budget reference_ps]
    dict set record reference_times [arrivals [dict get $::references $budget reference] $budget]
    if {![info exists ::other_side($register,$other)]} {
        if {$other eq "-from"} {
            set path [find_timing_paths -from [get_pins $register] -path_delay min -group_path_count 1]
        } else {
            set inputs [get_pins -of_objects [get_cells [instance_of [get_pins $register]]] -filter "direction == input"]
            set path [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
        }
        set ::other_side($register,$other) [expr {$path eq "" ? "-" : [ps [get_property $path slack]]}]
    }
    dict set record other_side_slack $::other_side($register,$other)
}

# The database escapes the brackets of a name, the timer does not.
proc sta_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::repeater($master)]} {
        set cell [lindex [get_lib_cells */$master] 0]
        set ::repeater($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::repeater($master)
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Real driver and real loads of a buffer, through buffers and inverters
proc real_ends {inst} {
    set driver -
    set net [input_net $inst]
    while {$driver eq "-"} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            set driver [expr {[llength [$net getBTerms]] ? "port" : "none"}]
            break
        }
        set from [$output getInst]
        set name [sta_name $from]
        if {[dict exists $::macros $name]} {
            set driver macro
        } elseif {[dict exists $::registers $name]} {
            set driver register
        } elseif {[is_repeater $from]} {
            set net [input_net $from]
        } else {
            set driver logic
        }
    }
    set loads {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[llength [$net getBTerms]]} {
            dict set loads port 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set name [sta_name $load]
            if {[dict exists $::macros $name]} {
                dict set loads macro 1
            } elseif {[dict exists $::registers $name]} {
                dict set loads register:[[$iterm getMTerm] getName] 1
            } elseif {[is_repeater $load]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                dict set loads logic 1
            }
        }
    }
    list $driver [lsort [dict keys $loads]]
}

# ============================================================================
# Table
# ============================================================================

# Session files hold one Tcl list a line, and an end line when complete.
set session_lines {session trees clock tree buffer hold_cells_not_buffers macro_pin group}

proc read_session {file} {
    if {![file exists $file]} {
        error "no session file $file"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines end] ne "end"} {
        error "$file ends before its end line"
    }
    set session {}
    foreach line [lrange $lines 0 end-1] {
        if {[catch {lindex $line 0} kind] || $kind ni $::session_lines} {
            error "$file: unreadable line: [string range $line 0 80]"
        }
        dict lappend session $kind [lrange $line 1 end]
    }
    if {![dict exists $session session]} {
        error "$file has no session line"
    }
    return $session
}

# Causes in order of priority, the first that the binding path matches
set class_order {
    macro_in       "macro inputs"
    macro_out      "macro outputs"
    port_in        "input ports"
    port_out       "output ports"
    chain_tree     "scan chain within a tree"
    chain_trees    "scan chain between trees"
    crossing       "crossing between trees"
    tree           "data within a tree"
    untimed        "on no timed path"
}

proc classify {record} {
    if {![llength $record]} {
        return untimed
    }
    set start [dict get $record start_kind]
    set end   [dict get $record end_kind]
    if {$end eq "macro"} {
        return macro_in
    }
    if {$start eq "macro"} {
        return macro_out
    }
    if {$start eq "port"} {
        return port_in
    }
    if {$end eq "port"} {
        return port_out
    }
    set same [expr {[dict get $record launch_tree] eq [dict get $record capture_tree]}]
    if {[dict get $record end_pin] eq "SI"} {
        return [expr {$same ? "chain_tree" : "chain_trees"}]
    }
    return [expr {$same ? "tree" : "crossing"}]
}

# The real driver and loads give the same cause as the binding path
proc structure_agrees {info} {
    set driver [dict get $info driver]
    set loads  [dict get $info loads]
    switch [dict get $info class] {
        macro_in  { return [expr {"macro" in $loads}] }
        macro_out { return [expr {$driver eq "macro"}] }
        port_in   { return [expr {$driver eq "port"}] }
        port_out  { return [expr {"port" in $loads}] }
        untimed   { return 0 }
        default   { return [expr {$driver eq "register" && [llength [lsearch -all $loads register:*]] > 0}] }
    }
}

proc line {args} {
    puts $::table [format {*}$args]
}

# Lines of the short table that make prints
proc brief {args} {
    puts $::brief [format {*}$args]
}

proc table_step {} {
    global class_order
    set dir $::env(HOLDBUF_DIR)
    set close_margin 5
    set offsets [expr {[info exists ::env(HOLDBUF_OFFSETS)] ? $::env(HOLDBUF_OFFSETS) : {10 20 30 40}}]
    set modes {func shift}
    foreach mode $modes {
        set ff($mode) [read_session $dir/ff_$mode.txt]
        set ss($mode) [read_session $dir/ss_$mode.txt]
        foreach kind {clock tree buffer macro_pin} {
            if {![dict exists $ff($mode) $kind]} {
                error "$dir/ff_$mode.txt has no $kind line"
            }
        }
        foreach kind {group buffer macro_pin} {
            if {![dict exists $ss($mode) $kind]} {
                error "$dir/ss_$mode.txt has no $kind line"
            }
        }
    }

    # The four sessions must time one database and name the same buffers.
    set databases {}
    foreach mode $modes {
        foreach corner {ff ss} {
            set fields [lindex [dict get [set ${corner}($mode)] session] 0]
            dict set databases [list [dict get $fields database] [dict get $fields spef]] 1
            if {[dict get $fields corner] ne $corner || [dict get $fields mode] ne $mode} {
                error "$dir/${corner}_$mode.txt holds the session of [dict get $fields corner] [dict get $fields mode]"
            }
        }
    }
    if {[dict size $databases] != 1} {
        error "the sessions time different databases: [dict keys $databases]"
    }
    set buffers {}
    set slow {}
    foreach mode $modes {
        foreach entry [dict get $ff($mode) buffer] {
            dict set buffers [lindex $entry 0] $mode [lrange $entry 1 end]
        }
        foreach entry [dict get $ss($mode) buffer] {
            dict set slow [lindex $entry 0] $mode [lrange $entry 1 end]
        }
    }
    dict for {name seen} $buffers {
        if {[dict size $seen] != [llength $modes] || ![dict exists $slow $name]
                || [dict size [dict get $slow $name]] != [llength $modes]} {
            error "buffer $name is missing from a session"
        }
    }
    if {[dict size $slow] != [dict size $buffers]} {
        error "the slow sessions name [dict size $slow] buffers, the fast ones [dict size $buffers]"
    }
    set total [dict size $buffers]

    # ------------------------------------------------------------------------
    # Causes
    # ------------------------------------------------------------------------

    # A buffer is bound by the path, of either mode, that leaves the least
    # margin over its hold cells, and is needed when that margin is below
    # zero.
    set cause {}
    dict for {name seen} $buffers {
        set best {}
        set best_mode -
        foreach mode $modes {
            set record [dict get $seen $mode binding]
            if {[llength $record] && (![llength $best] || [dict get $record margin] < [dict get $best margin])} {
                set best $record
                set best_mode $mode
            }
        }
        set class [classify $best]
        set domain -
        if {[llength $best]} {
            set domain [dict get $best [expr {$class in {port_out macro_out} ? "launch_tree" : "capture_tree"}]]
        }
        set in_mode {}
        set at_ss 0
        foreach mode $modes {
            set record [dict get $seen $mode binding]
            dict set in_mode $mode [expr {[llength $record] && [dict get $record margin] < 0}]
            set record [dict get $slow $name $mode binding]
            set at_ss [expr {$at_ss || ([llength $record] && [dict get $record margin] < 0)}]
        }
        dict set cause $name [dict create class $class mode $best_mode record $best domain $domain \
            needed [expr {[llength $best] && [dict get $best margin] < 0}] in_mode $in_mode at_ss $at_ss \
            close [expr {[llength $best] && [dict get $best margin] >= 0 && [dict get $best margin] < $close_margin}] \
            area [dict get $seen func area] master [dict get $seen func master] \
            driver [dict get $seen func driver] loads [dict get $seen func loads]]
    }

    set ::table [open $dir/table.txt w]
    set ::brief [open $dir/summary.txt w]
    set session [lindex [dict get $ff(func) session] 0]
    line "Hold buffers of %s, timed at FF in func and shift, each mode alone" [dict get $session database]
    line ""
    brief "Hold buffers of %s, hold at FF and setup at SS, func and shift each alone" \
        [dict get $session database]
    brief ""
    brief "%-28s %7s %7s %9s %7s %7s" cause buffers share "area um2" "needed" spare
    set masters {}
    dict for {name info} $cause {
        dict incr masters [dict get $info master]
    }
    set eco_cells [llength [lsearch -all [dict keys $cause] eco_hold*]]
    line "%-32s %6d   %s" "hold buffers" $total [join [lmap {master count} $masters {string cat $count " " $master}] ", "]
    line "%-32s %6d" "of them inserted by the ECO" $eco_cells
    line "%-32s %6s" "hold cells that are no buffers" [lindex [dict get $ff(func) hold_cells_not_buffers] 0 0]
    line ""

    set cell_delays {}
    dict for {name info} $cause {
        set record [dict get $info record]
        if {[llength $record] && [dict get $record cells] > 0} {
            lappend cell_delays [expr {[dict get $record hold] / [dict get $record cells]}]
        }
    }
    set cell_delay [median $cell_delays]

    # A needed chain, the hold cells of one binding path, could spare the
    # cells that the least slack through its buffers at FF covers.
    set chains {}
    dict for {name info} $cause {
        if {![dict get $info needed]} {
            continue
        }
        set record [dict get $info record]
        set key [list [dict get $record start] [dict get $record end]]
        set least 1e9
        foreach mode $modes {
            set value [dict get $buffers $name $mode least]
            if {$value ne "-"} {
                set least [expr {min($least, $value)}]
            }
        }
        if {[dict exists $chains $key]} {
            set least [expr {min($least, [dict get $chains $key least])}]
        }
        dict set chains $key [dict create class [dict get $info class] least $least cells [dict get $record cells]]
    }
    set spare {}
    dict for {key chain} $chains {
        dict with chain {
            dict incr spare $class [expr {min($cells, int(floor(max($least, 0.0) / $cell_delay)))}]
        }
    }

    set total_area [tcl::mathop::+ 0.0 {*}[lmap info [dict values $cause] {dict get $info area}]]
    line "The cause of each buffer is taken from its binding path, in the order of the rows."
    line "%-28s %7s %7s %9s %7s %6s %6s %6s %6s %6s %6s %6s" cause buffers share "area um2" needed func shift \
        "at SS" spare "<${close_margin}ps" "bound" agree
    line "%-28s %7s %7s %9s %7s %6s %6s %6s %6s %6s %6s %6s" "" "" "" "" "at FF" alone alone "" "" "" shift ""
    set sums {count 0 area 0.0 needed 0 func 0 shift 0 at_ss 0 spare 0 close 0 bound 0 agree 0}
    foreach {class label} $class_order {
        set row {count 0 area 0.0 needed 0 func 0 shift 0 at_ss 0 spare 0 close 0 bound 0 agree 0}
        if {[dict exists $spare $class]} {
            dict set row spare [dict get $spare $class]
        }
        dict for {name info} $cause {
            if {[dict get $info class] ne $class} {
                continue
            }
            dict incr row count
            dict set row area [expr {[dict get $row area] + [dict get $info area]}]
            dict incr row needed [dict get $info needed]
            foreach mode $modes {
                dict incr row $mode [dict get $info in_mode $mode]
            }
            dict incr row at_ss [dict get $info at_ss]
            dict incr row close [dict get $info close]
            dict incr row bound [expr {[dict get $info mode] eq "shift"}]
            dict incr row agree [structure_agrees $info]
        }
        line "%-28s %7d %6.1f%% %9.2f %7d %6d %6d %6d %6d %6d %6d %6d" $label [dict get $row count] \
            [expr {100.0 * [dict get $row count] / $total}] [dict get $row area] {*}[lrange [dict values $row] 2 end]
        brief "%-28s %7d %6.1f%% %9.2f %7d %7d" $label [dict get $row count] \
            [expr {100.0 * [dict get $row count] / $total}] [dict get $row area] [dict get $row needed] [dict get $row spare]
        dict for {key value} $row {
            dict set sums $key [expr {[dict get $sums $key] + $value}]
        }
    }
    line "%-28s %7d %6.1f%% %9.2f %7d %6d %6d %6d %6d %6d %6d %6d" total $total 100.0 [dict get $sums area] \
        {*}[lrange [dict values $sums] 2 end]
    brief "%-28s %7d %6.1f%% %9.2f %7d %7d" total $total 100.0 [dict get $sums area] [dict get $sums needed] \
        [dict get $sums spare]
    set either [llength [lmap info [dict values $cause] {
        expr {[dict get $info needed] || [dict get $info at_ss] ? 1 : [continue]}
    }]]
    brief ""
    brief "Needed: the binding path misses hold at FF without its hold cells (%d buffers at FF or" $either
    brief "SS). Spare: cells of %.1f ps that the needed chains could shed at FF." $cell_delay
    line ""
    line "Needed at FF: the binding path, the worse of the two modes, misses hold without its"
    line "hold cells. Func and shift alone: the same in one mode. At SS: needed at SS in either"
    line "mode. Spare: cells of the needed chains that their least slack at FF would cover, at"
    line "[ps $cell_delay] ps a cell. <${close_margin}ps: not needed at FF, by less than the repair margin of the"
    line "route stage."
    line "Bound shift: the binding path is one of shift mode. Agree: the real driver and loads,"
    line "through buffers and inverters, show the same cause."
    line ""

    set trees {core_clk qe_clk apb_clk -}
    line "Causes by the tree of the register or macro at the far end from a port, or at the"
    line "capture end."
    line "%-28s %9s %9s %9s %9s" cause {*}$trees
    foreach {class label} $class_order {
        set counts {}
        foreach tree $trees {
            dict set counts $tree 0
        }
        dict for {name info} $cause {
            if {[dict get $info class] eq $class} {
                dict incr counts [dict get $info domain]
            }
        }
        line "%-28s %9d %9d %9d %9d" $label {*}[dict values $counts]
    }
    line ""

    # Skew is the capture latency less the launch latency of the binding path.
    # Skew is the capture latency less the launch latency of the binding
    # path, midway between early and late.
    line "Register paths by launching and capturing tree, with their clock skew."
    line "%-28s %-17s %7s %7s %9s %9s %9s" cause trees buffers needed "skew med" "skew max" "0 skew"
    foreach class {chain_tree chain_trees crossing tree} {
        set rows {}
        dict for {name info} $cause {
            if {[dict get $info class] ne $class} {
                continue
            }
            set record [dict get $info record]
            set key "[dict get $record launch_tree]>[dict get $record capture_tree]"
            if {![dict exists $rows $key]} {
                dict set rows $key {count 0 needed 0 skews {} freed 0}
            }
            dict with rows $key {
                incr count
                incr needed [dict get $info needed]
                if {"-" ni [list [dict get $record launch_ps] [dict get $record capture_ps]]} {
                    set skew [expr {[dict get $record capture_ps] - [dict get $record launch_ps]}]
                    lappend skews $skew
                    if {[dict get $info needed] && [dict get $record margin] + $skew >= 0} {
                        incr freed
                    }
                }
            }
        }
        foreach key [lsort [dict keys $rows]] {
            set row [dict get $rows $key]
            set skews [dict get $row skews]
            line "%-28s %-17s %7d %7d %9s %9s %9d" [dict get $class_order $class] [string map {_clk ""} $key] \
                [dict get $row count] [dict get $row needed] \
                [expr {[llength $skews] ? [ps [median $skews]] : "-"}] \
                [expr {[llength $skews] ? [ps [tcl::mathfunc::max {*}$skews]] : "-"}] [dict get $row freed]
        }
    }
    line ""
    line "0 skew: needed buffers whose path would hold without them at zero skew."
    line ""

    # ------------------------------------------------------------------------
    # Later macro clocks
    # ------------------------------------------------------------------------

    # Least hold slack of each macro input pin over the two modes, at
    # each corner
    set in_pins {}
    foreach mode $modes {
        foreach corner {ff ss} {
            set entries [dict get [set ${corner}($mode)] macro_pin]
            foreach entry $entries {
                set pin [lindex $entry 0]
                set fields [lrange $entry 1 end]
                if {[dict get $fields side] ne "in" || [dict get $fields slack] eq "-"} {
                    continue
                }
                if {![dict exists $in_pins $pin $corner] || [dict get $fields slack] < [dict get $in_pins $pin $corner]} {
                    dict set in_pins $pin $corner [dict get $fields slack]
                }
            }
        }
    }
    # An offset scales from FF to SS as the schedule's own offsets do.
    set first [lindex [read_schedule $::env(SKEW_SCHEDULE)] 0]
    set ratio [expr {double([dict get $first offset_ss_ps]) / [dict get $first offset_ff_ps]}]
    foreach mode $modes {
        set setup($mode) {}
        foreach entry [dict get $ss($mode) group] {
            dict set setup($mode) [lindex $entry 0] [lrange $entry 1 end]
        }
    }

    set untimed_pins 0
    foreach entry [dict get $ff(func) macro_pin] {
        set fields [lrange $entry 1 end]
        if {[dict get $fields side] eq "in" && ![dict exists $in_pins [lindex $entry 0]]} {
            incr untimed_pins
        }
    }
    line "Macro clocks later by D at FF, and by %.2f D at SS. A hold cell gives %.1f ps at FF." $ratio $cell_delay
    line "%d macro inputs have a hold path, and %d have none in either mode." [dict size $in_pins] \
        $untimed_pins
    line "%-6s %7s %8s %8s %8s %9s %7s %9s %9s" "D (ps)" freed "out pins" "in FF" "in SS" "new cells" kept \
        "gains SS" "gives SS"
    brief ""
    brief "Macro clocks later by D at FF and %.2f D at SS: needed buffers freed, macro inputs below" $ratio
    brief "zero hold slack at FF and the cells they take, worst SS setup out of and into the macros."
    brief "%-6s %7s %10s %10s %10s %10s" "D (ps)" freed "in pins FF" "new cells" "gains SS" "gives SS"
    foreach offset [concat 0 $offsets] {
        set freed 0
        set kept 0
        set out_freed {}
        set out_kept {}
        dict for {name info} $cause {
            if {![dict get $info needed] && ![dict get $info at_ss]} {
                continue
            }
            set worst 1e9
            foreach mode $modes {
                dict for {shift margin} [dict get $buffers $name $mode margins] {
                    set worst [expr {min($worst, $margin + $shift * $offset)}]
                }
                dict for {shift margin} [dict get $slow $name $mode margins] {
                    set worst [expr {min($worst, $margin + $shift * $ratio * $offset)}]
                }
            }
            set macro [expr {[dict get $info class] in {macro_in macro_out}}]
            set pin [dict get $info record macro_pin]
            if {$worst >= 0} {
                incr freed
                if {[dict get $info class] eq "macro_out"} {
                    dict set out_freed $pin 1
                }
            } else {
                incr kept $macro
                if {[dict get $info class] eq "macro_out"} {
                    dict set out_kept $pin 1
                }
            }
        }
        set out_pins [llength [lmap pin [dict keys $out_freed] {expr {[dict exists $out_kept $pin] ? [continue] : 1}}]]
        set new_pins {ff 0 ss 0}
        set new_cells 0
        dict for {pin slacks} $in_pins {
            set need 0.0
            dict for {corner slack} $slacks {
                set moved [expr {$corner eq "ff" ? $offset : $ratio * $offset}]
                if {$slack - $moved < 0} {
                    dict incr new_pins $corner
                    if {$corner eq "ff"} {
                        set need [expr {$moved - max($slack, 0.0)}]
                    }
                }
            }
            incr new_cells [expr {int(ceil($need / $cell_delay))}]
        }
        set gains 1e9
        set gives 1e9
        dict for {group fields} $setup(func) {
            if {[dict get $fields gains] ne "-"} {
                set gains [expr {min($gains, [dict get $fields gains] - $ratio * $offset)}]
            }
            if {[dict get $fields gives] ne "-"} {
                set gives [expr {min($gives, [dict get $fields gives] + $ratio * $offset)}]
            }
        }
        line "%-6s %7d %8d %8d %8d %9d %7d %9s %9s" $offset $freed $out_pins [dict get $new_pins ff] \
            [dict get $new_pins ss] $new_cells $kept [ps $gains] [ps $gives]
        brief "%-6s %7d %10d %10d %10s %10s" $offset $freed [dict get $new_pins ff] $new_cells [ps $gains] [ps $gives]
    }
    line ""
    line "Freed: buffers needed at FF or SS whose paths then all hold without their hold cells"
    line "at both corners. Out pins: macro outputs left with no needed buffer. In FF and in SS:"
    line "macro inputs whose hold slack falls below zero at that corner, and new cells the hold"
    line "cells that FF would take. Kept: needed buffers of the macro causes that stay. Gains"
    line "and gives: worst setup at SS in func out of the macros and into them."
    line ""

    line "Setup slack at SS (ps) of the stage that gives the time and of the path that gains it."
    line "%-10s %9s %9s %9s %9s   %-24s %-24s" group "gives" "gains" "gives" "gains" "giving stage from" "gaining path to"
    line "%-10s %9s %9s %9s %9s" "" func func shift shift
    dict for {group fields} $setup(func) {
        set shift [dict get $setup(shift) $group]
        line "%-10s %9s %9s %9s %9s   %-24s %-24s" $group [dict get $fields gives] [dict get $fields gains] \
            [dict get $shift gives] [dict get $shift gains] \
            [expr {[dict exists $fields gives_from] ? [dict get $fields gives_from] : "-"}] \
            [expr {[dict exists $fields gains_to] ? [dict get $fields gains_to] : "-"}]
    }
    line ""

    # ------------------------------------------------------------------------
    # Port registers
    # ------------------------------------------------------------------------

    # Each mode is read on its own binding paths. A register at the
    # reference latency holds when the margin of its port path plus its
    # lateness (inputs) or earliness (outputs) is positive, and the move
    # takes the same amount from the register's other side. The input
    # delay starts at the early arrival of the reference pin and the
    # register is timed at its late one, or the other way round for an
    # output, with no common path between them. Their gap over the midway
    # arrivals is the derate gap.
    line "Port registers with needed hold buffers in each mode, latency at FF less that of the"
    line "reference pin of the budget, and the derate gap between the two."
    line "%-6s %-4s %9s %8s %7s %7s %7s %7s %7s %8s %8s %8s %8s" mode side registers buffers min median max gap rest \
        "none at" "none" "none" "other"
    line "%-6s %-4s %9s %8s %7s %7s %7s %7s %7s %8s %8s %8s %8s" "" "" "" "" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" mean \
        "w/o gap" both side
    foreach mode $modes {
        foreach {class side sign} {port_in in 1 port_out out -1} {
            set registers {}
            set count 0
            dict for {name seen} $buffers {
                set record [dict get $seen $mode binding]
                if {[classify $record] ne $class || [dict get $record margin] >= 0 || ![dict exists $record register]
                        || "-" in [list [dict get $record register_times] [dict get $record reference_times]]} {
                    continue
                }
                incr count
                set register [dict get $record register]
                lassign [dict get $record register_times] register_early register_late
                lassign [dict get $record reference_times] reference_early reference_late
                set late [expr {[dict get $record register_ps] - [dict get $record reference_ps]}]
                set gap [expr {($register_late - $register_early + $reference_late - $reference_early) / 2.0}]
                set margin [dict get $record margin]
                if {[dict exists $registers $register]} {
                    set margin [expr {min($margin, [dict get $registers $register margin])}]
                }
                dict set registers $register [dict create late $late gap $gap margin $margin \
                    other [dict get $record other_side_slack]]
            }
            set none {0 0 0}
            set other_miss 0
            dict for {register info} $registers {
                dict with info {
                    lset none 0 [expr {[lindex $none 0] + ($margin + $sign * $late >= 0)}]
                    lset none 1 [expr {[lindex $none 1] + ($margin + $gap >= 0)}]
                    lset none 2 [expr {[lindex $none 2] + ($margin + $sign * $late + $gap >= 0)}]
                    if {$other ne "-" && $other - $sign * $late < 0} {
                        incr other_miss
                    }
                }
            }
            set lates [lmap info [dict values $registers] {dict get $info late}]
            set gaps  [lmap info [dict values $registers] {dict get $info gap}]
            set rests [lmap info [dict values $registers] {expr {-[dict get $info margin] - [dict get $info gap]}}]
            set spread {- - - - -}
            if {[llength $lates]} {
                set spread [list [ps [tcl::mathfunc::min {*}$lates]] [ps [median $lates]] \
                    [ps [tcl::mathfunc::max {*}$lates]] [ps [median $gaps]] [ps [median $rests]]]
            }
            if {$side eq "in"} {
                dict set gap_median $mode [lindex $spread 3]
            }
            line "%-6s %-4s %9d %8d %7s %7s %7s %7s %7s %8d %8d %8d %8d" $mode $side [dict size $registers] $count \
                {*}$spread {*}$none $other_miss
        }
    }
    line ""
    # Hold cells on the port paths of each register, against the cells that
    # the worse mode would still need in each case
    set needs {}
    dict for {name seen} $buffers {
        foreach mode $modes {
            set record [dict get $seen $mode binding]
            set class [classify $record]
            if {$class ni {port_in port_out} || [dict get $record margin] >= 0 || ![dict exists $record register]
                    || "-" in [list [dict get $record register_times] [dict get $record reference_times]]} {
                continue
            }
            set sign [expr {$class eq "port_in" ? 1 : -1}]
            lassign [dict get $record register_times] register_early register_late
            lassign [dict get $record reference_times] reference_early reference_late
            set late [expr {[dict get $record register_ps] - [dict get $record reference_ps]}]
            set gap [expr {($register_late - $register_early + $reference_late - $reference_early) / 2.0}]
            set margin [dict get $record margin]
            set key [dict get $record register]
            set need [list [dict get $record cells] [expr {-$margin}] [expr {-$margin - $sign * $late}] \
                [expr {-$margin - $gap}] [expr {-$margin - $sign * $late - $gap}]]
            if {[dict exists $needs $key]} {
                set need [lmap now $need then [dict get $needs $key] {expr {max($now, $then)}}]
            }
            dict set needs $key $need
        }
    }
    set cells {0 0 0 0 0}
    dict for {key need} $needs {
        set counts [concat [lindex $need 0] [lmap value [lrange $need 1 end] {
            expr {int(ceil(max($value, 0.0) / $cell_delay))}
        }]]
        set cells [lmap total $cells count $counts {expr {$total + $count}}]
    }
    line "The %d port registers with needed hold buffers carry %d hold cells on their port paths." \
        [dict size $needs] [lindex $cells 0]
    line "The worse mode would need %d cells of %.1f ps as they stand, %d at the reference latency," \
        [lindex $cells 1] $cell_delay [lindex $cells 2]
    line "%d with no derate gap and %d with both." [lindex $cells 3] [lindex $cells 4]
    brief ""
    brief "Port registers: %d carry %d hold cells; the worse mode needs %d as they stand, %d at the" \
        [dict size $needs] [lindex $cells 0] [lindex $cells 1] [lindex $cells 2]
    brief "reference latency, %d with no derate gap (median %s ps in func, %s ps in shift)." [lindex $cells 3] \
        [dict get $gap_median func] [dict get $gap_median shift]
    line ""
    line "Min, median and max: midway latency of the register less that of the reference pin."
    line "Gap: median derate gap. Rest: median delay still needed with no derate gap, where the"
    line "register stands. None: registers whose port paths would hold with no hold cell,"
    line "at the reference latency, with no derate gap, or both. Other side: registers whose"
    line "worst hold on the other side would fall below zero at the reference latency."
    line ""

    line "Clock means at FF, the reference pins of the budgets and the trees under each clock."
    line "%-6s %-9s %9s %9s   %-9s %9s %9s %9s" mode clock mean reference tree registers mean spread
    foreach mode $modes {
        set trees_seen {}
        foreach entry [dict get $ff($mode) tree] {
            dict set trees_seen [lindex $entry 0] [lrange $entry 1 end]
        }
        foreach entry [dict get $ff($mode) clock] {
            set clock [lindex $entry 0]
            set fields [lrange $entry 1 end]
            foreach tree [expr {$mode eq "func" ? [list $clock] : [dict keys $trees_seen]}] {
                if {![dict exists $trees_seen $tree]} {
                    continue
                }
                set info [dict get $trees_seen $tree]
                line "%-6s %-9s %9s %9s   %-9s %9d %9s %9s" $mode $clock [dict get $fields mean_ps] \
                    [dict get $fields reference_ps] $tree [dict get $info registers] [dict get $info mean_ps] \
                    [ps [expr {[dict get $info max_ps] - [dict get $info min_ps]}]]
            }
        }
    }
    close $::table
    brief ""
    brief "The whole table is %s." $dir/table.txt
    close $::brief

    # One line a buffer for a closer look
    set detail [open $dir/buffers.txt w]
    puts $detail [join {buffer master class mode needed margin slack hold start end launch capture} "\t"]
    dict for {name info} $cause {
        set record [dict get $info record]
        set fields {- - - - - - -}
        if {[llength $record]} {
            set fields [lmap key {margin slack hold start end launch_tree capture_tree} {dict get $record $key}]
        }
        puts $detail [join [list $name [dict get $info master] [dict get $info class] [dict get $info mode] \
            [dict get $info needed] {*}$fields] "\t"]
    }
    close $detail
}

if {$step eq "table"} {
    source [file join [file dirname [info script]] .. flow cts_common.tcl]
    table_step
    exit
}

# ============================================================================
# Design
# ============================================================================

# The settings ask for 8 threads, and the session keeps the count of its
# command line.
set threads [thread_count]
set script_dir [file dirname [info script]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir .. flow cts_common.tcl]
source [file join $script_dir .. flow route_common.tcl]
set_thread_count $threads

set corner $::env(HOLDBUF_CORNER)
set mode   $::env(HOLDBUF_MODE)
if {$corner ni {ss ff}} {
    error "HOLDBUF_CORNER must be ss or ff, not $corner"
}
if {$mode ni {func shift}} {
    error "HOLDBUF_MODE must be func or shift, not $mode"
}

# One corner and the constraints of one sign-off mode
set database [expr {[info exists ::env(HOLDBUF_DB)] ? $::env(HOLDBUF_DB) : "$build_dir/final.odb"}]
set spef     [expr {[info exists ::env(HOLDBUF_SPEF)] ? $::env(HOLDBUF_SPEF) : "[file rootname $database].spef"}]
set ::env(SDC) [file normalize [file join $script_dir .. constraints mpd_$mode.sdc]]
read_routed_design [list $corner] $database
read_spef $spef
set block [ord::get_db_block]

set out [open $::env(HOLDBUF_OUT) w]
put session corner $corner mode $mode database $database spef $spef sdc $::env(SDC)

# ============================================================================
# Macros, registers and trees
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [sta_name $inst] 1
    }
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# Every clock pin behind a test clock mux belongs to that mux's tree, in
# either mode. The trees hold buffers and inverters only.
set tree_of {}
set clock_pin_of {}
foreach clock {core_clk qe_clk apb_clk} {
    set mux ""
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[string match "u_${clock}_mux*" [[$iterm getInst] getName]]} {
            set mux [$iterm getInst]
        }
    }
    if {$mux eq ""} {
        error "no test clock mux on $clock"
    }
    set nets [lmap iterm [$mux getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [sta_name $inst]
            if {[dict exists $registers $name] || [dict exists $macros $name]} {
                set pin "$name/[[$iterm getMTerm] getName]"
                dict set tree_of $pin $clock
                if {[dict exists $registers $name] && ![dict exists $macros $name]} {
                    dict set clock_pin_of $name $pin
                }
                continue
            }
            # A clock gate passes the tree on from its clock input.
            set gate_clock [expr {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] &&
                                  [[$inst getMaster] findMTerm GCLK] ne "NULL"}]
            if {![is_repeater $inst] && !$gate_clock} {
                error "the tree of $clock reaches $name, no buffer, inverter or clock gate"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set clock_pins [all_registers -clock_pins]
set unlabelled [llength [lmap pin $clock_pins {expr {[dict exists $tree_of [get_full_name $pin]] ? [continue] : 1}}]]
put trees clock_pins [llength $clock_pins] in_trees [dict size $tree_of] outside $unlabelled
if {$unlabelled} {
    error "$unlabelled register clock pins lie in no tree"
}

# ============================================================================
# Macro groups
# ============================================================================

# Macro pins that a group's clock pins time: inputs with checks against
# them, and outputs that they launch
set group_pins {}
set macro_pin_seen {}
foreach row [read_schedule $::env(SKEW_SCHEDULE)] {
    set group [dict get $row group]
    set macro_clocks {}
    set inputs {}
    set outputs {}
    foreach iterm [schedule_sinks [dict get $row sinks]] {
        set clock_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend macro_clocks $clock_pin
        foreach edge [get_timing_edges -from $clock_pin] {
            set pin [get_property $edge to_pin]
            if {[dict exists $macro_pin_seen [get_full_name $pin]]} {
                continue
            }
            dict set macro_pin_seen [get_full_name $pin] 1
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
    }
    if {![llength $inputs]} {
        error "$group: no input pin timed by [dict get $row sinks]"
    }
    dict set group_pins $group [list $macro_clocks $inputs $outputs]
}

# ============================================================================
# Slow corner
# ============================================================================

# Setup into a group's macros is the stage that gives the time, and setup
# out of them is the path that gains it.
if {$corner eq "ss"} {
    dict for {group pins} $group_pins {
        lassign $pins macro_clocks inputs outputs
        set gives [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set gains {}
        if {[llength $outputs]} {
            set gains [find_timing_paths -from $macro_clocks -path_delay max -group_path_count 1 -endpoint_path_count 1]
        }
        set fields [list group $group]
        foreach {key path} [list gives $gives gains $gains] {
            if {$path eq ""} {
                lappend fields $key -
                continue
            }
            lappend fields $key [ps [get_property $path slack]] \
                ${key}_from [get_full_name [get_property $path startpoint]] \
                ${key}_to [get_full_name [get_property $path endpoint]]
        }
        put {*}$fields
    }
}

# ============================================================================
# Clocks at the fast corner
# ============================================================================

# Mean, reference pin and its latency of each clock of the mode, and the
# mean and spread of each tree's registers under those clocks
if {$corner eq "ff"} {
    set references {}
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set reference [get_full_name [lindex [at_mean_arrival $name] end]]
        dict set references $name reference $reference
        dict set references $name reference_ps [latency $reference $name]
        put clock $name mean_ps [ps [mean_clock_arrival $name]] reference $reference \
            reference_ps [dict get $references $name reference_ps]
    }

    set tree_latencies {}
    dict for {pin tree} $tree_of {
        set inst [lindex [split $pin /] 0]
        if {[dict exists $macros $inst]} {
            continue
        }
        set value [latency $pin [expr {$mode eq "func" ? $tree : "scan_clk"}]]
        if {$value eq "-"} {
            error "no clock arrival at $pin"
        }
        dict lappend tree_latencies $tree $value
    }
    dict for {tree values} $tree_latencies {
        put tree $tree registers [llength $values] mean_ps [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
            min_ps [tcl::mathfunc::min {*}$values] max_ps [tcl::mathfunc::max {*}$values]
    }
}

# ============================================================================
# Hold buffers
# ============================================================================

# The path that leaves the least margin over its hold cells binds the
# buffer, and each shift keeps its own least margin for the offset sweep.
# The slow corner only tells whether the buffer is needed there too.
set others 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $hold_pattern $name]} {
        continue
    }
    if {![get_property [get_cells $name] is_buffer]} {
        incr others
        continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
    lassign [real_ends $inst] driver loads

    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min \
        -group_path_count $through_groups -endpoint_path_count $through_endpoints]
    set binding {}
    set margins {}
    set least -
    foreach path $paths {
        set record [path_record $path]
        set margin [dict get $record margin]
        if {$least eq "-" || [dict get $record slack] < $least} {
            set least [dict get $record slack]
        }
        if {![llength $binding] || $margin < [dict get $binding margin]} {
            set binding $record
        }
        set shift [dict get $record shift]
        if {![dict exists $margins $shift] || $margin < [dict get $margins $shift]} {
            dict set margins $shift $margin
        }
    }
    if {[llength $binding] && $corner eq "ff"} {
        add_latencies binding
    }
    put buffer $name master [$master getName] area [format %.4f $area] driver $driver loads $loads \
        paths [llength $paths] least $least margins $margins binding $binding
}
put hold_cells_not_buffers $others

# ============================================================================
# Macro pins
# ============================================================================

# Worst hold path to each macro input and from each macro output
dict for {group pins} $group_pins {
    lassign $pins macro_clocks inputs outputs
    set seen {}
    foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count [expr {2 * [llength $inputs]}] \
            -endpoint_path_count 1] {
        set record [path_record $path]
        set pin [dict get $record end]
        if {![dict exists $seen $pin]} {
            dict set seen $pin 1
            put macro_pin $pin group $group side in {*}[dict filter $record key slack hold cells]
        }
    }
    foreach pin $inputs {
        if {![dict exists $seen [get_full_name $pin]]} {
            put macro_pin [get_full_name $pin] group $group side in slack - hold 0.0 cells 0
        }
    }
    foreach pin $outputs {
        set path [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {$path eq ""} {
            put macro_pin [get_full_name $pin] group $group side out slack - hold 0.0 cells 0
        } else {
            put macro_pin [get_full_name $pin] group $group side out {*}[dict filter [path_record $path] key slack hold cells]
        }
    }
}

put end
close $out
puts "hold_buffers: [file tail $::env(HOLDBUF_OUT)] written"
