# ============================================================================
# eco.mk    synthesis of the release 1.1 RTL
# ============================================================================

# The patched copy is synthesized by the same script and constraints as
# release 1.0, so that register names match those of the routed database.
ECO_RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SYNTH_DIR      := build/eco/synth
ECO_SYNTH_NETLIST  := $(ECO_SYNTH_DIR)/mpd_synth.v
ECO_SYNTH_LOG      := $(ECO_SYNTH_DIR)/mpd_synth.log

$(ECO_SYNTH_NETLIST): build/eco/src/done $(SDC_FUNC) $(SYNTH_SCRIPT) eco/design.json tools/eco.mk
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_SYNTH_DIR) $(SDC_FUNC) $(ECO_RTL_FILES) > $(ECO_SYNTH_LOG) 2>&1 || { tail -n 20 $(ECO_SYNTH_LOG); exit 1; }
