# ============================================================================
# Makefile    build flow of the mpd block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOOLS_MK    ?= tools/tools.mk
include $(TOOLS_MK)
include tools/equiv.mk

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD    ?= openroad

NETLIST     ?= build/synth/mpd_synth.v
SDC         ?= constraints/mpd_func.sdc
FLOW_SDC    ?= constraints/mpd_flow.sdc
FLOW_BUILD  ?= build/flow
export NETLIST SDC FLOW_BUILD

SKEW_SCHEDULE ?= signoff/skew_schedule.csv
export SKEW_SCHEDULE

# A speed grade names its core period in ps, which the constraints read.
# It is unset for the 1.05 GHz part.
MPD_CORE_PERIOD ?=
ifneq ($(MPD_CORE_PERIOD),)
export MPD_CORE_PERIOD
endif

# A speed grade's own flow settings, read after flow/settings.tcl, and the
# files that they read
FLOW_GRADE        ?=
FLOW_GRADE_INPUTS ?=
ifneq ($(FLOW_GRADE),)
export FLOW_GRADE
endif

.PHONY: all synth floorplan scan pdn place route eco fill final gds picture check-floorplan \
        check-floorplan-bad model bench bench-bad clean FORCE

all: place picture check-floorplan

# ============================================================================
# Stage stamps
# ============================================================================

# A stage is redone when the content of its inputs changes. Each stamp holds a
# hash of the stage's own files and of the stamp before it, and is rewritten
# only when that hash moves, so file dates alone never start a stage.
stamp_inputs.floorplan := $(NETLIST) $(SDC) flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/floorplan.tcl
stamp_inputs.scan      := $(FLOW_BUILD)/floorplan.stamp flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/scan_swap.tcl
stamp_inputs.pdn       := $(FLOW_BUILD)/scan.stamp flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/pdn.tcl
stamp_inputs.place     := $(FLOW_BUILD)/pdn.stamp $(SDC) flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/place.tcl \
                          flow/scan_stitch.tcl flow/test_controls.tcl
stamp_inputs.cts       := $(FLOW_BUILD)/place.stamp $(SDC) $(FLOW_SDC) flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/cts.tcl \
                          flow/cts_common.tcl $(FLOW_BUILD)/skew_targets.csv
stamp_inputs.route     := $(FLOW_BUILD)/cts.stamp $(SDC) $(FLOW_SDC) flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/cts_common.tcl \
                          flow/route_common.tcl flow/route.tcl
stamp_inputs.eco       := $(FLOW_BUILD)/route.stamp $(SDC) $(FLOW_SDC) flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/cts_common.tcl \
                          flow/route_common.tcl flow/eco.tcl
stamp_inputs.fill      := $(FLOW_BUILD)/eco.stamp flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/route_common.tcl flow/fill.tcl
stamp_inputs.final     := $(FLOW_BUILD)/fill.stamp $(SDC) flow/settings.tcl $(FLOW_GRADE_INPUTS) flow/cts_common.tcl \
                          flow/route_common.tcl flow/final.tcl scripts/slack_report.tcl \
                          constraints/mpd_shift.sdc
stamp_inputs.gds       := $(FLOW_BUILD)/final.stamp scripts/gds_merge.py

$(FLOW_BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR) $(FLOW_HOME)$(if $(MPD_CORE_PERIOD), $(MPD_CORE_PERIOD))"; sha256sum $(stamp_inputs.$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/floorplan.stamp: $(NETLIST)
$(FLOW_BUILD)/scan.stamp:      $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/pdn.stamp:       $(FLOW_BUILD)/2_scan.odb
$(FLOW_BUILD)/place.stamp:     $(FLOW_BUILD)/3_pdn.odb
$(FLOW_BUILD)/cts.stamp:       $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/skew_targets.csv
$(FLOW_BUILD)/route.stamp:     $(FLOW_BUILD)/5_cts.odb
$(FLOW_BUILD)/eco.stamp:       $(FLOW_BUILD)/6_route.odb
$(FLOW_BUILD)/fill.stamp:      $(FLOW_BUILD)/7_eco.odb
$(FLOW_BUILD)/final.stamp:     $(FLOW_BUILD)/8_fill.odb
$(FLOW_BUILD)/gds.stamp:       $(FLOW_BUILD)/final.odb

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

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/route.stamp
	$(call run_stage,6_route,route.tcl)

# The ECO stage repairs what routing left and otherwise passes the routed
# database through unchanged.
$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call run_stage,7_eco,eco.tcl)

$(FLOW_BUILD)/8_fill.odb: $(FLOW_BUILD)/fill.stamp
	$(call run_stage,8_fill,fill.tcl)

# Slack is reported in one session a corner and mode, so that the corners'
# clock latencies never mix.
define run_slack_report
	@if ! SLACK_CORNER=$(1) SLACK_MODE=$(2) $(PNR) $(PNR_FLAGS) scripts/slack_report.tcl \
	    > $(FLOW_BUILD)/logs/slack_report_$(2)_$(1).log 2>&1; then \
	    tail -n 30 $(FLOW_BUILD)/logs/slack_report_$(2)_$(1).log; exit 1; fi
endef

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp
	$(call run_stage,final,final.tcl)
	$(call run_slack_report,ss,func)
	$(call run_slack_report,ff,func)
	$(call run_slack_report,ss,shift)
	$(call run_slack_report,ff,shift)

floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan:      $(FLOW_BUILD)/2_scan.odb
pdn:       $(FLOW_BUILD)/3_pdn.odb
place:     $(FLOW_BUILD)/4_place.odb
cts:       $(FLOW_BUILD)/5_cts.odb
route:     $(FLOW_BUILD)/6_route.odb
eco:       $(FLOW_BUILD)/7_eco.odb
fill:      $(FLOW_BUILD)/8_fill.odb
final:     $(FLOW_BUILD)/final.odb
gds:       $(FLOW_BUILD)/final.gds

# ============================================================================
# GDS
# ============================================================================

# KLayout streams the final DEF with the platform's technology file and
# layer map, read where they lie, and merges the cells' own layouts. The
# SRAM models ship no layout and stay empty cells.
PYTHON_EXE      ?= python3
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS   := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
GDS_TECH        := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "stage gds"
	@start=$$(date +%s); \
	if ! $(PYTHON_EXE) scripts/gds_merge.py --def $(FLOW_BUILD)/final.def --top mpd --tech $(GDS_TECH) \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(FLOW_BUILD)/logs/gds.log 2>&1; then tail -n 30 $(FLOW_BUILD)/logs/gds.log; exit 1; fi; \
	echo "stage gds took $$(( $$(date +%s) - start )) s"

synth: $(NETLIST)

# ============================================================================
# Views and checks
# ============================================================================

# The README's picture is the placed layout, whose cells and macros a routed
# picture hides under its wires, cut to 16 colours so that the committed file
# stays small. make doc-picture renews the generated file.
DOC_PICTURE        ?= doc/layout.png
DOC_PICTURE_ROUTED ?= doc/layout_routed.png

# Instance names drawn in the highlight colour in the placed picture, and
# masters shown alone over the cells beside the routed one
DOC_HIGHLIGHT      ?=
DOC_MASTERS        ?=
DOC_PICTURE_MASTERS ?=

.PHONY: doc-picture
doc-picture: $(FLOW_BUILD)/4_place.odb scripts/layout_png.tcl
	@mkdir -p $(FLOW_BUILD)/doc_picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/4_place.def \
	    LAYOUT_PNG=$(abspath $(FLOW_BUILD)/doc_picture/layout.png) \
	    LAYOUT_CONGESTION=$(FLOW_BUILD)/reports/4_place_congestion.rpt LAYOUT_HIGHLIGHT='$(DOC_HIGHLIGHT)' \
	    $(OPENROAD) -no_init -gui scripts/layout_png.tcl > $(FLOW_BUILD)/logs/doc_picture.log 2>&1
	pngquant --force --speed 1 --output $(DOC_PICTURE) 16 $(FLOW_BUILD)/doc_picture/layout.png

# The routed picture beside it shows the wires up to M7 over the same view.
.PHONY: doc-picture-routed
doc-picture-routed: $(FLOW_BUILD)/final.odb scripts/layout_png.tcl
	@mkdir -p $(FLOW_BUILD)/doc_picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/final.def \
	    LAYOUT_PNG=$(abspath $(FLOW_BUILD)/doc_picture/layout_routed.png) LAYOUT_MASTERS='$(DOC_MASTERS)' \
	    $(OPENROAD) -no_init -gui scripts/layout_png.tcl > $(FLOW_BUILD)/logs/doc_picture_routed.log 2>&1
	pngquant --force --speed 1 --output $(DOC_PICTURE_ROUTED) 16 $(FLOW_BUILD)/doc_picture/layout_routed.png
	$(if $(DOC_MASTERS),pngquant --force --speed 1 --output $(DOC_PICTURE_MASTERS) 16 \
	    $(FLOW_BUILD)/doc_picture/layout_routed_masters.png)

picture: $(FLOW_BUILD)/layout.png

$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/4_place.odb scripts/layout_png.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/4_place.def LAYOUT_PNG=$(abspath $@) \
	    LAYOUT_CONGESTION=$(FLOW_BUILD)/reports/4_place_congestion.rpt \
	    $(OPENROAD) -no_init -gui scripts/layout_png.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	@test -s $@

# Routed length of each signal net against the span of its pins, with the
# layer use over the macro columns, on any database with detailed or global
# routes. The ECO's slew repairs are read beside a routed database only.
.PHONY: route-detours
DETOUR_DB      ?= $(FLOW_BUILD)/6_route.odb
DETOUR_REPORT  ?= $(FLOW_BUILD)/reports/route_detours_$(basename $(notdir $(DETOUR_DB))).rpt
DETOUR_ECO_LOG ?= $(if $(filter 6_route.odb 7_eco.odb,$(notdir $(DETOUR_DB))),$(wildcard $(dir $(DETOUR_DB))logs/7_eco.log))

route-detours:
	@test -f $(DETOUR_DB) || { echo "route-detours: no database $(DETOUR_DB)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/logs $(dir $(DETOUR_REPORT))
	@DETOUR_DB=$(DETOUR_DB) DETOUR_REPORT=$(DETOUR_REPORT) DETOUR_ECO_LOG=$(DETOUR_ECO_LOG) \
	    $(PNR) $(PNR_FLAGS) scripts/route_detours.tcl > $(FLOW_BUILD)/logs/route_detours.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/route_detours.log; exit 1; }
	@sed -n '1,/^net /p' $(DETOUR_REPORT) | head -n -1
	@grep -E "^ECO|^slew" $(DETOUR_REPORT) || true
	@echo "route-detours: $(DETOUR_REPORT)"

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

.PHONY: cts clock-report clock-report-bad clock-report-eco-hold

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

# A copy of the database whose hold buffers carry the ECO stage's names
# (eco_hold<N>) must give the hold-buffer line of the database itself, and
# must fail the target with the limit at 0 %.
ECO_HOLD_DIR := $(FLOW_BUILD)/bad/eco_hold

clock-report-eco-hold: $(CLOCK_DB)
	@rm -rf $(ECO_HOLD_DIR)
	@mkdir -p $(ECO_HOLD_DIR)
	@CLOCK_DB=$(CLOCK_DB) CLOCK_COPY=$(ECO_HOLD_DIR)/renamed.odb $(PNR) $(PNR_FLAGS) tests/clock/eco_hold_names.tcl \
	    > $(ECO_HOLD_DIR)/rename.log 2>&1 || { tail -n 20 $(ECO_HOLD_DIR)/rename.log; exit 1; }
	@grep "^eco_hold_names:" $(ECO_HOLD_DIR)/rename.log
	@for db in named:$(CLOCK_DB) renamed:$(ECO_HOLD_DIR)/renamed.odb; do \
	    CLOCK_CORNER=ss CLOCK_DB=$${db#*:} CLOCK_OFFSETS=$(ECO_HOLD_DIR)/offsets_$${db%%:*}.csv SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	        $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl > $(ECO_HOLD_DIR)/$${db%%:*}.log 2>&1; \
	    grep -E "^(PASS|FAIL) hold buffers" $(ECO_HOLD_DIR)/$${db%%:*}.log > $(ECO_HOLD_DIR)/$${db%%:*}.line \
	        || { echo "clock-report-eco-hold: no hold-buffer line for $${db#*:}"; exit 1; }; \
	done
	@cat $(ECO_HOLD_DIR)/renamed.line
	@cmp -s $(ECO_HOLD_DIR)/named.line $(ECO_HOLD_DIR)/renamed.line \
	    || { echo "clock-report-eco-hold: the renamed buffers change the hold-buffer line"; exit 1; }
	@if CLOCK_CORNER=ss CLOCK_DB=$(ECO_HOLD_DIR)/renamed.odb CLOCK_OFFSETS=$(ECO_HOLD_DIR)/offsets_limit.csv \
	    SKEW_SCHEDULE=$(SKEW_SCHEDULE) CLOCK_HOLD_AREA_LIMIT=0 $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl \
	    > $(ECO_HOLD_DIR)/limit.log 2>&1; then \
	    echo "clock-report-eco-hold: passed eco_hold buffers against a limit of 0 %"; exit 1; fi
	@grep -E "^FAIL hold buffers" $(ECO_HOLD_DIR)/limit.log \
	    || { echo "clock-report-eco-hold: the limit of 0 % did not fail the hold-buffer line"; exit 1; }
	@echo "clock-report counts the eco_hold buffers"

# ============================================================================
# Risk report
# ============================================================================

.PHONY: risk-report risk-report-bad risk-doc

RISK_DIR := build/risk
RISK_RUN ?=

# The tables of the specification are release 1.0's. A speed grade empties
# this and writes the reasons of its own schedule only.
RISK_SPEC ?= doc/spec.rst

# The final database is read as it stands, one session a corner, and the flow
# is never started from here. The summary fails on a missing or unreadable
# figure.
risk-report:
	@test -f $(FLOW_BUILD)/final.odb || { echo "risk-report: no $(FLOW_BUILD)/final.odb"; exit 1; }
	@mkdir -p $(RISK_DIR)
	@for corner in ss ff; do \
	    rm -f $(RISK_DIR)/risk_$$corner.txt; \
	    RISK_CORNER=$$corner RISK_OUT=$(RISK_DIR)/risk_$$corner.txt \
	        $(PNR) $(PNR_FLAGS) scripts/risk_report.tcl > $(RISK_DIR)/risk_$$corner.log 2>&1 || \
	        { tail -n 20 $(RISK_DIR)/risk_$$corner.log; rm -f $(RISK_DIR)/risk_$$corner.txt; exit 1; }; \
	done
	python3 scripts/risk_table.py summary $(RISK_DIR)/risk_ss.txt $(RISK_DIR)/risk_ff.txt > $(RISK_DIR)/summary.txt
	@cat $(RISK_DIR)/summary.txt

# A copy of the slow report without the merge loop must fail the summary.
risk-report-bad:
	@mkdir -p $(RISK_DIR)/bad
	grep -v '^merge\.' $(RISK_DIR)/risk_ss.txt > $(RISK_DIR)/bad/risk_ss.txt
	@if python3 scripts/risk_table.py summary $(RISK_DIR)/bad/risk_ss.txt $(RISK_DIR)/risk_ff.txt \
	    > $(RISK_DIR)/bad/summary.log 2>&1; then echo "risk-report passed a report without the merge loop"; exit 1; fi
	@cat $(RISK_DIR)/bad/summary.log
	@echo "risk-report rejects the report without the merge loop"

# The register that shift mode's port budgets count from, chosen as the flow
# chooses it (before its wires are extracted) and as sign-off does (after),
# with the mean arrival at each corner. A report only: it changes nothing and
# starts no flow. REFERENCE_BUILD names a release's flow folder.
REFERENCE_BUILD ?= $(FLOW_BUILD)

.PHONY: shift-reference
shift-reference:
	@test -f $(REFERENCE_BUILD)/final.odb || { echo "shift-reference: no $(REFERENCE_BUILD)/final.odb"; exit 1; }
	@for corner in ss ff; do \
	    out=$(REFERENCE_BUILD)/reports/shift_reference_$$corner.txt; rm -f $$out; \
	    REFERENCE_CORNER=$$corner REFERENCE_OUT=$$out FLOW_BUILD=$(REFERENCE_BUILD) \
	        $(PNR) $(PNR_FLAGS) scripts/shift_reference.tcl > $(REFERENCE_BUILD)/logs/shift_reference_$$corner.log 2>&1 || \
	        { tail -n 20 $(REFERENCE_BUILD)/logs/shift_reference_$$corner.log; rm -f $$out; exit 1; }; \
	    cat $$out; \
	done

# The tables of the specification's section on the known risks and the
# reasons of the skew schedule are written from the two reports, naming the
# run whose layout they timed (RISK_RUN=r12).
risk-doc:
	@test -n "$(RISK_RUN)" || { echo "risk-doc: name the run of the layout, such as RISK_RUN=r12"; exit 1; }
	python3 scripts/risk_table.py doc $(RISK_DIR)/risk_ss.txt $(RISK_DIR)/risk_ff.txt --run $(RISK_RUN) \
	    $(if $(RISK_SPEC),--spec $(RISK_SPEC)) --schedule $(SKEW_SCHEDULE)

# ============================================================================
# Hold buffers
# ============================================================================

.PHONY: hold-buffers

HOLDBUF_DIR     := build/holdbuf
HOLDBUF_DB      ?= $(FLOW_BUILD)/final.odb
HOLDBUF_OFFSETS ?= 10 20 30 40

# The cause of each hold buffer of a routed database. Hold is timed at FF
# and setup at SS, one session a corner and mode, and the database is only
# read.
hold-buffers:
	@test -f $(HOLDBUF_DB) || { echo "hold-buffers: no $(HOLDBUF_DB)"; exit 1; }
	@mkdir -p $(HOLDBUF_DIR)
	@for session in ff_func ff_shift ss_func ss_shift; do \
	    rm -f $(HOLDBUF_DIR)/$$session.txt; \
	    HOLDBUF_STEP=time HOLDBUF_CORNER=$${session%_*} HOLDBUF_MODE=$${session#*_} HOLDBUF_DB=$(HOLDBUF_DB) \
	        HOLDBUF_OUT=$(HOLDBUF_DIR)/$$session.txt $(PNR) $(PNR_FLAGS) scripts/hold_buffers.tcl \
	        > $(HOLDBUF_DIR)/$$session.log 2>&1 || \
	        { tail -n 20 $(HOLDBUF_DIR)/$$session.log; rm -f $(HOLDBUF_DIR)/$$session.txt; exit 1; }; \
	done
	@rm -f $(HOLDBUF_DIR)/table.txt $(HOLDBUF_DIR)/summary.txt
	@HOLDBUF_STEP=table HOLDBUF_DIR=$(HOLDBUF_DIR) HOLDBUF_OFFSETS="$(HOLDBUF_OFFSETS)" \
	    $(PNR) $(PNR_FLAGS) scripts/hold_buffers.tcl > $(HOLDBUF_DIR)/table.log 2>&1 || \
	    { tail -n 20 $(HOLDBUF_DIR)/table.log; exit 1; }
	@cat $(HOLDBUF_DIR)/summary.txt

# ============================================================================
# Clock-gate enables
# ============================================================================

.PHONY: gate-enables gate-enables-bad

ENABLE_DIR ?= build/enables

# The worst setup and hold slack at the enables of each macro group's clock
# gates, one session a corner and mode, on the final database as it stands.
gate-enables:
	@test -f $(FLOW_BUILD)/final.odb || { echo "gate-enables: no $(FLOW_BUILD)/final.odb"; exit 1; }
	@mkdir -p $(ENABLE_DIR)
	@for session in ss_func ff_func ss_shift ff_shift; do \
	    rm -f $(ENABLE_DIR)/$$session.txt; \
	    GATE_CORNER=$${session%_*} GATE_MODE=$${session#*_} GATE_OUT=$(ENABLE_DIR)/$$session.txt \
	        $(PNR) $(PNR_FLAGS) scripts/gate_enables.tcl > $(ENABLE_DIR)/$$session.log 2>&1 || \
	        { tail -n 20 $(ENABLE_DIR)/$$session.log; exit 1; }; \
	    cat $(ENABLE_DIR)/$$session.txt; echo; \
	done

# The script must stop when a group's gates have no pin of the name it
# asks for, rather than report a group without gates.
gate-enables-bad:
	@test -f $(FLOW_BUILD)/final.odb || { echo "gate-enables-bad: no $(FLOW_BUILD)/final.odb"; exit 1; }
	@mkdir -p $(ENABLE_DIR)
	@if GATE_CORNER=ss GATE_MODE=func GATE_PIN=ENB GATE_OUT=$(ENABLE_DIR)/bad.txt \
	    $(PNR) $(PNR_FLAGS) scripts/gate_enables.tcl > $(ENABLE_DIR)/bad.log 2>&1; then \
	    echo "gate-enables passed with a pin name that no gate has"; exit 1; fi
	@grep -m 1 "no clock gate of PT" $(ENABLE_DIR)/bad.log || { tail -n 20 $(ENABLE_DIR)/bad.log; exit 1; }
	@echo "gate-enables rejects a pin name that no gate has"

# ============================================================================
# Flow gate
# ============================================================================

.PHONY: flow-gate flow-gate-bad

GATE_DIR := build/gate

# The newest stage database is judged, so that a final database left by an
# earlier run never stands in for a later stage.
gate_database = $$(ls -t $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/[0-9]_*.odb 2>/dev/null | head -n 1)

# One session a corner. Each prints one PASS or FAIL line an item into its
# results file, and a FAIL passes only if signoff/pending lists it.
# Input ports that the design leaves unread, from the structure allow-list
# of the release's sign-off configuration
GATE_CONFIG ?= signoff/mpd.toml
GATE_UNREAD_INPUTS = $$(python3 -c 'import tomllib; c = tomllib.load(open("$(GATE_CONFIG)", "rb")); \
    print(" ".join(n for a in c.get("allow", []) if a["what"] == "unread_input" for n in a["names"]))')

define run_gate
	GATE_CORNER=$(1) GATE_DB=$(2) GATE_RESULTS=$(3) SDC=$(4) GATE_UNREAD_INPUTS="$(GATE_UNREAD_INPUTS)" \
	    $(PNR) $(PNR_FLAGS) scripts/flow_gate.tcl > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }; \
	grep -E "^(PASS|FAIL|INFO)" $(5)
endef

flow-gate:
	@mkdir -p $(GATE_DIR)
	@database=$(gate_database); \
	if [ -z "$$database" ]; then echo "flow-gate: no stage database in $(FLOW_BUILD)"; exit 1; fi; \
	for corner in ss ff; do \
	    rm -f $(GATE_DIR)/$$corner.txt; \
	    $(call run_gate,$$corner,$$database,$(GATE_DIR)/$$corner.txt,$(SDC),$(GATE_DIR)/$$corner.log); \
	done; \
	sh scripts/flow_gate_check.sh signoff/pending $(GATE_DIR)/ss.txt $(GATE_DIR)/ff.txt

# A copy of the constraints without apb_clk leaves its registers unconstrained
# and its later references matching nothing, so the gate must fail.
flow-gate-bad:
	@mkdir -p $(GATE_DIR)/bad
	@grep -v "^create_clock -name apb_clk " $(SDC) > $(GATE_DIR)/bad/no_apb_clk.sdc
	@if cmp -s $(SDC) $(GATE_DIR)/bad/no_apb_clk.sdc; then echo "flow-gate-bad: $(SDC) has no apb_clk to remove"; exit 1; fi
	@database=$(gate_database); \
	if [ -z "$$database" ]; then echo "flow-gate-bad: no stage database in $(FLOW_BUILD)"; exit 1; fi; \
	rm -f $(GATE_DIR)/bad/ss.txt; \
	$(call run_gate,ss,$$database,$(GATE_DIR)/bad/ss.txt,$(GATE_DIR)/bad/no_apb_clk.sdc,$(GATE_DIR)/bad/ss.log)
	@if sh scripts/flow_gate_check.sh signoff/pending $(GATE_DIR)/bad/ss.txt; then \
	    echo "flow-gate passed constraints without apb_clk"; exit 1; fi
	@grep -q "^FAIL flow_unconstrained " $(GATE_DIR)/bad/ss.txt || \
	    { echo "flow-gate-bad: the apb_clk registers were not found unconstrained"; exit 1; }
	@echo "flow-gate rejects the constraints without apb_clk"

# ============================================================================
# Model and bench
# ============================================================================

model:
	$(MAKE) -C formal

# Kit cells that the RTL instantiates (the test clock multiplexers, and the
# clock gates of release 1.3). The kit ships Verilog for its RVT cells only,
# so the LVT names are made at run time from those files, outside the
# repository.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS   := build/sim/kit_cells_lvt.v
SIM_KIT     := $(addprefix $(KIT_VERILOG)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

$(SIM_CELLS): $(SIM_KIT)
	@mkdir -p $(@D)
	cat $(SIM_KIT) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

# Each run of the testbench is one entry of the bench's plusargs in
# DESIGN_JSON, compiled and run by the simulator with its own log. A run
# passes when the simulator exits 0, its log shows no $error, $fatal or
# failed assertion, and its last verdict line is BENCH PASS. BENCH_RTL is
# put before the RTL paths to run a copy of the RTL, and BENCH_ONLY names
# the plusargs of a single run.
BENCH_DIR   ?= build/bench
BENCH_RTL   ?=
BENCH_ONLY  ?=
DESIGN_JSON ?= design.json
design_json  = python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))'

define bench_files
mkdir -p $(BENCH_DIR); \
{ ls macros/*.sv; echo $(SIM_CELLS); \
  $(call design_json,"\n".join(["$(BENCH_RTL)" + f for f in d["files"]] + d["bench"]["files"])); } > $(BENCH_DIR)/files.f
endef

bench: $(SIM_CELLS)
	@$(bench_files)
	@failed=0; \
	top=$$($(call design_json,d["bench"]["top"])); \
	period=$$($(call design_json,d["clocks"][0]["period_ns"])); \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    if $(SIM) $(SIM_FLAGS) -f $(BENCH_DIR)/files.f --top $$top $$args +period_ns=$$period > $$log 2>&1 \
	        && ! grep -qE '$(SIM_ERROR_LINES)' $$log \
	        && ! grep -q 'BENCH FAIL' $$log \
	        && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ]; \
	    then echo "PASS $$args"; \
	    else echo "FAIL $$args ($$log)"; grep -m 1 -A 1 -E '$(SIM_ERROR_LINES)' $$log; failed=1; fi; \
	done < <(if [ -n "$(BENCH_ONLY)" ]; then echo "$(BENCH_ONLY)"; \
	         else $(call design_json,"\n".join(d["bench"]["plusargs"])); fi); \
	exit $$failed

# Mutant 0 of the sign-off draw holds the lookup term of the ingress entry
# select at 1, so the interface table is read on cycles whose data is never
# used. Only the RTL assertion on table collisions sees it, so a copy of the
# RTL with the mutant must fail a run on that assertion.
BAD_RUN := +test=toggle

bench-bad: $(SIM_CELLS) tests/cases/mutant0_lookup.patch
	@rm -rf $(BENCH_DIR)/bad
	@mkdir -p $(BENCH_DIR)/bad
	cp -r rtl $(BENCH_DIR)/bad/rtl
	patch -d $(BENCH_DIR)/bad -p1 < tests/cases/mutant0_lookup.patch
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_DIR)/bad BENCH_RTL=$(BENCH_DIR)/bad/ \
	    BENCH_ONLY='$(BAD_RUN)' > $(BENCH_DIR)/bad/bench.log 2>&1; then \
	    echo "bench passed the RTL with mutant 0"; exit 1; fi
	@cat $(BENCH_DIR)/bad/bench.log
	@log=$(BENCH_DIR)/bad/$$(echo "$(BAD_RUN)" | tr -d '+' | tr ' =' '_-').log; \
	if ! grep -A 1 -E '$(SIM_ERROR_LINES)' $$log | grep -q 'a_it_collision'; then \
	    echo "bench-bad: no failure of a_it_collision in $$log"; exit 1; fi
	@echo "bench rejects mutant 0 on a_it_collision"

# ============================================================================
# Scan shift and reset checks
# ============================================================================

include tools/sim_checks.mk

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

SCAN_DIR    := build/scan
SCAN_DB     ?= $(FLOW_BUILD)/4_place.odb
XCHECK_DIR  := build/xcheck
KIT_MODELS  := $(addprefix $(KIT_VERILOG)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                 OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# The kit models RVT cells only. LVT and SLVT cells get renamed copies.
build/%/kit_cells_L.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_MODELS) > $@

build/%/kit_cells_SL.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_MODELS) > $@

# The netlist is written again when the database or the script changes, and
# SCAN_DB may name any stage from placement on.
$(SCAN_DIR)/netlist.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR) $(SCAN_DB)"; sha256sum $(SCAN_DB) scripts/write_netlist.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_DIR)/netlist.stamp: $(SCAN_DB)

$(SCAN_DIR)/mpd_scan.v: $(SCAN_DIR)/netlist.stamp
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ $(PNR) $(PNR_FLAGS) scripts/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }
	@test -s $@

$(SCAN_DIR)/chains.txt: $(SCAN_DIR)/mpd_scan.v scripts/scan_chains.tcl
	tclsh scripts/scan_chains.tcl $< $@

# $(call scan_files,NETLIST,LIST)
define scan_files
	{ ls macros/*.sv; echo $(KIT_MODELS) | tr ' ' '\n'; \
	  echo $(SCAN_DIR)/kit_cells_L.v $(SCAN_DIR)/kit_cells_SL.v $(1) tests/scan/scan_shift_tb.sv | tr ' ' '\n'; } > $(2)
endef

scan_inputs := $(SCAN_DIR)/chains.txt $(SCAN_DIR)/kit_cells_L.v $(SCAN_DIR)/kit_cells_SL.v \
               tests/scan/scan_shift_tb.sv

# Every chain shifts a pattern of its own in shift mode and is compared bit
# for bit at its scan output, with the length and polarity of chains.txt.
scan-sim: $(scan_inputs)
	@$(call scan_files,$(SCAN_DIR)/mpd_scan.v,$(SCAN_DIR)/files.f)
	@start=$$(date +%s); \
	$(call sim_gates,$(SCAN_DIR)/files.f,scan_shift_tb,+chains=$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/scan_sim.log); \
	status=$$?; \
	grep -E "^(scan shift|chain|mismatch|SCAN)" $(SCAN_DIR)/scan_sim.log; \
	echo "scan-sim took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A copy of the netlist with two scan inputs swapped, which drops one flop
# from its chain, must fail both the simulation and the chain trace.
scan-sim-bad: $(scan_inputs)
	@mkdir -p $(SCAN_DIR)/bad
	tclsh tests/scan/break_chain.tcl $(SCAN_DIR)/mpd_scan.v $(SCAN_DIR)/bad/mpd_scan.v
	@$(call scan_files,$(SCAN_DIR)/bad/mpd_scan.v,$(SCAN_DIR)/bad/files.f)
	@if $(call sim_gates,$(SCAN_DIR)/bad/files.f,scan_shift_tb,+chains=$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/bad/scan_sim.log); then \
	    echo "scan-sim passed a netlist with a broken chain"; exit 1; fi
	@grep -E "^SCAN FAIL" $(SCAN_DIR)/bad/scan_sim.log || { tail -n 20 $(SCAN_DIR)/bad/scan_sim.log; exit 1; }
	@grep -E "^mismatch" $(SCAN_DIR)/bad/scan_sim.log | head -n 3
	@grep -E "^chain" $(SCAN_DIR)/bad/scan_sim.log | grep -v " 0 mismatches"
	@if tclsh scripts/scan_chains.tcl $(SCAN_DIR)/bad/mpd_scan.v $(SCAN_DIR)/bad/chains.txt > $(SCAN_DIR)/bad/chains.log 2>&1; then \
	    echo "the chain trace passed a netlist with a broken chain"; exit 1; fi
	@cat $(SCAN_DIR)/bad/chains.log
	@echo "scan-sim rejects the broken chain"

# The RTL and the synthesized netlist run from X through a power-on reset
# and then each reset alone. No control output may be unknown once its
# domain's reset has acted.
xcheck_rtl_files = { ls macros/*.sv; echo $(XCHECK_DIR)/kit_cells_L.v; \
                     echo $(1) tests/xcheck/reset_x_tb.sv | tr ' ' '\n'; } > $(2)

# $(call run_xcheck,SIM_CALL,FILE_LIST,LOG,NAME)
run_xcheck = ( start=$$(date +%s); \
	$(call $(1),$(2),reset_x_tb,,$(3)); \
	status=$$?; \
	grep -E "^(reset check|XCHECK)| ns  " $(3); \
	echo "xcheck on $(4) took $$(( $$(date +%s) - start )) s"; \
	exit $$status )

xcheck: $(RTL_FILES) $(SYNTH_NETLIST) $(XCHECK_DIR)/kit_cells_L.v $(XCHECK_DIR)/kit_cells_SL.v \
        tests/xcheck/reset_x_tb.sv
	@$(call xcheck_rtl_files,$(RTL_FILES),$(XCHECK_DIR)/rtl_files.f)
	@{ ls macros/*.sv; echo $(KIT_MODELS) | tr ' ' '\n'; \
	   echo $(XCHECK_DIR)/kit_cells_L.v $(XCHECK_DIR)/kit_cells_SL.v $(SYNTH_NETLIST) \
	        tests/xcheck/reset_x_tb.sv | tr ' ' '\n'; } > $(XCHECK_DIR)/netlist_files.f
	@failed=0; \
	$(call run_xcheck,sim_rtl,$(XCHECK_DIR)/rtl_files.f,$(XCHECK_DIR)/rtl.log,RTL) || failed=1; \
	$(call run_xcheck,sim_gates,$(XCHECK_DIR)/netlist_files.f,$(XCHECK_DIR)/netlist.log,$(SYNTH_NETLIST)) || failed=1; \
	exit $$failed

# A copy of the RTL whose error log count has lost its reset must fail.
xcheck-bad: $(RTL_FILES) $(XCHECK_DIR)/kit_cells_L.v tests/xcheck/reset_x_tb.sv \
            tests/xcheck/errlog_no_reset.patch
	@rm -rf $(XCHECK_DIR)/bad
	@mkdir -p $(XCHECK_DIR)/bad
	cp -r rtl $(XCHECK_DIR)/bad/rtl
	patch -d $(XCHECK_DIR)/bad -p1 < tests/xcheck/errlog_no_reset.patch
	@$(call xcheck_rtl_files,$(addprefix $(XCHECK_DIR)/bad/,$(RTL_FILES)),$(XCHECK_DIR)/bad/rtl_files.f)
	@if $(call sim_rtl,$(XCHECK_DIR)/bad/rtl_files.f,reset_x_tb,,$(XCHECK_DIR)/bad/rtl.log); then \
	    echo "xcheck passed RTL with a reset removed"; exit 1; fi
	@grep -E "^(reset check|XCHECK FAIL)" $(XCHECK_DIR)/bad/rtl.log || { tail -n 20 $(XCHECK_DIR)/bad/rtl.log; exit 1; }
	@grep -E "unknown:" $(XCHECK_DIR)/bad/rtl.log | head -n 5
	@echo "xcheck rejects the RTL without the error log reset"

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: handoff handoff-commit handoff-check handoff-check-bad

HANDOFF_DIR       := build/handoff
HANDOFF_FLOW      ?= $(FLOW_BUILD)
HANDOFF_COMMIT    ?= handoff
HANDOFF_CHECK     := $(HANDOFF_DIR)/check
HANDOFF_CORNERS   := ss tt ff
HANDOFF_SDC       := $(HANDOFF_DIR)/mpd_func.sdc
HANDOFF_TOP       := tests/handoff/mpd_top.v
HANDOFF_LIBS      := $(foreach corner,$(HANDOFF_CORNERS),mpd_$(corner).lib)
HANDOFF_LAYOUT    := $(addprefix $(HANDOFF_DIR)/,mpd.lef mpd.v mpd_pg.v mpd_scan.txt)
HANDOFF_SPARES    ?=
HANDOFF_VIEWS     := $(HANDOFF_LAYOUT) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LIBS) mpd.gds mpd.spef \
                     mpd_func.sdc mpd_shift.sdc skew_schedule.csv $(HANDOFF_SPARES))
HANDOFF_COMMITTED := mpd.lef $(HANDOFF_LIBS) $(HANDOFF_SPARES)

# The views read HANDOFF_FLOW (build/flow, or the ECO's build) as it stands
# and never start a flow stage, so make gds comes first. A stamp holds a
# hash of the routed files.
handoff_inputs.routed := $(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.spef
handoff_inputs.gds    := $(HANDOFF_FLOW)/final.gds

$(HANDOFF_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR)"; sha256sum $(handoff_inputs.$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call run_handoff,NAME,ENVIRONMENT,SCRIPT)
define run_handoff
	@mkdir -p $(HANDOFF_DIR)/logs
	@start=$$(date +%s); \
	if ! FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(TOOL_THREADS) $(2) \
	    $(PNR) $(PNR_FLAGS) scripts/$(3) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; fi; \
	echo "handoff $(1) took $$(( $$(date +%s) - start )) s"
endef

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/mpd.gds: $(HANDOFF_DIR)/gds.stamp
	cp $(HANDOFF_FLOW)/final.gds $@

$(HANDOFF_DIR)/mpd.spef: $(HANDOFF_DIR)/routed.stamp
	cp $(HANDOFF_FLOW)/final.spef $@

# A speed grade's copy sets its core period at the top, since the
# constraints take 952 ps where nothing else sets it.
$(HANDOFF_DIR)/mpd_func.sdc: $(SDC)
	@mkdir -p $(@D)
	{ $(if $(MPD_CORE_PERIOD),printf '%s\n' '# Speed grade' 'set ::env(MPD_CORE_PERIOD) $(MPD_CORE_PERIOD)' '';) cat $<; } > $@

$(HANDOFF_DIR)/mpd_shift.sdc: constraints/mpd_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/skew_schedule.csv: $(SKEW_SCHEDULE)
	@mkdir -p $(@D)
	cp $< $@

# The spare list of a layout with islands, for the ECO team
$(HANDOFF_DIR)/mpd_spares.csv: $(HANDOFF_DIR)/routed.stamp scripts/spare_check.py spare/island.csv
	@mkdir -p $(@D)
	python3 scripts/spare_check.py $(HANDOFF_FLOW)/final.def $(CHECK_LEFS) $(ISLAND_ARGS) --list $@ \
	    > $(HANDOFF_DIR)/logs/spares.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/spares.log; exit 1; }

# The tool's own stamp line is dropped from the committed views, which carry
# the project's header instead.
$(HANDOFF_LAYOUT) &: $(HANDOFF_DIR)/routed.stamp $(HANDOFF_SDC) scripts/handoff_views.tcl scripts/handoff_common.tcl
	$(call run_handoff,views,HANDOFF_CORNER=ss SDC=$(HANDOFF_SDC),handoff_views.tcl)
	sed -i '/generated-by: /d' $(HANDOFF_DIR)/mpd.lef

# The models take the functional constraints without their driving cells,
# which the model would count into every arc from a clock pin.
$(HANDOFF_DIR)/model/mpd_func.sdc: $(HANDOFF_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@ still sets a driving cell"; rm $@; exit 1; fi

$(HANDOFF_DIR)/mpd_%.lib: $(HANDOFF_DIR)/routed.stamp $(HANDOFF_DIR)/model/mpd_func.sdc \
                          scripts/handoff_model.tcl scripts/handoff_common.tcl
	$(call run_handoff,model_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/model/mpd_func.sdc HANDOFF_OUT=$@,handoff_model.tcl)
	sed -i '/generated-by: /d' $@

# Only the abstract and the models are committed, and only after the check.
handoff-commit: handoff-check
	@mkdir -p $(HANDOFF_COMMIT)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) $(HANDOFF_COMMIT)/

# ============================================================================
# Hand-off check
# ============================================================================

# Each model and the abstract stand for the block in an empty top, under the
# functional constraints with port delays fixed against the clock pins.
# The flat block is timed with the same delays, one session a corner, and
# every port of a group must agree within the tolerance. The models
# interpolate tables over slew and load and lump each pin's wire, which
# moved no port by more than 1.2 ps on this layout. A driving cell in the
# model moved every clock arc by 25 ps, and mixed corners by hundreds.
HANDOFF_CHECK_CORNERS := ss tt ff
HANDOFF_TOLERANCE     := 3.0

# The reset pins' bound ignores clock latency, which the models have folded
# into their check arcs, so the views read that setup slack too high.
HANDOFF_LISTED        := rst_in:setup

handoff_flat_inputs := $(HANDOFF_DIR)/routed.stamp $(HANDOFF_DIR)/mpd.spef $(HANDOFF_SDC) \
                       scripts/handoff_flat.tcl scripts/handoff_common.tcl

$(HANDOFF_CHECK)/flat_%.txt $(HANDOFF_CHECK)/budgets_%.sdc: $(handoff_flat_inputs)
	@mkdir -p $(HANDOFF_CHECK)
	$(call run_handoff,flat_$*,HANDOFF_CORNER=$* HANDOFF_BUDGETS=absolute SDC=$(HANDOFF_SDC) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/mpd.spef HANDOFF_RESULTS=$(HANDOFF_CHECK)/flat_$*.txt \
	    HANDOFF_BUDGET_FILE=$(HANDOFF_CHECK)/budgets_$*.sdc,handoff_flat.tcl)

$(HANDOFF_CHECK)/reference_%.txt: $(handoff_flat_inputs)
	@mkdir -p $(HANDOFF_CHECK)
	$(call run_handoff,reference_$*,HANDOFF_CORNER=$* HANDOFF_BUDGETS=reference SDC=$(HANDOFF_SDC) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/mpd.spef HANDOFF_RESULTS=$@,handoff_flat.tcl)

# $(call run_top,CORNER,LIBERTY,RESULTS,LOG)
define run_top
	FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(TOOL_THREADS) HANDOFF_CORNER=$(1) HANDOFF_LIB=$(2) \
	    HANDOFF_LEF=$(HANDOFF_DIR)/mpd.lef HANDOFF_TOP=$(HANDOFF_TOP) SDC=$(HANDOFF_SDC) \
	    HANDOFF_BUDGET_FILE=$(HANDOFF_CHECK)/budgets_$(1).sdc HANDOFF_FLAT=$(HANDOFF_CHECK)/flat_$(1).txt \
	    HANDOFF_REFERENCE=$(HANDOFF_CHECK)/reference_$(1).txt HANDOFF_RESULTS=$(3) \
	    HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_LISTED="$(HANDOFF_LISTED)" \
	    $(PNR) $(PNR_FLAGS) scripts/handoff_top.tcl > $(4) 2>&1
endef

# $(call show_session,LOG): its verdict lines, and its end where it stopped
define show_session
	grep -E "^(PASS|FAIL|MISS|INFO)" $(1); \
	grep -qE "^handoff_[a-z]+: all checks passed" $(1) || { failed=1; tail -n 3 $(1); }
endef

# The chains are traced again in the netlist, by the project's own tracer.
$(HANDOFF_CHECK)/chains.txt: $(HANDOFF_DIR)/mpd.v scripts/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_chains.tcl $< $@ > $(HANDOFF_CHECK)/chains.log 2>&1 || { cat $(HANDOFF_CHECK)/chains.log; exit 1; }

handoff-check: handoff $(HANDOFF_CHECK)/chains.txt $(foreach corner,$(HANDOFF_CHECK_CORNERS), \
                   $(HANDOFF_CHECK)/flat_$(corner).txt $(HANDOFF_CHECK)/reference_$(corner).txt)
	@failed=0; start=$$(date +%s); \
	FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(TOOL_THREADS) HANDOFF_LEF=$(HANDOFF_DIR)/mpd.lef \
	    $(PNR) $(PNR_FLAGS) scripts/handoff_lef.tcl > $(HANDOFF_CHECK)/lef.log 2>&1; \
	$(call show_session,$(HANDOFF_CHECK)/lef.log); \
	FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(TOOL_THREADS) HANDOFF_CHAINS=$(HANDOFF_CHECK)/chains.txt \
	    $(PNR) $(PNR_FLAGS) scripts/handoff_netlist.tcl > $(HANDOFF_CHECK)/netlist.log 2>&1; \
	$(call show_session,$(HANDOFF_CHECK)/netlist.log); \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	    $(call run_top,$$corner,$(HANDOFF_DIR)/mpd_$$corner.lib,$(HANDOFF_CHECK)/top_$$corner.txt,$(HANDOFF_CHECK)/top_$$corner.log); \
	    $(call show_session,$(HANDOFF_CHECK)/top_$$corner.log); \
	done; \
	echo "handoff-check took $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# Three damaged copies must each fail: the slow model without the late
# clock-to-output arc of one submission output, the abstract with one pin
# moved, and the scan description with one chain a flop short.
HANDOFF_BAD     := $(HANDOFF_DIR)/bad
HANDOFF_BAD_PIN := sq_data[100]

handoff-check-bad: handoff $(HANDOFF_CHECK)/chains.txt $(HANDOFF_CHECK)/flat_ss.txt $(HANDOFF_CHECK)/reference_ss.txt
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	tclsh tests/handoff/drop_arc.tcl $(HANDOFF_DIR)/mpd_ss.lib '$(HANDOFF_BAD_PIN)' $(HANDOFF_BAD)/mpd_ss.lib
	@if $(call run_top,ss,$(HANDOFF_BAD)/mpd_ss.lib,$(HANDOFF_BAD)/top_ss.txt,$(HANDOFF_BAD)/top_ss.log); then \
	    echo "handoff-check passed a model without an arc"; exit 1; fi
	@grep -E "^FAIL" $(HANDOFF_BAD)/top_ss.log || { tail -n 20 $(HANDOFF_BAD)/top_ss.log; exit 1; }
	@grep -E "^FAIL ss setup sq_out " $(HANDOFF_BAD)/top_ss.log | grep -qF "at $(HANDOFF_BAD_PIN) " || \
	    { echo "handoff-check-bad: the miss is not at $(HANDOFF_BAD_PIN)"; exit 1; }
	tclsh tests/handoff/damage_view.tcl lef $(HANDOFF_DIR)/mpd.lef $(HANDOFF_BAD)/mpd.lef
	@if FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(TOOL_THREADS) HANDOFF_LEF=$(HANDOFF_BAD)/mpd.lef \
	    $(PNR) $(PNR_FLAGS) scripts/handoff_lef.tcl > $(HANDOFF_BAD)/lef.log 2>&1; then \
	    echo "handoff-check passed an abstract with a moved pin"; exit 1; fi
	@grep -E "^FAIL lef: .* apb_clk has other shapes" $(HANDOFF_BAD)/lef.log || { tail -n 20 $(HANDOFF_BAD)/lef.log; exit 1; }
	@mkdir -p $(HANDOFF_BAD)/scan
	tclsh tests/handoff/damage_view.tcl scan $(HANDOFF_DIR)/mpd_scan.txt $(HANDOFF_BAD)/scan/mpd_scan.txt
	@cp $(HANDOFF_DIR)/mpd_pg.v $(HANDOFF_DIR)/mpd_shift.sdc $(HANDOFF_BAD)/scan/
	@if FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_BAD)/scan HANDOFF_THREADS=$(TOOL_THREADS) HANDOFF_CHAINS=$(HANDOFF_CHECK)/chains.txt \
	    $(PNR) $(PNR_FLAGS) scripts/handoff_netlist.tcl > $(HANDOFF_BAD)/scan.log 2>&1; then \
	    echo "handoff-check passed a scan description with a short chain"; exit 1; fi
	@grep -E "^FAIL scan: .* differing at scan_in" $(HANDOFF_BAD)/scan.log || { tail -n 20 $(HANDOFF_BAD)/scan.log; exit 1; }
	@echo "handoff-check rejects the model without the arc of $(HANDOFF_BAD_PIN), the moved pin and the short chain"

# ============================================================================
# Release 1.1 functional ECO
# ============================================================================

# The frozen RTL, bench and model of release 1.0 stay as they are. Release
# 1.1 is the patches of eco/, applied in order to a copy under build/eco/src,
# never to the tree. The copy is made again when a patch or a copied file
# changes its content.
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED   := rtl tb model
ECO_JSON     := eco/design.json

.PHONY: eco-src eco-bench

$(ECO_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCHES); find $(ECO_COPIED) -type f | sort | xargs sha256sum; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/done: $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/done

# The bench of release 1.1 runs the patched bench and model on the patched RTL.
eco-bench: $(ECO_SRC)/done
	@$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_JSON) BENCH_DIR=$(ECO_DIR)/bench

# ============================================================================
# Flush poll probe
# ============================================================================

# The flush run of release 1.1's bench under Verilator, the simulator of
# sign-off's bench check, and under the team's simulator, each on a copy of
# the bench that prints every STATUS poll of wait_flushed with the open
# contexts it read. The two traces must agree poll for poll, so that the
# loop is shown to see each value that its poll returns in both. The bench
# itself is not changed. flush-probe-bad drops one poll from a copy of the
# Verilator trace, which the comparison must reject.
PROBE_DIR   := build/flush_probe
PROBE_ARGS  := +test=flush +period_ns=0.952

.PHONY: flush-probe flush-probe-bad

$(PROBE_DIR)/src.done: $(ECO_SRC)/done scripts/flush_probe.py
	@rm -rf $(PROBE_DIR)/src
	@mkdir -p $(PROBE_DIR)/src
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(PROBE_DIR)/src/
	python3 scripts/flush_probe.py instrument $(PROBE_DIR)/src/tb/mpd_tb_env.sv
	@touch $@

$(PROBE_DIR)/files.f: $(PROBE_DIR)/src.done $(SIM_CELLS)
	@{ ls macros/*.sv; echo $(SIM_CELLS); \
	   python3 -c 'import json; d = json.load(open("$(ECO_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	   | sed 's#^$(ECO_SRC)/#$(PROBE_DIR)/src/#'; } > $@

$(PROBE_DIR)/verilator.log: $(PROBE_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top mpd_tb -j $(TOOL_THREADS) \
	    -Mdir $(PROBE_DIR)/obj -f $(PROBE_DIR)/files.f -o mpd_tb > $(PROBE_DIR)/verilator_build.log 2>&1 \
	    || { tail -n 20 $(PROBE_DIR)/verilator_build.log; exit 1; }
	$(PROBE_DIR)/obj/mpd_tb $(PROBE_ARGS) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

$(PROBE_DIR)/team.log: $(PROBE_DIR)/files.f
	$(SIM) $(SIM_FLAGS) -f $(PROBE_DIR)/files.f --top mpd_tb $(PROBE_ARGS) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

flush-probe: $(PROBE_DIR)/verilator.log $(PROBE_DIR)/team.log
	python3 scripts/flush_probe.py compare $(PROBE_DIR)/verilator.log $(PROBE_DIR)/team.log

flush-probe-bad: $(PROBE_DIR)/verilator.log $(PROBE_DIR)/team.log
	awk '/^FLUSH_POLL / && !dropped { dropped = 1; next } { print }' $(PROBE_DIR)/verilator.log > $(PROBE_DIR)/dropped.log
	@if python3 scripts/flush_probe.py compare $(PROBE_DIR)/dropped.log $(PROBE_DIR)/team.log; then \
	    echo "flush-probe passed a trace with a poll dropped"; exit 1; fi
	@echo "flush-probe rejects the trace with a poll dropped"

# ============================================================================
# Release 1.1 layout
# ============================================================================

# The patched sources at the core period of release 1.0, synthesized and
# laid out afresh with the flow of release 1.0, in its outline and pins.
# make eco-gds, eco-check-floorplan and so on run the target of the same
# name so. The skew schedule is that of release 1.0 in a file of its own,
# whose as-built columns the clock report of release 1.1 writes.
ECO_FLOW     := $(ECO_DIR)/flow
ECO_SETTINGS := eco/settings.tcl
ECO_SCHEDULE := signoff/skew_schedule_eco.csv
ECO_RTL_LIST  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')
ECO_VARS      = FLOW_BUILD=$(ECO_FLOW) NETLIST=$(ECO_DIR)/synth/mpd_synth.v \
                SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_LIST)" DESIGN_JSON=$(ECO_JSON) \
                FLOW_GRADE=$(ECO_SETTINGS) FLOW_GRADE_INPUTS="$(ECO_SETTINGS) $(FAST_PIN_TABLE)" \
                SKEW_SCHEDULE=$(ECO_SCHEDULE) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_COMMIT=handoff/1.1 \
                GATE_DIR=$(ECO_DIR)/gate GATE_CONFIG=signoff/mpd_eco.toml SCAN_DIR=$(ECO_DIR)/scan XCHECK_DIR=$(ECO_DIR)/xcheck \
                EQUIV_DIR=$(ECO_DIR)/equiv BENCH_DIR=$(ECO_DIR)/bench RISK_DIR=$(ECO_DIR)/risk \
                HOLDBUF_DIR=$(ECO_DIR)/holdbuf RISK_SPEC= DOC_PICTURE=doc/layout_1_1.png \
                DOC_PICTURE_ROUTED=doc/layout_routed_1_1.png

eco-%: $(ECO_SRC)/done FORCE
	@$(MAKE) --no-print-directory $* $(ECO_VARS)

# The checks of release 1.1 on its routed database, as for release 1.0
.PHONY: eco-checks
eco-checks: $(ECO_SRC)/done
	@failed=0; \
	for check in "clock-report CLOCK_DB=$(ECO_FLOW)/final.odb" check-floorplan flow-gate equiv xcheck \
	             handoff-check "scan-sim SCAN_DB=$(ECO_FLOW)/final.odb"; do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(ECO_VARS) || { failed=1; echo "== $$check FAILED"; }; \
	done; \
	exit $$failed

# ============================================================================
# Release 1.2 speed grade
# ============================================================================

# The function of release 1.1 at a core period of 869 ps, laid out afresh
# in the outline and pins of release 1.0. Every flow stage and check of
# release 1.0 runs unchanged on its own build folder, with the settings of
# fast/grade.mk. make fast-gds, fast-check-floorplan, fast-clock-report and
# so on run the target of the same name so.
include fast/grade.mk

FAST_DIR      := build/fast
FAST_JSON     := fast/design.json
FAST_VARS      = FLOW_BUILD=$(FAST_DIR)/flow NETLIST=$(FAST_DIR)/synth/mpd_synth.v \
                 SYNTH_DIR=$(FAST_DIR)/synth RTL_FILES="$(ECO_RTL_LIST)" DESIGN_JSON=$(FAST_JSON) \
                 MPD_CORE_PERIOD=$(FAST_CORE_PERIOD) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) FLOW_GRADE=$(FAST_FLOW_SETTINGS) \
                 FLOW_GRADE_INPUTS="$(FAST_FLOW_SETTINGS) $(FAST_PIN_TABLE)" \
                 SKEW_SCHEDULE=$(FAST_SCHEDULE) HANDOFF_DIR=$(FAST_DIR)/handoff HANDOFF_COMMIT=handoff/1.2 \
                 GATE_DIR=$(FAST_DIR)/gate GATE_CONFIG=signoff/mpd_fast.toml SCAN_DIR=$(FAST_DIR)/scan XCHECK_DIR=$(FAST_DIR)/xcheck \
                 EQUIV_DIR=$(FAST_DIR)/equiv BENCH_DIR=$(FAST_DIR)/bench RISK_DIR=$(FAST_DIR)/risk \
                 HOLDBUF_DIR=$(FAST_DIR)/holdbuf RISK_SPEC= DOC_PICTURE=doc/layout_1_2.png \
                 DOC_PICTURE_ROUTED=doc/layout_routed_1_2.png

# The grade's pin table is generated from the rebuilt release 1.0 layout,
# whose pins the grade keeps, and committed.
.PHONY: fast-pin-table
fast-pin-table: $(FLOW_BUILD)/final.odb scripts/pin_table.py
	python3 scripts/pin_table.py $(FLOW_BUILD)/final.def --out $(FAST_PIN_TABLE)

fast-%: $(ECO_SRC)/done FORCE
	@$(MAKE) --no-print-directory $* $(FAST_VARS)

# The checks of the grade on its routed database, as for release 1.0
.PHONY: fast-checks
fast-checks: $(ECO_SRC)/done
	@failed=0; \
	for check in "clock-report CLOCK_DB=$(FAST_DIR)/flow/final.odb" check-floorplan flow-gate equiv xcheck \
	             handoff-check "scan-sim SCAN_DB=$(FAST_DIR)/flow/final.odb"; do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(FAST_VARS) || { failed=1; echo "== $$check FAILED"; }; \
	done; \
	exit $$failed

# ============================================================================
# Release 1.3 clock gating
# ============================================================================

# Release 1.1's function at the core period of release 1.2, with a clock gate
# on every macro clock pin. The gates are lp/gating.patch, applied to a copy
# of the release 1.1 sources under build/lp/src, and the layout is built
# afresh in the outline and pins of release 1.0 with the settings of
# lp/grade.mk. make lp-gds, lp-check-floorplan and so on run the target of
# the same name so.
include lp/grade.mk

LP_DIR  := build/lp
LP_SRC  := $(LP_DIR)/src
LP_JSON := lp/design.json
LP_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_JSON)"))["files"]))')
LP_VARS  = FLOW_BUILD=$(LP_DIR)/flow NETLIST=$(LP_DIR)/synth/mpd_synth.v \
           SYNTH_DIR=$(LP_DIR)/synth RTL_FILES="$(LP_RTL_LIST)" DESIGN_JSON=$(LP_JSON) \
           MPD_CORE_PERIOD=$(LP_CORE_PERIOD) SYNTH_EFFORT=$(LP_SYNTH_EFFORT) FLOW_GRADE=$(LP_FLOW_SETTINGS) \
           FLOW_GRADE_INPUTS="$(LP_FLOW_SETTINGS) $(LP_PIN_TABLE)" \
           SKEW_SCHEDULE=$(LP_SCHEDULE) HANDOFF_DIR=$(LP_DIR)/handoff HANDOFF_COMMIT=handoff/1.3 \
           GATE_DIR=$(LP_DIR)/gate GATE_CONFIG=signoff/mpd_lp.toml SCAN_DIR=$(LP_DIR)/scan XCHECK_DIR=$(LP_DIR)/xcheck \
           EQUIV_DIR=$(LP_DIR)/equiv BENCH_DIR=$(LP_DIR)/bench RISK_DIR=$(LP_DIR)/risk \
           HOLDBUF_DIR=$(LP_DIR)/holdbuf ENABLE_DIR=$(LP_DIR)/enables RISK_SPEC= DOC_PICTURE=doc/layout_1_3.png \
           DOC_PICTURE_ROUTED=doc/layout_routed_1_3.png

.PHONY: lp-src lp-checks

# The copy is made again when the release 1.1 copy or the patch changes its
# content.
$(LP_DIR)/src.stamp: $(ECO_SRC)/done FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LP_PATCH); find $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) -type f | sort | xargs sha256sum; } \
	    | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(LP_SRC)/done: $(LP_DIR)/src.stamp
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(LP_SRC)/
	patch -d $(LP_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(LP_PATCH)
	@touch $@

lp-src: $(LP_SRC)/done

lp-%: $(LP_SRC)/done FORCE
	@$(MAKE) --no-print-directory $* $(LP_VARS)

# The checks of release 1.3 on its routed database, as for release 1.2
lp-checks: $(LP_SRC)/done
	@failed=0; \
	for check in "clock-report CLOCK_DB=$(LP_DIR)/flow/final.odb" check-floorplan flow-gate equiv xcheck \
	             handoff-check "scan-sim SCAN_DB=$(LP_DIR)/flow/final.odb"; do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(LP_VARS) || { failed=1; echo "== $$check FAILED"; }; \
	done; \
	exit $$failed

# ============================================================================
# Release 1.4 spare cells and decaps
# ============================================================================

# Release 1.3's netlist, laid out afresh with its settings, spare-cell
# islands after global placement and decap cells before detailed routing.
# make spare-gds, spare-check-floorplan and so on run the target of the same
# name so.
SPARE_DIR      := build/spare
SPARE_SCHEDULE := signoff/skew_schedule_spare.csv
SPARE_INPUTS   := spare/settings.tcl spare/island.csv spare/decap_cells.csv flow/spares.tcl flow/decap.tcl \
                  $(LP_FLOW_SETTINGS) $(LP_PIN_TABLE)
SPARE_VARS      = FLOW_BUILD=$(SPARE_DIR)/flow NETLIST=$(LP_DIR)/synth/mpd_synth.v \
                  SYNTH_DIR=$(LP_DIR)/synth RTL_FILES="$(LP_RTL_LIST)" DESIGN_JSON=$(LP_JSON) \
                  MPD_CORE_PERIOD=$(LP_CORE_PERIOD) SYNTH_EFFORT=$(LP_SYNTH_EFFORT) FLOW_GRADE=spare/settings.tcl \
                  FLOW_GRADE_INPUTS="$(SPARE_INPUTS)" \
                  SKEW_SCHEDULE=$(SPARE_SCHEDULE) HANDOFF_DIR=$(SPARE_DIR)/handoff HANDOFF_COMMIT=handoff/1.4 \
                  GATE_DIR=$(SPARE_DIR)/gate GATE_CONFIG=signoff/mpd_spare.toml SCAN_DIR=$(SPARE_DIR)/scan XCHECK_DIR=$(SPARE_DIR)/xcheck \
                  EQUIV_DIR=$(SPARE_DIR)/equiv BENCH_DIR=$(SPARE_DIR)/bench RISK_DIR=$(SPARE_DIR)/risk \
                  HOLDBUF_DIR=$(SPARE_DIR)/holdbuf ENABLE_DIR=$(SPARE_DIR)/enables RISK_SPEC= \
                  HANDOFF_SPARES=mpd_spares.csv DOC_HIGHLIGHT='^spare_' DOC_MASTERS='^DECAP' \
                  DOC_PICTURE=doc/layout_1_4.png DOC_PICTURE_ROUTED=doc/layout_routed_1_4.png \
                  DOC_PICTURE_MASTERS=doc/layout_decaps_1_4.png

spare-%: $(LP_SRC)/done FORCE
	@$(MAKE) --no-print-directory $* $(SPARE_VARS)

# The checks of release 1.3 on the routed database of release 1.4, and the
# islands and decaps
.PHONY: spare-checks
spare-checks: $(LP_SRC)/done
	@failed=0; \
	for check in "clock-report CLOCK_DB=$(SPARE_DIR)/flow/final.odb" check-floorplan flow-gate equiv xcheck \
	             handoff-check "scan-sim SCAN_DB=$(SPARE_DIR)/flow/final.odb" island-check decap-report; do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(SPARE_VARS) || { failed=1; echo "== $$check FAILED"; }; \
	done; \
	exit $$failed

# ============================================================================
# Spare islands and decaps
# ============================================================================

.PHONY: island-check island-check-bad decap-report decap-report-bad

CHECK_LEFS   := $(addprefix --lef ,$(GDS_LEFS))
ISLAND_REACH := 25
ISLAND_ARGS   = --islands spare/island.csv --max-distance $(ISLAND_REACH) \
                --beside 'APB registers=^u_ctrl\.u_apb\.' --beside 'SB read side=^u_sb\.u_read\.'
DECAP_SHARE  := 0.3333

# Both read the final DEF as it stands and never start a flow stage.
island-check:
	@test -f $(FLOW_BUILD)/final.def || { echo "island-check: no $(FLOW_BUILD)/final.def"; exit 1; }
	python3 scripts/spare_check.py $(FLOW_BUILD)/final.def $(CHECK_LEFS) $(ISLAND_ARGS)

decap-report:
	@test -f $(FLOW_BUILD)/final.def || { echo "decap-report: no $(FLOW_BUILD)/final.def"; exit 1; }
	python3 scripts/decap_report.py $(FLOW_BUILD)/final.def $(CHECK_LEFS) --min-share $(DECAP_SHARE)

# A copy of the final DEF without one island, and one without its decaps,
# must each fail.
island-check-bad:
	@mkdir -p $(FLOW_BUILD)/bad
	python3 tests/spares/remove_island.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/bad/island_removed.def
	@if python3 scripts/spare_check.py $(FLOW_BUILD)/bad/island_removed.def $(CHECK_LEFS) $(ISLAND_ARGS) \
	    > $(FLOW_BUILD)/bad/island_check.log 2>&1; then \
	    echo "island-check passed a layout with an island removed"; exit 1; fi
	@grep -E "^spare_check: FAIL" $(FLOW_BUILD)/bad/island_check.log
	@echo "island-check rejects the layout with an island removed"

decap-report-bad:
	@mkdir -p $(FLOW_BUILD)/bad
	python3 tests/spares/decap_to_filler.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/bad/decaps_removed.def
	@if python3 scripts/decap_report.py $(FLOW_BUILD)/bad/decaps_removed.def $(CHECK_LEFS) --min-share $(DECAP_SHARE) \
	    > $(FLOW_BUILD)/bad/decap_report.log 2>&1; then \
	    echo "decap-report passed a layout without decaps"; exit 1; fi
	@grep -E "^decap_report: FAIL" $(FLOW_BUILD)/bad/decap_report.log
	@echo "decap-report rejects the layout without decaps"

# ============================================================================
# Continuous integration
# ============================================================================

# The checks of every landing: the function checks of sign-off beside the
# flow at full size through detailed routing, then the early sign-off run,
# the flow gate, equivalence, scan shift and the reset check.
.PHONY: ci
ci:
	scripts/ci.sh

# ============================================================================
# Sign-off
# ============================================================================

# Everything is rebuilt from the committed files to GDS: release 1.0, whose
# outline and pins the others keep, and the current releases 1.1 and 1.3,
# side by side. Each current release's whole sign-off run follows, then the
# project's own checks of the targets that it does not measure, on that
# release's database. One whole run at a time: each takes most of an hour
# and 36 GB. Every check runs whatever the ones before gave, and the target
# fails if any failed. SIGNOFF_FLAGS=--record writes each configuration's
# rows in runs/signoff.csv. Each release's target builds release 1.0 too.
# Releases 1.2 and 1.4 are not current and stay buildable alone.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-build-1.1 \
        signoff-build-1.2 signoff-build-1.3 signoff-build-1.4

signoff:
	rm -rf build/synth $(FLOW_BUILD) $(HANDOFF_DIR) $(ECO_DIR) $(FAST_DIR) $(LP_DIR) $(SPARE_DIR)
	$(MAKE) lp-src
	$(MAKE) gds & release_1_0=$$!; \
	{ $(MAKE) eco-gds && $(MAKE) eco-handoff; } & release_1_1=$$!; \
	$(MAKE) lp-gds && $(MAKE) lp-handoff; status=$$?; \
	wait $$release_1_0 || status=1; \
	wait $$release_1_1 || status=1; \
	exit $$status
	@failed=0; \
	signoff run signoff/mpd_eco.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) eco-checks || failed=1; \
	signoff run signoff/mpd_lp.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) lp-checks || failed=1; \
	exit $$failed

signoff-1.1:
	rm -rf build/synth $(FLOW_BUILD) $(HANDOFF_DIR) $(ECO_DIR)
	$(MAKE) signoff-build-1.1
	@failed=0; \
	signoff run signoff/mpd_eco.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) eco-checks || failed=1; \
	exit $$failed

signoff-1.2:
	rm -rf build/synth $(FLOW_BUILD) $(ECO_DIR) $(FAST_DIR)
	$(MAKE) signoff-build-1.2
	@failed=0; \
	signoff run signoff/mpd_fast.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) fast-checks || failed=1; \
	exit $$failed

signoff-1.3:
	rm -rf build/synth $(FLOW_BUILD) $(ECO_DIR) $(LP_DIR)
	$(MAKE) signoff-build-1.3
	@failed=0; \
	signoff run signoff/mpd_lp.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) lp-checks || failed=1; \
	exit $$failed

signoff-1.4:
	rm -rf build/synth $(FLOW_BUILD) $(ECO_DIR) $(LP_DIR) $(SPARE_DIR)
	$(MAKE) signoff-build-1.4
	@failed=0; \
	signoff run signoff/mpd_spare.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) spare-checks || failed=1; \
	exit $$failed

# Release 1.0 and each later release share no build folder, so their flows
# run side by side.
signoff-build-1.1:
	$(MAKE) eco-src
	$(MAKE) gds & release_1_0=$$!; \
	$(MAKE) eco-gds && $(MAKE) eco-handoff; status=$$?; \
	wait $$release_1_0 || status=1; \
	exit $$status

signoff-build-1.2:
	$(MAKE) eco-src
	$(MAKE) gds & release_1_0=$$!; \
	$(MAKE) fast-gds && $(MAKE) fast-handoff; status=$$?; \
	wait $$release_1_0 || status=1; \
	exit $$status

signoff-build-1.3:
	$(MAKE) lp-src
	$(MAKE) gds & release_1_0=$$!; \
	$(MAKE) lp-gds && $(MAKE) lp-handoff; status=$$?; \
	wait $$release_1_0 || status=1; \
	exit $$status

signoff-build-1.4:
	$(MAKE) lp-src
	$(MAKE) lp-synth
	$(MAKE) gds & release_1_0=$$!; \
	$(MAKE) spare-gds && $(MAKE) spare-handoff; status=$$?; \
	wait $$release_1_0 || status=1; \
	exit $$status

# Release 1.0 as it was signed off, from its own configuration
signoff-1.0:
	rm -rf build/synth $(FLOW_BUILD) $(HANDOFF_DIR)
	$(MAKE) gds
	$(MAKE) handoff
	@failed=0; \
	signoff run signoff/mpd.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) clock-report CLOCK_DB=$(FLOW_BUILD)/final.odb || failed=1; \
	for check in check-floorplan flow-gate equiv xcheck handoff-check; do $(MAKE) $$check || failed=1; done; \
	$(MAKE) scan-sim SCAN_DB=$(FLOW_BUILD)/final.odb || failed=1; \
	exit $$failed

clean:
	rm -rf $(FLOW_BUILD)

FORCE:
