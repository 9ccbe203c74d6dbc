#!/usr/bin/env bash
# ============================================================================
# ci.sh    checks of every landing, with a pass count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
mkdir -p "$CI_DIR"
passed=0
failed=0

# step NAME COMMAND..: runs one check with its log, counts it
step() {
    local name=$1
    shift
    local log="$CI_DIR/$name.log"
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        echo "PASS $name ($(( $(date +%s) - start )) s)"
        passed=$((passed + 1))
        return 0
    fi
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    return 1
}

# A sign-off run passes on exit 0 (PASS, OPEN or PARTIAL) and fails on FAIL
# or ERROR.
# ============================================================================
# Function, in the background beside the flow
# ============================================================================

# Release 1.1 is the patched copy under build/eco, which the function checks
# read. Release 1.0 keeps its lock, design and bench checks.
step eco-src make eco-src

signoff run signoff/mpd_eco.toml --only lock,design,bench,coverage,mutants \
    --out "$CI_DIR/signoff-function" > "$CI_DIR/signoff-function.log" 2>&1 &
function_job=$!

signoff run signoff/mpd.toml --only lock,design,bench \
    --out "$CI_DIR/signoff-1.0-bench" > "$CI_DIR/signoff-1.0-bench.log" 2>&1 &
bench_1_0_job=$!

# Release 1.4 runs the copy with the clock gates of release 1.3, whose
# design description it shares, so this run serves both.
step lp-src make lp-src
signoff run signoff/mpd_spare.toml --only lock,design,bench,coverage,mutants \
    --out "$CI_DIR/signoff-1.4-function" > "$CI_DIR/signoff-1.4-function.log" 2>&1 &
function_1_4_job=$!

# Releases 1.3 and 1.4 lay out one netlist, made once before their lanes.
step lp-synth make lp-synth

# ============================================================================
# Release 1.1 flow, in the background beside release 1.0
# ============================================================================

# Each lane runs in a subshell of its own, which leaves its pass and fail
# counts in a file.
(
    passed=0
    failed=0
    step eco-flow make eco-final
    step eco-check-floorplan make eco-check-floorplan
    step eco-early signoff run signoff/mpd_eco.toml --early build/eco/flow/4_place.def \
        --out "$CI_DIR/signoff-1.1-early"
    step eco-flow-gate make eco-flow-gate
    step eco-equiv make eco-equiv
    step eco-scan-sim make eco-scan-sim SCAN_DB=build/eco/flow/final.odb
    step eco-xcheck make eco-xcheck
    echo "$passed $failed" > "$CI_DIR/eco.counts"
) > "$CI_DIR/eco.log" 2>&1 &
eco_job=$!

# ============================================================================
# Release 1.3 flow, in the background beside release 1.0
# ============================================================================

(
    passed=0
    failed=0
    step lp-flow make lp-final
    step lp-check-floorplan make lp-check-floorplan
    step lp-early signoff run signoff/mpd_lp.toml --early build/lp/flow/4_place.def \
        --out "$CI_DIR/signoff-1.3-early"
    step lp-flow-gate make lp-flow-gate
    step lp-equiv make lp-equiv
    step lp-scan-sim make lp-scan-sim SCAN_DB=build/lp/flow/final.odb
    step lp-xcheck make lp-xcheck
    step lp-gate-enables-bad make lp-gate-enables-bad
    echo "$passed $failed" > "$CI_DIR/lp.counts"
) > "$CI_DIR/lp.log" 2>&1 &
lp_job=$!

# ============================================================================
# Release 1.4 flow, in the background beside release 1.0
# ============================================================================

(
    passed=0
    failed=0
    step spare-flow make spare-final
    step spare-check-floorplan make spare-check-floorplan
    step spare-early signoff run signoff/mpd_spare.toml --early build/spare/flow/4_place.def \
        --out "$CI_DIR/signoff-1.4-early"
    step spare-flow-gate make spare-flow-gate
    step spare-equiv make spare-equiv
    step spare-scan-sim make spare-scan-sim SCAN_DB=build/spare/flow/final.odb
    step spare-xcheck make spare-xcheck
    step spare-island-check make spare-island-check
    step spare-island-check-bad make spare-island-check-bad
    step spare-decap-report make spare-decap-report
    step spare-decap-report-bad make spare-decap-report-bad
    echo "$passed $failed" > "$CI_DIR/spare.counts"
) > "$CI_DIR/spare.log" 2>&1 &
spare_job=$!

# ============================================================================
# Release 1.0 flow at full size through detailed routing
# ============================================================================

step flow make final
flow_1_0=$?
step picture make picture
step check-floorplan make check-floorplan
step early signoff run signoff/mpd.toml --early build/flow/4_place.def
step flow-gate make flow-gate
step equiv make equiv
step scan-sim make scan-sim SCAN_DB=build/flow/final.odb
step xcheck make xcheck
step clock-report-eco-hold make clock-report-eco-hold CLOCK_DB=build/flow/final.odb

# ============================================================================
# Function results
# ============================================================================

# job_result NAME PID LOG
job_result() {
    local start=$(date +%s)
    if wait "$2"; then
        echo "PASS $1 ($(( $(date +%s) - start )) s after the flow)"
        passed=$((passed + 1))
    else
        echo "FAIL $1, last lines of $3:"
        tail -n 25 "$3" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
    grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' "$3" | sed 's/^/    /'
}

job_result signoff-function "$function_job" "$CI_DIR/signoff-function.log"
job_result signoff-1.0-bench "$bench_1_0_job" "$CI_DIR/signoff-1.0-bench.log"
job_result signoff-1.4-function "$function_1_4_job" "$CI_DIR/signoff-1.4-function.log"

# The steps of releases 1.1, 1.3 and 1.4, with their counts
# lane_counts NAME PID
lane_counts() {
    wait "$2"
    cat "$CI_DIR/$1.log"
    if [ -s "$CI_DIR/$1.counts" ]; then
        read -r lane_passed lane_failed < "$CI_DIR/$1.counts"
        passed=$((passed + lane_passed))
        failed=$((failed + lane_failed))
    else
        echo "FAIL $1: the lane's steps left no counts"
        failed=$((failed + 1))
    fi
}

lane_counts eco "$eco_job"
lane_counts lp "$lp_job"
lane_counts spare "$spare_job"

# ============================================================================
# Outline and pins of releases 1.1, 1.3 and 1.4
# ============================================================================

# Each frozen check compares a layout with the release 1.0 layout of this
# run, so it runs only here, after the release 1.0 flow and the lanes have
# ended. It fails without a release 1.0 layout of this run.
# frozen_check CONFIG OUT
frozen_check() {
    if [ "$flow_1_0" -ne 0 ] || [ ! -s build/flow/final.def ]; then
        echo "no release 1.0 layout of this run (build/flow/final.def) to compare with"
        return 1
    fi
    signoff run "$1" --only frozen --out "$2"
}

# The three checks read two DEFs each and take minutes, so they run side by
# side, each in a lane of its own.
# frozen_lane NAME CONFIG OUT
frozen_lane() {
    (
        passed=0
        failed=0
        step "$1" frozen_check "$2" "$3"
        echo "$passed $failed" > "$CI_DIR/$1-lane.counts"
    ) > "$CI_DIR/$1-lane.log" 2>&1
}

frozen_lane eco-frozen signoff/mpd_eco.toml "$CI_DIR/signoff-1.1-frozen" &
eco_frozen_job=$!
frozen_lane lp-frozen signoff/mpd_lp.toml "$CI_DIR/signoff-1.3-frozen" &
lp_frozen_job=$!
frozen_lane spare-frozen signoff/mpd_spare.toml "$CI_DIR/signoff-1.4-frozen" &
spare_frozen_job=$!
lane_counts eco-frozen-lane "$eco_frozen_job"
lane_counts lp-frozen-lane "$lp_frozen_job"
lane_counts spare-frozen-lane "$spare_frozen_job"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
