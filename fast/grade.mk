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
