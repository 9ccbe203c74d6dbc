# ============================================================================
# damage_view.tcl    abstract or scan description copy with one fault
# ============================================================================

if {$argc != 3 || [lindex $argv 0] ni {lef scan}} {
    puts stderr "usage: tclsh damage_view.tcl lef|scan VIEW DAMAGED_VIEW"
    exit 2
}
lassign $argv kind view_file damaged_file

set channel [open $view_file]
set lines [split [read $channel] \n]
close $channel

proc fail {message} {
    puts stderr "damage_view: $message"
    exit 1
}

# lef: the first shape of pin apb_clk moves east by two M5 pitches.
# scan: the length of the first chain in the table is one flop short.
set done 0
set in_pin 0
set changed {}
foreach line $lines {
    if {!$done && $kind eq "lef"} {
        if {[regexp {^\s*PIN apb_clk\s*$} $line]} {
            set in_pin 1
        } elseif {$in_pin && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*)$} $line -> head x0 middle x1 tail]} {
            set line [format "%s%.3f%s%.3f%s" $head [expr {$x0 + 0.096}] $middle [expr {$x1 + 0.096}] $tail]
            set done 1
            puts "damage_view: moved the first shape of apb_clk by 0.096 um"
        }
    }
    if {!$done && $kind eq "scan" && [regexp {^(\s+\d+\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+\w+\s+)(\d+)(.*)$} $line -> head length tail]} {
        set line "$head[expr {$length - 1}]$tail"
        set done 1
        puts "damage_view: cut the first chain's length from $length to [expr {$length - 1}]"
    }
    lappend changed $line
}
if {!$done} {
    fail "nothing to damage in $view_file"
}

set channel [open $damaged_file w]
puts -nonewline $channel [join $changed \n]
close $channel
