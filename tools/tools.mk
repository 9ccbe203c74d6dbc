# ============================================================================
# tools.mk    tool commands, options and the synthesis rule
# ============================================================================

# ============================================================================
# Tools
# ============================================================================

SYNTH         ?= gatesyn
PNR           ?= laypnr
SIM           ?= poppy
EQ            ?= eqcheck

TOOL_THREADS  ?= 4

# Synthesis effort of a speed grade, empty for the tool's default
SYNTH_EFFORT  ?=
ifneq ($(SYNTH_EFFORT),)
export SYNTH_EFFORT
endif

# laypnr runs one layout script per call: $(PNR) $(PNR_FLAGS) SCRIPT
PNR_FLAGS     ?= -no_init -no_splash -exit -threads $(TOOL_THREADS)

# poppy compiles and runs at once: $(SIM) $(SIM_FLAGS) -f LIST --top TOP +ARGS
SIM_FLAGS     ?= sim --threads $(TOOL_THREADS)

# Log lines by which poppy reports $error, $fatal and a failed assertion,
# as an extended regular expression. The scope of the failure follows on
# the next line.
SIM_ERROR_LINES ?= ^(ERROR|FATAL):[[:space:]]

# eqcheck takes a job file: $(EQ) $(EQ_FLAGS) --config JOB
EQ_FLAGS      ?=

# ============================================================================
# Synthesis
# ============================================================================

RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC      ?= constraints/mpd_func.sdc

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mpd_synth.v
SYNTH_LOG     := $(SYNTH_DIR)/mpd_synth.log

# The script reads the kit from $FLOW_HOME and writes the netlist, the
# reports (mpd_*.rpt) and the stages that guide the equivalence check.
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) design.json tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_LOG) 2>&1 || { tail -n 20 $(SYNTH_LOG); exit 1; }
