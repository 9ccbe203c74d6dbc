# ============================================================================
# settings.tcl    flow settings of the clock-gated 1.15 GHz part
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# The part takes the place of release 1.0 on the chip with its pins.
set pin_table       fast/pins.csv

# ============================================================================
# Placement
# ============================================================================

set control_top_at_centre 1

# ============================================================================
# ECO
# ============================================================================

# The trees are balanced under scan_clk again on extracted wires, since the
# qe_clk tree came out about 33 ps ahead of the core_clk tree at FF once
# routed, and every sq_* output paid that in its shift hold check (run r29).
# The hold aim is then release 1.0's.
set eco_shift_balance 1
set eco_hold_margin   10.0
