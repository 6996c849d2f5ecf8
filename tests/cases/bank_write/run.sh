#!/bin/bash
# ============================================================================
# run.sh : SAT proof of the bitmap bank write enable
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/bank_write
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# Seeded faults: the enable without the clear, and without the high mask word
line='    assign write_word = merge_valid \& advance \& (clear_word | low_here | high_here);'
grep -q "^$line\$" "$root/rtl/sack_bank_slice.sv"
cp "$root/rtl/sack_bank_slice.sv" "$work/slice_design.sv"
sed -e "s/^$line\$/    assign write_word = merge_valid \& advance \& (low_here | high_here);/" \
    "$root/rtl/sack_bank_slice.sv" > "$work/slice_no_clear.sv"
sed -e "s/^$line\$/    assign write_word = merge_valid \& advance \& (clear_word | low_here);/" \
    "$root/rtl/sack_bank_slice.sv" > "$work/slice_no_high.sv"

# Each proof must end as listed. The register files' read data become free
# inputs, since SAT would take undriven read data as 0.
status=0
for proof in design:PASS no_clear:FAIL no_high:FAIL; do
    IFS=: read -r name want <<< "$proof"
    log=$work/$name.log
    yosys -p "read_slang $here/blackboxes.sv $root/rtl/sack_clock_gate.sv $root/rtl/sram_1r1w_128x64.sv \
                  $root/rtl/sack_window.sv $work/slice_$name.sv $here/bank_write_check.sv --top bank_write_check;
              hierarchy -top bank_write_check; proc; flatten; setundef -undriven -expose; chformal -lower; opt -fast;
              expose -evert-dff; opt -fast; select -assert-count 32 t:\$assert; sat -prove-asserts -verify" > "$log" 2>&1 || true
    proof_expect "bank write $name" "$log" "$want" || status=1
done
exit $status
