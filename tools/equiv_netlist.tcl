# ============================================================================
# equiv_netlist.tcl    candidate netlist copy for eqcheck
# ============================================================================

# tclsh tools/equiv_netlist.tcl IN OUT TOP REMOVED_PORTS [FLIPPED_PORT]
#
# Each output of REMOVED_PORTS becomes an inner wire of TOP, as the reference
# made by gatesyn ref --remove-port lacks it.
lassign $argv source target top ports flipped

proc escape {name} {
    regsub -all {[][\\.*+?(){}|^$]} $name {\\&}
}

set channel [open $source]
set text [read $channel]
close $channel

# ============================================================================
# Top module
# ============================================================================

if {![regexp -indices "(?:^|\n)module\\s+\\\\?$top\[\\s(\]" $text header_range]} {
    error "$source: no module $top"
}
set header_first [lindex $header_range 0]
set list_first [expr {[string first "(" $text $header_first] + 1}]
set list_last [expr {[string first ");" $text $list_first] - 1}]
set body_first [expr {$list_last + 1}]
set body_last [string first "\nendmodule" $text $body_first]
if {$list_first == 0 || $list_last < $list_first || $body_last < 0} {
    error "$source: module $top has no port list or no endmodule"
}

set port_list [string range $text $list_first $list_last]
set body [string range $text $body_first $body_last]

# ============================================================================
# Scan outputs
# ============================================================================

foreach port $ports {
    set names [lmap name [split $port_list ,] {string trim $name}]
    if {[llength [lsearch -all -exact $names $port]] != 1} {
        error "$source: $port is not exactly once in the ports of $top"
    }
    set port_list [join [lsearch -all -inline -not -exact $names $port] ",\n    "]

    set declaration "\n(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]+\\\]\\s*)?)$port\\s*;"
    if {[regsub -all $declaration $body "\n\\1wire\\2$port;" body] != 1} {
        error "$source: no single output declaration of $port"
    }
}

# ============================================================================
# Deliberate fault
# ============================================================================

# The inverter or buffer that drives the port becomes its opposite, so the
# port shows the complement of the register behind it.
if {$flipped ne ""} {
    set net $flipped
    regexp "\n\\s*assign\\s+[escape $flipped]\\s*=\\s*(\\S+(?: )?)\\s*;" $body -> net
    set net [string trim $net]
    set statements [split $body ";"]
    set found {}
    set index 0
    foreach statement $statements {
        if {[regexp "\\.Y\\(\\s*[escape $net]\\s*\\)" $statement]} {
            lappend found $index
        }
        incr index
    }
    if {[llength $found] != 1} {
        error "$source: [llength $found] cells drive $net, the net of $flipped"
    }
    set index [lindex $found 0]
    set statement [lindex $statements $index]
    if {![regexp {^\s*((INV|BUF)x[0-9a-z]+_ASAP7_75t_([A-Z]+))\s+(\S+)} $statement -> master kind vt name]} {
        error "$source: $flipped is not driven by an inverter or buffer"
    }
    set opposite [expr {$kind eq "INV" ? "BUFx2_ASAP7_75t_$vt" : "INVx1_ASAP7_75t_$vt"}]
    lset statements $index [regsub {^(\s*)\S+} $statement "\\1$opposite"]
    set body [join $statements ";"]
    puts "flipped $name, driver of $flipped, from $master to $opposite"
}

# ============================================================================
# Copy
# ============================================================================

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$list_first - 1}]]
puts -nonewline $channel $port_list
puts -nonewline $channel $body
puts -nonewline $channel [string range $text [expr {$body_last + 1}] end]
close $channel
