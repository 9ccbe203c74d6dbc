# ============================================================================
# settings.tcl    flow settings of release 1.1
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Release 1.1 keeps the die and pins of release 1.0 on the chip, so its pins
# are copied from the rebuilt release 1.0 layout. Every other setting is
# that of release 1.0.
set pin_table       fast/pins.csv
