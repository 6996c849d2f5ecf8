#!/bin/bash
# ============================================================================
# run.sh : SAT proof of the connection counter increments at 32 bits
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/counter_wrap
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# Seeded fault: the prefix AND of span 16 at bit 30 inverted, which changes
# bit 31 of the count only
line='                prefix\[index\] = prefix\[index\] \& prefix\[index - span\];'
[ "$(grep -c "^$line\$" "$root/rtl/sack_pipeline.sv")" = 1 ]
cp "$root/rtl/sack_pipeline.sv" "$work/pipeline_design.sv"
sed -e "s/^$line\$/                prefix[index] = (span == 16 \&\& index == 30) ? ~(prefix[index] \& prefix[index - span]) : prefix[index] \& prefix[index - span];/" \
    "$root/rtl/sack_pipeline.sv" > "$work/pipeline_fault.sv"
! cmp -s "$work/pipeline_design.sv" "$work/pipeline_fault.sv"

# Each proof must end as listed. ABC's AND mapping merges the prefix with the
# adder before the proof, as in the ageing miter.
rtl=""
for unit in clock_gate hazard window bank_slice ack_search run_search segment_count ageing format; do
    rtl="$rtl $root/rtl/sack_$unit.sv"
done
rtl="$rtl $root/rtl/sram_1r1w_128x64.sv"
status=0
for proof in design:PASS fault:FAIL; do
    IFS=: read -r name want <<< "$proof"
    log=$work/$name.log
    yosys -p "read_slang $root/tests/cases/bank_write/blackboxes.sv $rtl $work/pipeline_$name.sv \
                  $here/counter_wrap_check.sv --top counter_wrap_check;
              hierarchy -top counter_wrap_check; proc; flatten; chformal -lower; opt -fast;
              dffunmap; setattr -unset keep t:\$dff; expose -evert-dff; opt -fast; select -assert-count 4 t:\$assert;
              techmap; opt -fast; abc -g AND; sat -prove-asserts -verify" > "$log" 2>&1 || true
    proof_expect "counter wrap $name" "$log" "$want" || status=1
done
exit $status
