# ============================================================================
# grade.mk    settings of the 1.15 GHz speed grade
# ============================================================================

# Core period in ps, which the constraints read as MPD_CORE_PERIOD
FAST_CORE_PERIOD  := 869

# Synthesis at the higher effort, which also builds at the default and
# keeps the better
FAST_SYNTH_EFFORT := high

# Macro clock offsets derived from the grade's own layout
FAST_SCHEDULE     := signoff/skew_schedule_fast.csv

# Flow settings of the grade, read after flow/settings.tcl, and the pins of
# the rebuilt release 1.0 layout that they copy (make fast-pin-table)
FAST_FLOW_SETTINGS := fast/settings.tcl
FAST_PIN_TABLE     := fast/pins.csv
