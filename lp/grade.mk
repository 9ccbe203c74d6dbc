# ============================================================================
# grade.mk    settings of the clock-gated 1.15 GHz part
# ============================================================================

# Core period in ps, which the constraints read as MPD_CORE_PERIOD
LP_CORE_PERIOD    := 869
LP_SYNTH_EFFORT   := high

# Clock gates in the macro wrappers, applied after the patches of release 1.1
LP_PATCH          := lp/gating.patch

# Macro clock offsets derived again with the gates in the macro branches
LP_SCHEDULE       := signoff/skew_schedule_lp.csv

# Flow settings, read after flow/settings.tcl, and the pins of the rebuilt
# release 1.0 layout that they copy
LP_FLOW_SETTINGS  := lp/settings.tcl
LP_PIN_TABLE      := fast/pins.csv
