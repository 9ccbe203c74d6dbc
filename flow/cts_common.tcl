# ============================================================================
# cts_common.tcl    corner libraries, skew schedule and clock arrivals
# ============================================================================

# The layout repairs read constraints of their own, which time the
# functional clocks and scan_clk together.
set flow_sdc [file normalize [file join [file dirname [info script]] .. constraints mpd_flow.sdc]]

# ============================================================================
# Corner libraries
# ============================================================================

# The settings list the slow corner. Other corners take the same cells from
# their own files, and the macros keep their single typical view.
proc corner_liberty_files {corner} {
    global liberty_files
    set tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
    set files {}
    foreach file $liberty_files {
        set named [string map [list _SS_ $tag] $file]
        if {![file exists $named]} {
            error "no $corner Liberty beside $file"
        }
        lappend files $named
    }
    return $files
}

proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# Clock wires are estimated on M5, where the tree is routed, and signal
# wires keep the platform's values.
proc set_clock_wires {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Skew schedule
# ============================================================================

# One dict a group, keyed by the column names. Lines starting with # are
# notes, and a row with the wrong number of fields is an error.
proc read_schedule {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set header {}
    set rows {}
    foreach line $lines {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line ,]
        if {$header eq ""} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            error "$file: [llength $fields] fields where the header has [llength $header]: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key [string trim $value]
        }
        foreach key {offset_ss_ps offset_ff_ps} {
            if {![string is double -strict [dict get $row $key]]} {
                error "$file: $key of [dict get $row group] is not a number"
            }
        }
        lappend rows $row
    }
    if {![llength $rows]} {
        error "$file: no groups"
    }
    return $rows
}

# The macro pins of a sinks query MASTER/PIN, as odb ITerms.
proc schedule_sinks {query} {
    lassign [split $query /] master_name pin_name
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "schedule: $master_name has no pin $pin_name"
        }
        lappend found $iterm
    }
    if {![llength $found]} {
        error "schedule: no macro matches $query"
    }
    return $found
}

proc group_id {group} {
    string tolower [string map {" " _} $group]
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Early and late arrival (ps) of the clock's rising edge at a pin.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    list $early $late
}

# The design's arrival is midway between early and late, so that the 5%
# derates do not count as skew.
proc clock_mid_arrival {pin clock scene} {
    lassign [clock_arrival $pin $clock $scene] early late
    expr {($early + $late) / 2.0}
}

# Clock pins of the rising-edge registers of a clock, macros left out.
proc clock_registers {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "$clock reaches no register"
    }
    return $pins
}

# Mean midway arrival at the clock's registers.
proc register_mean_arrival {clock scene} {
    set total 0.0
    set pins [clock_registers $clock]
    foreach pin $pins {
        set total [expr {$total + [clock_mid_arrival $pin $clock $scene]}]
    }
    expr {$total / [llength $pins]}
}
