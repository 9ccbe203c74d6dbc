# ============================================================================
# settings.tcl    flow settings of the 1.15 GHz part with spares
# ============================================================================

# The part is release 1.3's, with the same pins, placement aims, clock
# offsets and ECO, so its settings come first.
source lp/settings.tcl

# ============================================================================
# Placement
# ============================================================================

# Spare-cell islands, their contents in spare/island.csv. Islands stand
# first beside the APB registers at the south and the submission buffer's
# read side at the east, then on a grid, and then wherever a cell is still
# further than the aim from every island. The aim leaves 5 um of the 25 um
# reach for legalization.
set spare_islands       1
set spare_island_table  spare/island.csv
set spare_beside {
    "APB registers"     {^u_ctrl\.u_apb\.}
    "SB read side"      {^u_sb\.u_read\.}
}
set spare_pitch         27.0
set spare_aim           20.0

# ============================================================================
# Routing
# ============================================================================

# Decap cells of the LVT flavour, with their capacitance from
# spare/decap_cells.csv at TT, in 40% of the whitespace. Each bin of the
# M6 and M7 strap pitch takes its part in proportion to its cells' power.
set decap_share         0.40
set decap_bin           10.8
set decap_table         spare/decap_cells.csv
set decap_flavour       L
set decap_masters       {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
