# ============================================================================
# break_chain.tcl    netlist copy with one scan chain broken
# ============================================================================

if {$argc != 2} {
    puts stderr "usage: tclsh break_chain.tcl NETLIST BROKEN_NETLIST"
    exit 2
}
lassign $argv netlist_file broken_file

set handle [open $netlist_file]
set text [read $handle]
close $handle

set flop_pattern {SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\([^;]*\);}

set flops {}
set driver_of {}
foreach {whole name} [regexp -all -indices -inline $flop_pattern $text] {
    set statement [string range $text {*}$whole]
    if {![regexp {\.SI\(([^()]*)\)} $statement -> si] || ![regexp {\.QN\(([^()]*)\)} $statement -> qn]} {
        continue
    }
    set entry [list [string trimleft [string range $text {*}$name] \\] $whole [string trim $si] [string trim $qn] $si]
    lappend flops $entry
    dict set driver_of [string trim $qn] $entry
}

# The first scan flop in the file whose SI is wired straight to the QN of
# another swaps its SI net with that flop. The driving flop then shifts its
# own output and drops out of the chain, which is one flop short.
set chosen ""
foreach flop $flops {
    lassign $flop name range si qn
    if {[dict exists $driver_of $si] && [lindex [dict get $driver_of $si] 0] ne $name} {
        set chosen $flop
        break
    }
}
if {$chosen eq ""} {
    puts stderr "break_chain: no scan flop is wired straight to another"
    exit 1
}

# Escaped names keep their closing space when they move.
lassign $chosen load_name load_range load_si - load_si_text
lassign [dict get $driver_of $load_si] drive_name drive_range - - drive_si_text

# Edit the later statement first, so the earlier one's indices still hold.
set edits [lsort -integer -decreasing -index 0 [list \
    [list [lindex $load_range 0] [lindex $load_range 1] $drive_si_text] \
    [list [lindex $drive_range 0] [lindex $drive_range 1] $load_si_text]]]
foreach edit $edits {
    lassign $edit first last new_si
    set statement [string range $text $first $last]
    regexp -indices {\.SI\(([^()]*)\)} $statement -> si_range
    set statement [string replace $statement {*}$si_range $new_si]
    set text [string replace $text $first $last $statement]
}

set handle [open $broken_file w]
puts -nonewline $handle $text
close $handle

puts "break_chain: SI of $load_name and $drive_name swapped, so $drive_name leaves its chain"
