# ============================================================================
# clock_schedule.tcl    as-built offsets into the skew schedule
# ============================================================================

# tclsh scripts/clock_schedule.tcl SCHEDULE SS_OFFSETS FF_OFFSETS

proc read_offsets {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set column [lindex [split [lindex $lines 0] ,] 1]
    if {![regexp {^as_built_(ss|ff)_ps$} $column]} {
        error "$file: no as-built column in its header"
    }
    set offsets {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            error "$file: cannot read the line: $line"
        }
        dict set offsets [lindex $fields 0] [lindex $fields 1]
    }
    list $column $offsets
}

lassign $argv schedule_file slow_file fast_file
set built {}
foreach file [list $slow_file $fast_file] {
    lassign [read_offsets $file] column offsets
    dict set built $column $offsets
}

set channel [open $schedule_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set header {}
set written {}
foreach line $lines {
    if {[string index $line 0] eq "#"} {
        lappend written $line
        continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        lappend written $line
        continue
    }
    set group [lindex $fields [lsearch -exact $header group]]
    foreach column [dict keys $built] {
        set index [lsearch -exact $header $column]
        if {$index < 0} {
            error "$schedule_file: no column $column"
        }
        if {![dict exists $built $column $group]} {
            error "no as-built $column for group $group"
        }
        lset fields $index [dict get $built $column $group]
    }
    lappend written [join $fields ,]
}

set channel [open $schedule_file w]
puts $channel [join $written \n]
close $channel
