# ============================================================================
# sim_checks.mk    simulator calls of the scan and reset checks
# ============================================================================

# poppy runs in four states, so every register and UDP starts at X, and it
# exits 1 on $error, $fatal or a failed assertion.
SIM_CHECK_FLAGS ?= $(SIM_FLAGS) --build-threads $(TOOL_THREADS)

# A netlist runs without the cell models' specify blocks, so every cell
# switches at once and no timing check runs.
SIM_GATE_FLAGS  ?= -nospecify

# $(call sim_rtl,FILE_LIST,TOP,PLUSARGS,LOG)
sim_rtl   = $(SIM) $(SIM_CHECK_FLAGS) -f $(1) --top $(2) $(3) > $(4) 2>&1

# $(call sim_gates,FILE_LIST,TOP,PLUSARGS,LOG)
sim_gates = $(SIM) $(SIM_CHECK_FLAGS) $(SIM_GATE_FLAGS) -f $(1) --top $(2) $(3) > $(4) 2>&1
