#!/bin/bash
# ============================================================================
# run.sh : SAT proof of the duplicate count with below_ack bit 0 stuck at 0
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/segment_count
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# Changed copies of the duplicate compare. Bit 0 stuck at 0 changes the
# compare only where below_ack equals the length, and both choices are then
# the same value. The seeded fault holds the bit at 1 instead, which takes
# the length where below_ack is one less.
line='            duplicate = (below_ack >= {25'"'"'d0, length}) ? length : below_ack\[6:0\];'
[ "$(grep -c "^$line\$" "$root/rtl/sack_segment_count.sv")" = 1 ]
for change in mutant:0 fault:1; do
    IFS=: read -r name bit <<< "$change"
    sed -e 's/^module sack_segment_count (/module sack_segment_count_changed (/' \
        -e "s/^$line\$/            duplicate = ({below_ack[31:1], 1'b$bit} >= {25'd0, length}) ? length : below_ack[6:0];/" \
        "$root/rtl/sack_segment_count.sv" > "$work/segment_count_$name.sv"
    [ "$(grep -c "{below_ack\[31:1\], 1'b$bit}" "$work/segment_count_$name.sv")" = 1 ]
done

# Each proof must end as listed
status=0
for proof in mutant:PASS fault:FAIL; do
    IFS=: read -r name want <<< "$proof"
    log=$work/$name.log
    timeout 300 yosys -p "read_slang $root/rtl/sack_segment_count.sv $work/segment_count_$name.sv \
                      $here/segment_count_check.sv --top segment_count_check;
                  hierarchy -top segment_count_check; proc; flatten; chformal -lower; opt -fast;
                  select -assert-count 2 t:\$assert; sat -prove-asserts -verify" > "$log" 2>&1 || true
    proof_expect "segment count $name" "$log" "$want" || status=1
done
exit $status
