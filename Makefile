# ============================================================================
# Makefile    build flow of the mpd block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOOLS_MK    ?= tools/tools.mk
include $(TOOLS_MK)

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD    ?= openroad

NETLIST     ?= build/synth/mpd_synth.v
SDC         ?= constraints/mpd_func.sdc
FLOW_BUILD  := build/flow
export NETLIST SDC FLOW_BUILD

SKEW_SCHEDULE ?= signoff/skew_schedule.csv
export SKEW_SCHEDULE

.PHONY: all synth floorplan scan pdn place picture check-floorplan check-floorplan-bad \
        model bench clean FORCE

all: place picture check-floorplan

# ============================================================================
# Stage stamps
# ============================================================================

# A stage is redone when the content of its inputs changes. Each stamp holds a
# hash of the stage's own files and of the stamp before it, and is rewritten
# only when that hash moves, so file dates alone never start a stage.
stamp_inputs.floorplan := $(NETLIST) $(SDC) flow/settings.tcl flow/floorplan.tcl
stamp_inputs.scan      := $(FLOW_BUILD)/floorplan.stamp flow/settings.tcl flow/scan_swap.tcl
stamp_inputs.pdn       := $(FLOW_BUILD)/scan.stamp flow/settings.tcl flow/pdn.tcl
stamp_inputs.place     := $(FLOW_BUILD)/pdn.stamp $(SDC) flow/settings.tcl flow/place.tcl \
                          flow/scan_stitch.tcl
stamp_inputs.cts       := $(FLOW_BUILD)/place.stamp $(SDC) flow/settings.tcl flow/cts.tcl \
                          flow/cts_common.tcl $(FLOW_BUILD)/skew_targets.csv

$(FLOW_BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR) $(FLOW_HOME)"; sha256sum $(stamp_inputs.$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/floorplan.stamp: $(NETLIST)
$(FLOW_BUILD)/scan.stamp:      $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/pdn.stamp:       $(FLOW_BUILD)/2_scan.odb
$(FLOW_BUILD)/place.stamp:     $(FLOW_BUILD)/3_pdn.odb
$(FLOW_BUILD)/cts.stamp:       $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/skew_targets.csv

# The clock stage reads the groups, sinks and offsets of the skew schedule.
# The as-built columns that clock-report writes back do not start it again.
$(FLOW_BUILD)/skew_targets.csv: FORCE
	@mkdir -p $(@D)
	@grep -v '^#' $(SKEW_SCHEDULE) | cut -d, -f1-4 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Stages
# ============================================================================

define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage $(1)"
	@start=$$(date +%s); \
	if ! $(PNR) $(PNR_FLAGS) flow/$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; fi; \
	echo "stage $(1) took $$(( $$(date +%s) - start )) s"
endef

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call run_stage,1_floorplan,floorplan.tcl)

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/scan.stamp
	$(call run_stage,2_scan,scan_swap.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call run_stage,3_pdn,pdn.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/place.stamp
	$(call run_stage,4_place,place.tcl)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call run_stage,5_cts,cts.tcl)

floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan:      $(FLOW_BUILD)/2_scan.odb
pdn:       $(FLOW_BUILD)/3_pdn.odb
place:     $(FLOW_BUILD)/4_place.odb
cts:       $(FLOW_BUILD)/5_cts.odb

synth: $(NETLIST)

# ============================================================================
# Views and checks
# ============================================================================

picture: $(FLOW_BUILD)/layout.png

$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/4_place.odb scripts/layout_png.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/4_place.def LAYOUT_PNG=$(abspath $@) \
	    LAYOUT_CONGESTION=$(FLOW_BUILD)/reports/4_place_congestion.rpt \
	    $(OPENROAD) -no_init -gui scripts/layout_png.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	@test -s $@

# The check prints one PASS or FAIL line a target and exits non-zero on a miss.
define run_check
	@mkdir -p $(FLOW_BUILD)/logs
	@CHECK_STAGE=$(1) CHECK_DEF=$(2) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/check_$(1).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|INFO|check_floorplan)" $(FLOW_BUILD)/logs/check_$(1).log; \
	if [ $$status -ne 0 ]; then grep -E "^(Error|\[ERROR)" $(FLOW_BUILD)/logs/check_$(1).log; fi; \
	exit $$status
endef

check-floorplan: $(FLOW_BUILD)/4_place.odb
	$(call run_check,floorplan,$(FLOW_BUILD)/3_pdn.def)
	$(call run_check,placed,$(FLOW_BUILD)/4_place.def)

# A copy of the placed design with one west pin moved to the east edge must
# fail the check.
check-floorplan-bad: $(FLOW_BUILD)/4_place.odb
	@mkdir -p $(FLOW_BUILD)/bad
	BAD_DEF=$(FLOW_BUILD)/bad/pin_moved.def \
	    $(PNR) $(PNR_FLAGS) tests/cases/floorplan_pin_moved.tcl > $(FLOW_BUILD)/bad/pin_moved.log 2>&1
	@if CHECK_STAGE=placed CHECK_DEF=$(FLOW_BUILD)/bad/pin_moved.def \
	    $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad/check.log 2>&1; then \
	    echo "check-floorplan passed a design with a moved pin"; exit 1; fi
	@grep -E "^FAIL" $(FLOW_BUILD)/bad/check.log
	@echo "check-floorplan rejects the moved pin"

# ============================================================================
# Clock targets
# ============================================================================

.PHONY: cts clock-report clock-report-bad

CLOCK_DB ?= $(FLOW_BUILD)/5_cts.odb

# One session a corner, so that the corners' clock latencies never mix. The
# report prints one PASS or FAIL line a target and exits non-zero on a miss.
define run_clock_report
	CLOCK_CORNER=$(1) CLOCK_DB=$(CLOCK_DB) CLOCK_OFFSETS=$(2) SKEW_SCHEDULE=$(3) \
	    $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl > $(4) 2>&1
endef

# Both corners are reported, and their as-built offsets go back into the
# schedule, before a miss at either fails the target.
clock-report: $(CLOCK_DB)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@failed=0; \
	for corner in ss ff; do \
	    offsets=$(FLOW_BUILD)/reports/clock_offsets_$$corner.csv; \
	    log=$(FLOW_BUILD)/logs/clock_report_$$corner.log; \
	    rm -f $$offsets; \
	    $(call run_clock_report,$$corner,$$offsets,$(SKEW_SCHEDULE),$$log) || failed=1; \
	    grep -E "^(PASS|FAIL|INFO)" $$log; \
	done; \
	tclsh scripts/clock_schedule.tcl $(SKEW_SCHEDULE) \
	    $(FLOW_BUILD)/reports/clock_offsets_ss.csv $(FLOW_BUILD)/reports/clock_offsets_ff.csv || failed=1; \
	exit $$failed

# A copy of the schedule with the RA write offset moved by 40 ps at the slow
# corner must fail the report.
clock-report-bad: $(CLOCK_DB)
	@mkdir -p $(FLOW_BUILD)/bad
	awk -F, -v OFS=, '$$1 == "RA write" { $$3 = $$3 + 40 } { print }' $(SKEW_SCHEDULE) \
	    > $(FLOW_BUILD)/bad/skew_schedule_moved.csv
	@if $(call run_clock_report,ss,$(FLOW_BUILD)/bad/clock_offsets_ss.csv,$(FLOW_BUILD)/bad/skew_schedule_moved.csv,$(FLOW_BUILD)/bad/clock_report.log); then \
	    echo "clock-report passed a schedule with a moved offset"; exit 1; fi
	@grep -E "^FAIL" $(FLOW_BUILD)/bad/clock_report.log
	@echo "clock-report rejects the moved offset"

# ============================================================================
# Model and bench
# ============================================================================

model:
	$(MAKE) -C formal

# Each run of the testbench is one entry of the bench's plusargs in
# design.json, compiled and run by the simulator with its own log.
BENCH_DIR   := build/bench
design_json  = python3 -c 'import json; d = json.load(open("design.json")); print($(1))'

bench:
	@mkdir -p $(BENCH_DIR)
	@{ ls macros/*.sv; $(call design_json,"\n".join(d["files"] + d["bench"]["files"])); } > $(BENCH_DIR)/files.f
	@failed=0; \
	top=$$($(call design_json,d["bench"]["top"])); \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	    if $(SIM) $(SIM_FLAGS) -f $(BENCH_DIR)/files.f --top $$top $$args > $(BENCH_DIR)/$$name.log 2>&1; \
	    then echo "PASS $$args"; else echo "FAIL $$args ($(BENCH_DIR)/$$name.log)"; failed=1; fi; \
	done < <($(call design_json,"\n".join(d["bench"]["plusargs"]))); \
	exit $$failed

clean:
	rm -rf $(FLOW_BUILD)

FORCE:
