# ============================================================================
# equiv.mk    eqcheck of the last netlist against the RTL
# ============================================================================

.PHONY: equiv equiv-bad

EQUIV_DIR          := build/equiv
EQUIV_TOP          := mpd
EQUIV_REF          := $(EQUIV_DIR)/ref/$(EQUIV_TOP)_ref.v
EQUIV_JOB          := tools/equiv.yaml
EQUIV_WALL_S       ?= 600

# Functional mode: the scan outputs are removed from both sides and the test
# inputs are held low. Every clock port of the design is listed.
EQUIV_REMOVED      ?= scan_out
EQUIV_HELD         ?= scan_en test_mode
EQUIV_CLOCKS       ?= $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_MACROS       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# The bad copy turns the inverter on this port into a buffer.
EQUIV_FLIPPED      ?= tlp_ready

# Slow-corner views of every threshold the flow may place, macros last
EQUIV_LIB_DIR       = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY       = $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                          $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
                      $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# Synthesis stages that guide the check, those of the netlist's own RTL
EQUIV_STAGES       ?= $(SYNTH_DIR)/stages

# Empty: the newest of the routed netlist, the stage databases and the
# synthesized netlist. A database is written out as a netlist first.
EQUIV_NETLIST      ?=

# ============================================================================
# Reference
# ============================================================================

$(EQUIV_REF): $(RTL_FILES) design.json tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: reference from the RTL"
	@$(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) --threads $(TOOL_THREADS) \
	    --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }

# ============================================================================
# Candidate
# ============================================================================

# equiv_candidate RUN_DIR: the netlist to prove, as $(1)/last.v
define equiv_candidate
	@mkdir -p $(1)
	@netlist="$(EQUIV_NETLIST)"; \
	if [ -z "$$netlist" ]; then \
	    netlist=$(SYNTH_NETLIST); \
	    for file in $(FLOW_BUILD)/[0-9]_*.odb $(FLOW_BUILD)/final.v; do \
	        if [ -e "$$file" ] && [ "$$file" -nt "$$netlist" ]; then netlist=$$file; fi; \
	    done; \
	fi; \
	if [ ! -s "$$netlist" ]; then echo "equiv: no netlist $$netlist"; exit 1; fi; \
	echo "equiv: last netlist $$netlist"; \
	case "$$netlist" in \
	*.odb) NETLIST_DB=$$netlist NETLIST_OUT=$(1)/last.v \
	           $(PNR) $(PNR_FLAGS) scripts/write_netlist.tcl > $(1)/write_netlist.log 2>&1 \
	           || { tail -n 20 $(1)/write_netlist.log; exit 1; } ;; \
	*)     cp "$$netlist" $(1)/last.v ;; \
	esac
endef

# ============================================================================
# Check
# ============================================================================

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# equiv_run RUN_DIR FLIPPED_PORT: prepares RUN_DIR/in and the job, runs the
# check from the real folder, and leaves the exit code in RUN_DIR/exit.
define equiv_run
	@rm -rf $(1)/in $(1)/exit $(1)/report.json $(1)/eqcheck.log
	@mkdir -p $(1)/in
	@test -d $(EQUIV_STAGES) || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@cp -r $(EQUIV_STAGES) $(1)/in/stages
	@cp $(EQUIV_REF) $(1)/in/ref.v
	@cp $(EQUIV_REF).boxes $(1)/in/ref.v.boxes
	@tclsh tools/equiv_netlist.tcl $(1)/last.v $(1)/in/net.v $(EQUIV_TOP) "$(EQUIV_REMOVED)" $(2)
	@sed -e "s|@TOP@|$(EQUIV_TOP)|g" \
	     -e "s|@LIBERTY@|$(call equiv_list,$(patsubst %,'%',$(EQUIV_LIBERTY)))|" \
	     -e "s|@CLOCKS@|$(call equiv_list,$(patsubst %,'%',$(EQUIV_CLOCKS)))|" \
	     -e "s|@CONSTANTS@|$(subst $(equiv_comma),: 0$(equiv_comma),$(call equiv_list,$(EQUIV_HELD))): 0|" \
	     -e "s|@THREADS@|$(TOOL_THREADS)|" \
	     -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	     $(EQUIV_JOB) > $(1)/job.yaml
	@start=$$(date +%s); \
	cd "$$(realpath $(1))" && { $(EQ) $(EQ_FLAGS) --config job.yaml > run.log 2>&1; echo $$? > exit; } && \
	echo "equiv: took $$(( $$(date +%s) - start )) s"; \
	grep -h "Verdict:" run.log | sed 's/^.*\] //' || tail -n 20 run.log
endef

equiv: $(EQUIV_REF)
	$(call equiv_candidate,$(EQUIV_DIR)/last)
	$(call equiv_run,$(EQUIV_DIR)/last,)
	@status=$$(cat $(EQUIV_DIR)/last/exit 2>/dev/null || echo 5); exit $$status

# The same job on a copy with one gate flipped must end as not equivalent.
# No answer (exit 2) or a refused input fails this target as well.
equiv-bad: $(EQUIV_REF)
	$(call equiv_candidate,$(EQUIV_DIR)/bad)
	$(call equiv_run,$(EQUIV_DIR)/bad,$(EQUIV_FLIPPED))
	@status=$$(cat $(EQUIV_DIR)/bad/exit 2>/dev/null || echo 5); \
	if [ "$$status" != 1 ]; then echo "equiv-bad: exit $$status, where a difference was expected"; exit 1; fi; \
	grep -h "Found difference for" $(EQUIV_DIR)/bad/run.log | sed 's/^.*\] //'; \
	echo "equiv-bad: the flipped $(EQUIV_FLIPPED) driver is rejected"
