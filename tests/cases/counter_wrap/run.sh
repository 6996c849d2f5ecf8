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

# The census mutants that no run can reach, each in one counter's increment
# only: default draw 0 inverts the AND of span 2 at bit 17 in counter 3 (wrong
# from a count of 0x3C3FFF), seed 32's mutant 2 the AND of span 1 at bit 27 in
# counter 0 (wrong from 0x3FFFFFF).
one_counter_mutant() {
    local name=$1 counter=$2 span=$3 index=$4
    python3 - "$root/rtl/sack_pipeline.sv" "$work/pipeline_$name.sv" "$counter" "$span" "$index" <<'PYTHON'
import re, sys
source, target, counter, span, index = sys.argv[1:]
text = open(source).read()
start = text.index('    function automatic logic [31:0] increment_carry(')
end = text.index('    endfunction', start) + len('    endfunction')
original = text[start:end]
line = '                prefix[index] = prefix[index] & prefix[index - span];'
assert original.count(line) == 1
mutated = original.replace('increment_carry', 'increment_mutant').replace(
    line, f'                prefix[index] = (span == {span} && index == {index}) ? '
          '~(prefix[index] & prefix[index - span]) : prefix[index] & prefix[index - span];')
call = f'    assign ag_count{counter} = ag_old_count{counter} ^ (increment_carry(ag_old_count{counter})'
assert text.count(call) == 1
text = text[:end] + '\n\n' + mutated + text[end:]
text = text.replace(call, call.replace('increment_carry', 'increment_mutant'))
open(target, 'w').write(text)
PYTHON
}
one_counter_mutant mutant_0 3 2 17
one_counter_mutant mutant_2 0 1 27

# Each proof must end as listed. ABC's AND mapping merges the prefix with the
# adder before the proof, as in the ageing miter.
rtl=""
for unit in clock_gate hazard window bank_slice ack_search run_search segment_count ageing format; do
    rtl="$rtl $root/rtl/sack_$unit.sv"
done
rtl="$rtl $root/rtl/sram_1r1w_128x64.sv"
status=0
for proof in design:PASS fault:FAIL mutant_0:FAIL mutant_2:FAIL; do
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
