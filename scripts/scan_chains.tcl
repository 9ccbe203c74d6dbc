# ============================================================================
# scan_chains.tcl    scan chain lengths and polarity of a netlist
# ============================================================================

if {$argc != 2} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST CHAINS_TXT"
    exit 2
}
lassign $argv netlist_file chains_file

set chain_count   16
set scan_cell     {^SDFH}
set buffer_cell   {^(BUF|HB)}
set inverter_cell {^(INV|CKINVDC)}
set clock_mux     {^u_(\w+)_clk_mux\.}

proc fail {message} {
    puts stderr "scan_chains: $message"
    exit 1
}

proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# ============================================================================
# Netlist
# ============================================================================

set handle [open $netlist_file]
set text [read $handle]
close $handle

set master_of {}
set pins_of   {}
set loads     {}
set driver    {}
set assigns   0

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
        set target [net_name $target]
        set source [net_name $source]
        dict lappend loads $source [list assign $target]
        dict set driver $target [list assign $source]
        incr assigns
        continue
    }
    if {![regexp {^(\w+)_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> base name body]} {
        continue
    }
    set name [net_name $name]
    dict set master_of $name $base
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^(){}]*)\)} $body] {
        set net [net_name $net]
        if {$net eq ""} {
            continue
        }
        dict set pins $pin $net
        if {$pin in {Y QN Q}} {
            dict set driver $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
    dict set pins_of $name $pins
}

set scan_total 0
dict for {name base} $master_of {
    if {[regexp $scan_cell $base]} {
        incr scan_total
    }
}
if {$scan_total == 0} {
    fail "no scan flops in $netlist_file"
}

# ============================================================================
# Tracing
# ============================================================================

# Every scan flop or scan output reached from a net through buffers and
# inverters, each with the number of inverters passed. A chain step must
# reach exactly one, so a split, a loop or a dead end stops the trace.
proc scan_loads {net} {
    global loads master_of pins_of scan_cell buffer_cell inverter_cell
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverters
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend found [list port $net $inverters]
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load inst pin
            if {$inst eq "assign"} {
                set next $pin
                set step 0
            } else {
                set base [dict get $master_of $inst]
                if {[regexp $scan_cell $base]} {
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst $inverters]
                    }
                    continue
                }
                if {[regexp $buffer_cell $base]} {
                    set step 0
                } elseif {[regexp $inverter_cell $base]} {
                    set step 1
                } else {
                    continue
                }
                set next [dict get [dict get $pins_of $inst] Y]
            }
            if {![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue [list $next [expr {$inverters + $step}]]
            }
        }
    }
    return $found
}

# The clock mux that drives a flop, found by walking back from CLK through
# the tree's buffers and inverters.
proc clock_domain {flop} {
    global driver master_of pins_of buffer_cell inverter_cell clock_mux
    set net [dict get [dict get $pins_of $flop] CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $driver $net]} {
            return $net
        }
        lassign [dict get $driver $net] inst pin
        if {$inst eq "assign"} {
            set net $pin
            continue
        }
        set base [dict get $master_of $inst]
        if {[regexp $buffer_cell $base] || [regexp $inverter_cell $base]} {
            set net [dict get [dict get $pins_of $inst] A]
            continue
        }
        if {[regexp $clock_mux $inst -> domain]} {
            return ${domain}_clk
        }
        return $inst
    }
    fail "clock of $flop is deeper than 64 cells"
}

# ============================================================================
# Chains
# ============================================================================

set on_chain {}
set rows {}
set outputs_used {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net "scan_in\[$index\]"
    set flops 0
    set inverters 0
    set domains {}
    set first ""
    set last ""
    while 1 {
        set found [scan_loads $net]
        if {[llength $found] != 1} {
            fail "scan_in\[$index\]: [llength $found] scan loads on net $net after $flops flops"
        }
        lassign [lindex $found 0] kind target passed
        incr inverters $passed
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $on_chain $target]} {
            fail "scan_in\[$index\]: $target is already on [dict get $on_chain $target]"
        }
        dict set on_chain $target "scan_in\[$index\]"
        if {$first eq ""} {
            set first $target
        }
        set last $target
        incr flops
        set domain [clock_domain $target]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set net [dict get [dict get $pins_of $target] QN]
    }
    if {$flops == 0} {
        fail "scan_in\[$index\] reaches $target without a flop"
    }
    if {[llength $domains] != 1} {
        fail "scan_in\[$index\] crosses clock domains: $domains"
    }
    if {$target in $outputs_used} {
        fail "two chains end on $target"
    }
    lappend outputs_used $target
    regexp {\[(\d+)\]} $target -> output_index
    set polarity [expr {($flops + $inverters) % 2}]
    lappend rows [list $index $output_index [lindex $domains 0] $flops $inverters $polarity $first $last]
}

if {[dict size $on_chain] != $scan_total} {
    fail "[dict size $on_chain] of $scan_total scan flops are on a chain"
}

# ============================================================================
# Report
# ============================================================================

set handle [open $chains_file w]
puts $handle [format "# %-7s %-8s %-9s %6s %9s %8s" scan_in scan_out clock flops inverters polarity]
foreach row $rows {
    lassign $row index output_index domain flops inverters polarity
    puts $handle [format "  %-7d %-8d %-9s %6d %9d %8d" $index $output_index $domain $flops $inverters $polarity]
}
close $handle

set lengths [lmap row $rows {lindex $row 3}]
puts "scan_chains: $chain_count chains, $scan_total scan flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
