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
    else
        echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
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

# Release 1.2 runs the same patched copy at its own period.
signoff run signoff/mpd_fast.toml --only lock,design,bench,coverage,mutants \
    --out "$CI_DIR/signoff-1.2-function" > "$CI_DIR/signoff-1.2-function.log" 2>&1 &
function_1_2_job=$!

# ============================================================================
# Release 1.2 flow, in the background beside release 1.0
# ============================================================================

# The grade's flow and its checks run in a subshell of their own, which
# leaves its pass and fail counts in a file.
(
    passed=0
    failed=0
    step fast-flow make fast-final
    step fast-check-floorplan make fast-check-floorplan
    step fast-early signoff run signoff/mpd_fast.toml --early build/fast/flow/4_place.def \
        --out "$CI_DIR/signoff-1.2-early"
    step fast-frozen signoff run signoff/mpd_fast.toml --only frozen --out "$CI_DIR/signoff-1.2-frozen"
    step fast-flow-gate make fast-flow-gate
    step fast-equiv make fast-equiv
    step fast-scan-sim make fast-scan-sim SCAN_DB=build/fast/flow/final.odb
    step fast-xcheck make fast-xcheck
    echo "$passed $failed" > "$CI_DIR/fast.counts"
) > "$CI_DIR/fast.log" 2>&1 &
fast_job=$!

# ============================================================================
# Release 1.0 flow at full size through detailed routing
# ============================================================================

step flow make final
step picture make picture
step check-floorplan make check-floorplan
step early signoff run signoff/mpd.toml --early build/flow/4_place.def
step flow-gate make flow-gate
step equiv make equiv
step scan-sim make scan-sim SCAN_DB=build/flow/final.odb
step xcheck make xcheck

# ============================================================================
# Release 1.1 ECO on the routed database
# ============================================================================

step eco-layout make eco-gds
step eco-frozen signoff run signoff/mpd_eco.toml --only frozen --out "$CI_DIR/signoff-eco-frozen"
step eco-equiv make eco-equiv
step eco-check-floorplan make eco-check-floorplan
step eco-flow-gate make eco-flow-gate
step eco-scan-sim make eco-scan-sim
step eco-xcheck make eco-xcheck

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
job_result signoff-1.2-function "$function_1_2_job" "$CI_DIR/signoff-1.2-function.log"

# The grade's own steps, with their counts
wait "$fast_job"
cat "$CI_DIR/fast.log"
if [ -s "$CI_DIR/fast.counts" ]; then
    read -r fast_passed fast_failed < "$CI_DIR/fast.counts"
    passed=$((passed + fast_passed))
    failed=$((failed + fast_failed))
else
    echo "FAIL fast: the grade's steps left no counts"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
