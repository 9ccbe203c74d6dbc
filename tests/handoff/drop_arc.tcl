# ============================================================================
# drop_arc.tcl    Liberty copy without one late output arc
# ============================================================================

if {$argc != 3} {
    puts stderr "usage: tclsh drop_arc.tcl LIBERTY PIN DAMAGED_LIBERTY"
    exit 2
}
lassign $argv liberty_file pin_name damaged_file

set channel [open $liberty_file]
set text [read $channel]
close $channel

proc fail {message} {
    puts stderr "drop_arc: $message"
    exit 1
}

# End of the group whose opening brace is at start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set index $start} {$index < $length} {incr index} {
        switch -exact -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    fail "unbalanced braces after offset $start"
}

set pin_start [string first "pin(\"$pin_name\") \{" $text]
if {$pin_start < 0} {
    fail "no pin $pin_name in $liberty_file"
}
set pin_open [string first "\{" $text $pin_start]
set pin_end [group_end $text $pin_open]

# The model keeps late delays in the timing groups without sdf_cond and
# early ones in those with it. The late group goes, so that setup at this
# port is timed on the early delays.
set dropped {}
set search $pin_open
while {[set timing [string first "timing() \{" $text $search]] >= 0 && $timing < $pin_end} {
    set open [string first "\{" $text $timing]
    set end [group_end $text $open]
    set group [string range $text $timing $end]
    if {[string match "*timing_type : rising_edge;*" $group] && ![string match "*sdf_cond*" $group]} {
        lappend dropped [list $timing $end]
    }
    set search [expr {$end + 1}]
}
if {[llength $dropped] != 1} {
    fail "[llength $dropped] late clock-to-output groups on $pin_name, expected one"
}

lassign [lindex $dropped 0] first last
set line_start [expr {[string last "\n" $text $first] + 1}]
set damaged [string replace $text $line_start [expr {$last + 1}] ""]

set channel [open $damaged_file w]
puts -nonewline $channel $damaged
close $channel
puts "drop_arc: removed the late clock-to-output group of $pin_name"
