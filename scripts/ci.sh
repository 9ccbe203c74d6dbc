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
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run signoff/mpd.toml "$@"
}

# ============================================================================
# Function, in the background beside the flow
# ============================================================================

signoff run signoff/mpd.toml --only lock,design,bench,coverage,mutants \
    --out "$CI_DIR/signoff-function" > "$CI_DIR/signoff-function.log" 2>&1 &
function_job=$!

# ============================================================================
# Flow at full size through detailed routing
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
# Function result
# ============================================================================

start=$(date +%s)
if wait "$function_job"; then
    echo "PASS signoff-function ($(( $(date +%s) - start )) s after the flow)"
    passed=$((passed + 1))
else
    echo "FAIL signoff-function, last lines of $CI_DIR/signoff-function.log:"
    tail -n 25 "$CI_DIR/signoff-function.log" | sed 's/^/    /'
    failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' "$CI_DIR/signoff-function.log" | sed 's/^/    /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
