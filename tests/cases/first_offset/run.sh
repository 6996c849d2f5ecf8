#!/bin/bash
# ============================================================================
# run.sh : SAT proof of the run search with a first offset bit stuck at 1
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/first_offset
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# Bit 5 of the first offset stuck at 1 in the nonzero term, and a control
# fault that lets a range start at the window top
line="    assign block_valid = is_range \& (first_offset\[31:11\] == 21'd0) \& (first_offset\[10:0\] != 11'd0) \& (first_offset\[10:0\] < top_offset\[10:0\]);"
[ "$(grep -c "^$line\$" "$root/rtl/sack_run_search.sv")" = 1 ]
rename='s/^module sack_run_search (/module sack_run_search_mutant (/'
sed -e "$rename" -e "s/^$line\$/    assign block_valid = is_range \& (first_offset[31:11] == 21'd0) \& ((first_offset[10:0] | 11'd32) != 11'd0) \& (first_offset[10:0] < top_offset[10:0]);/" \
    "$root/rtl/sack_run_search.sv" > "$work/mutant.sv"
sed -e "$rename" -e "s/^$line\$/    assign block_valid = is_range \& (first_offset[31:11] == 21'd0) \& ((first_offset[10:0] | 11'd32) != 11'd0) \& (first_offset[10:0] <= top_offset[10:0]);/" \
    "$root/rtl/sack_run_search.sv" > "$work/fault.sv"
cp "$work/mutant.sv" "$work/any_ack.sv"
! cmp -s "$root/rtl/sack_run_search.sv" "$work/mutant.sv"

# Each proof must end as listed. The any_ack proof drops the assumption on
# the acknowledgment and must find the range that starts at it.
status=0
for proof in mutant:PASS any_ack:FAIL fault:FAIL; do
    IFS=: read -r name want <<< "$proof"
    log=$work/$name.log
    define=""
    [ "$name" = any_ack ] && define="-DANY_ACK"
    yosys -p "read_slang $define $root/rtl/sack_run_search.sv $work/$name.sv $here/first_offset_check.sv --top first_offset_check;
              hierarchy -top first_offset_check; proc; flatten; chformal -lower; opt -fast;
              select -assert-count 1 t:\$assert; sat -prove-asserts -set-assumes -verify" > "$log" 2>&1 || true
    proof_expect "first offset $name" "$log" "$want" || status=1
done
exit $status
