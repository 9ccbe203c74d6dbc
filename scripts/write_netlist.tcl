# ============================================================================
# write_netlist.tcl    gate netlist of a layout database
# ============================================================================

read_db $::env(NETLIST_DB)

# Taps, fillers and decaps carry no signal, so they are left out of the
# netlist that the simulator reads.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
