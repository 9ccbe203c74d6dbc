# ============================================================================
# settings.tcl    flow settings of the 1.15 GHz speed grade
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# The grade takes the place of release 1.0 on the chip, so its pins are
# those of the rebuilt release 1.0 layout (make fast-pin-table).
set pin_table       fast/pins.csv

# ============================================================================
# Placement
# ============================================================================

# In the first layout with these pins the timed placement drew the top
# buffer of the scan_en tree's east half to 70 um from the west edge, beside
# its port buffer, where it drove eight buffers across 135 x 90 um on a net
# routed 383 um long. Sign-off read 339 ps of slew at its far loads, against
# the limit of 320 (run r23). At its loads' centre the net is half as long.
set control_top_at_centre 1

# ============================================================================
# ECO
# ============================================================================

# Detailed routing gives back about 10 ps of shift hold at FF on the sq_*
# outputs, whose registers stand beside the east pins. At an aim of 10 ps the
# repair put 2,505 buffers beside those pins and left 2,717 router
# violations, at 7 ps 1,412 and 480, and at 5 ps 718 and none (run r23).
set eco_hold_margin 5.0
