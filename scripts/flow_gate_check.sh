#!/bin/sh
# ============================================================================
# flow_gate_check.sh    flow gate results against the pending list
# ============================================================================

# sh scripts/flow_gate_check.sh PENDING RESULTS..
#
# A FAIL passes only when PENDING lists its name as a project key (first
# field, no colon). A pending row of the gate (key flow_*) under which
# nothing fails is stale and fails the check too.

if [ $# -lt 2 ]; then
    echo "usage: sh flow_gate_check.sh PENDING RESULTS.." >&2
    exit 2
fi
pending=$1
shift

if [ ! -r "$pending" ]; then
    echo "flow-gate: no pending list $pending"
    exit 1
fi
for results in "$@"; do
    if [ ! -s "$results" ]; then
        echo "flow-gate: no results in $results"
        exit 1
    fi
done

awk -v pending="$pending" '
# Pending list
FILENAME == pending {
    if ($0 ~ /^[ \t]*(#|$)/ || $1 ~ /:/)
        next
    listed[$1] = 1
    if ($1 ~ /^flow_/)
        owned[$1] = 1
    next
}

# Results
/^DONE / {
    done[FILENAME] = 1
    next
}
/^(PASS|FAIL) [A-Za-z0-9_]+ ./ {
    if ($1 == "FAIL") {
        failed[$2] = 1
        if (!($2 in listed)) {
            print "flow-gate: " $0 " is not in the pending list"
            bad = 1
        } else {
            print "flow-gate: " $0 " is pending"
        }
    }
    items++
    next
}
{
    print "flow-gate: unread line in " FILENAME ": " $0
    bad = 1
}

END {
    for (name in owned) {
        if (!(name in failed)) {
            print "flow-gate: pending row " name " has nothing failing under it"
            bad = 1
        }
    }
    for (argument = 2; argument < ARGC; argument++) {
        if (!(ARGV[argument] in done)) {
            print "flow-gate: " ARGV[argument] " ends before its last item"
            bad = 1
        }
    }
    if (items == 0) {
        print "flow-gate: no items"
        bad = 1
    }
    if (bad) {
        print "flow-gate: FAIL"
        exit 1
    }
    print "flow-gate: PASS, " items " items"
}
' "$pending" "$@"
