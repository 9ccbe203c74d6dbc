# ============================================================================
# handoff_netlist.tcl    netlists and scan description of mpd read back
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
keep_threads

set failures 0
proc check {ok message} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
    if {!$ok} {
        incr failures
    }
}

# ============================================================================
# Netlist with supplies
# ============================================================================

read_libraries
read_verilog $handoff_dir/mpd_pg.v
link_design mpd
set block [ord::get_db_block]

set untied {}
set count 0
foreach inst [$block getInsts] {
    incr count
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
            lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set supplies {}
foreach name {VDD VSS} {
    if {[$block findBTerm $name] ne "NULL"} {
        lappend supplies $name
    }
}
check [expr {$count > 0 && ![llength $untied] && $supplies eq {VDD VSS}}] \
    "netlist: mpd_pg.v links with $count cells, supply ports [join $supplies { }], [llength $untied] supply pins off VDD and VSS[expr {[llength $untied] ? ": [join [lrange $untied 0 4] {, }]" : ""}]"

# ============================================================================
# Constraints of mode shift
# ============================================================================

# The flat sessions of the check read the functional constraints, and the
# shift constraints are read here on the netlist.
read_sdc $handoff_dir/mpd_shift.sdc
set clocks [lmap clock [all_clocks] {get_name $clock}]
check [expr {$clocks eq "scan_clk"}] "sdc: mpd_shift.sdc reads on mpd_pg.v with the clocks [join $clocks { }]"

# ============================================================================
# Scan description
# ============================================================================

# The chains that scan_chains.tcl traces in mpd.v, as
# {scan_in scan_out clock length polarity} rows
proc traced_chains {file} {
    set rows {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s+(\w+)\s+(\d+)\s+\d+\s+([01])\s*$} $line -> scan_in scan_out clock length polarity]} {
            lappend rows [list $scan_in $scan_out $clock $length $polarity]
        }
    }
    close $channel
    return $rows
}

# The chain table at the head of the scan description, in the same form
proc described_chains {file} {
    set rows {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match "chain *" $line]} {
            break
        }
        if {[regexp {^\s*(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\w+)\s+(\d+)\s+([01])\s*$} $line -> - scan_in scan_out clock length polarity]} {
            lappend rows [list $scan_in $scan_out $clock $length $polarity]
        }
    }
    close $channel
    return $rows
}

set traced    [lsort -index 0 -integer [traced_chains $::env(HANDOFF_CHAINS)]]
set described [lsort -index 0 -integer [described_chains $handoff_dir/mpd_scan.txt]]
set differing {}
foreach row $described {
    if {$row ni $traced} {
        lappend differing "scan_in\[[lindex $row 0]\]"
    }
}
check [expr {[llength $described] == $scan_chain_count && $traced eq $described}] \
    "scan: [llength $described] chains described, [llength $traced] traced in mpd.v[expr {[llength $differing] ? ", differing at [join $differing { }]" : ", equal in ends, domain, length and polarity"}]"

# Every flop that the description lists is a scan flop of the netlist, once.
set listed {}
set unknown {}
set channel [open $handoff_dir/mpd_scan.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+\d+\s+[01]\s+(\S+)\s+(\S+)\s*$} $line -> master name]} {
        lappend listed $name
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            lappend unknown $name
        }
    }
}
close $channel
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
check [expr {[llength $listed] == $scan_flops && [llength [lsort -unique $listed]] == $scan_flops && ![llength $unknown]}] \
    "scan: [llength $listed] flops in the chain orders, $scan_flops scan flops in the netlist[expr {[llength $unknown] ? ", not found: [join [lrange $unknown 0 4] {, }]" : ""}]"

if {$failures} {
    puts "handoff_netlist: $failures checks failed"
    exit 1
}
puts "handoff_netlist: all checks passed"
