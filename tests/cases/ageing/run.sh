#!/bin/bash
# ============================================================================
# run.sh : SAT miter of the list ageing against its subtraction form
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/ageing
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# The reference is the subtraction form of release 1.3 (commit 2525c45).
# Seeded fault: one edge's below-acknowledgment flip left out.
git -C "$root" show 2525c45:rtl/sack_ageing.sv \
    | sed -e 's/^module sack_ageing (/module sack_ageing_reference (/' > "$work/reference.sv"
cp "$root/rtl/sack_ageing.sv" "$work/design.sv"
line='            after_left = ~less_than(edge_value, new_left) ^ below ^ new_left_below;'
grep -q "^$line\$" "$root/rtl/sack_ageing.sv"
sed -e "s/^$line\$/            after_left = ~less_than(edge_value, new_left) ^ below;/" \
    "$root/rtl/sack_ageing.sv" > "$work/fault.sv"

# Each miter must end as listed. Plain SAT on the subtraction against the
# compares did not finish in 30 minutes, so ABC's AND mapping, which merges
# equal nodes, simplifies the miter before the proof.
status=0
for proof in design:PASS fault:FAIL; do
    IFS=: read -r name want <<< "$proof"
    log=$work/$name.log
    yosys -p "read_slang $work/reference.sv $work/$name.sv --top sack_ageing_reference --top sack_ageing;
              proc; opt_clean; miter -equiv -flatten -make_assert sack_ageing_reference sack_ageing miter;
              hierarchy -top miter; flatten; opt -fast; techmap; opt -fast; abc -g AND;
              select -assert-count 1 t:\$assert; sat -prove-asserts -verify" > "$log" 2>&1 || true
    proof_expect "ageing $name" "$log" "$want" || status=1
done
exit $status
