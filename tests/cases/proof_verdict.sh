#!/bin/bash
# ============================================================================
# proof_verdict.sh : verdict of a Yosys SAT or SymbiYosys proof from its log
# ============================================================================

# Prints PASS, FAIL or ERROR for the log named. A log with neither line, such
# as one from a crash, a time-out or an assert count that did not match, is an
# ERROR and never a pass.
proof_verdict() {
    if grep -q 'SAT proof finished - no model found: SUCCESS' "$1"; then
        echo PASS
    elif grep -q 'Called with -verify and proof did fail' "$1"; then
        echo FAIL
    else
        echo ERROR
    fi
}

# Compares a proof's verdict with the expected one, prints both and returns
# non-zero on a mismatch.
proof_expect() {
    local label=$1 log=$2 want=$3 got
    got=$(proof_verdict "$log")
    echo "$label: $got, expected $want"
    [ "$got" = "$want" ]
}

# The same for a SymbiYosys task, from the DONE line of its log
sby_expect() {
    local label=$1 log=$2 want=$3 got
    got=$(grep -o 'DONE ([A-Z]*' "$log" | tail -n 1 | sed 's/DONE (//')
    got=${got:-ERROR}
    echo "$label: $got, expected $want"
    [ "$got" = "$want" ]
}
