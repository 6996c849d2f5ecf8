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
# only, as (counter, span, index, change) of the AND it alters: default draw
# 0 (counter 3, wrong from a count of 0x3C3FFF), seed 32's mutant 2 (counter
# 0, from 0x3FFFFFF), seed 51's mutant 6 (counter 0, from 0xFFFFF) and seed
# 51's mutant 27 (counter 1, from 0x7FFFFFF segments).
one_counter_mutant() {
    local name=$1 counter=$2 span=$3 index=$4 change=$5
    python3 - "$root/rtl/sack_pipeline.sv" "$work/pipeline_$name.sv" "$counter" "$span" "$index" "$change" <<'PYTHON'
import sys
source, target, counter, span, index, change = sys.argv[1:]
text = open(source).read()

def function(name):
    start = text.index(f'    function automatic logic [31:0] {name}(')
    return start, text.index('    endfunction', start) + len('    endfunction')

line = '                prefix[index] = prefix[index] & prefix[index - span];'
altered = {'invert': '~(prefix[index] & prefix[index - span])', 'zero': "1'b0"}[change]
start, end = function('increment_carry')
original = text[start:end]
assert original.count(line) == 1
mutated = original.replace('increment_carry', 'increment_mutant').replace(
    line, f'                prefix[index] = (span == {span} && index == {index}) ? {altered} : '
          'prefix[index] & prefix[index - span];')
if counter in ('1', '2'):
    start, end = function('add_segments')
    adder = text[start:end]
    assert adder.count('increment_carry(') == 1
    mutated += '\n\n' + adder.replace('add_segments', 'add_mutant').replace('increment_carry(', 'increment_mutant(')
    call = f'    assign ag_count{counter} = add_segments('
    text = text[:end] + '\n\n' + mutated + text[end:]
    assert text.count(call) == 1
    text = text.replace(call, call.replace('add_segments', 'add_mutant'))
else:
    call = f'    assign ag_count{counter} = ag_old_count{counter} ^ (increment_carry(ag_old_count{counter})'
    text = text[:end] + '\n\n' + mutated + text[end:]
    assert text.count(call) == 1
    text = text.replace(call, call.replace('increment_carry', 'increment_mutant'))
open(target, 'w').write(text)
PYTHON
}
one_counter_mutant mutant_0 3 2 17 invert
one_counter_mutant mutant_2 0 1 27 invert
one_counter_mutant mutant_6 0 2 19 zero
one_counter_mutant mutant_27 1 2 30 invert

# Each proof must end as listed. ABC's AND mapping merges the prefix with the
# adder before the proof, as in the ageing miter. The register files' read
# data become free inputs, since SAT would take undriven read data as 0. The
# counters do not depend on the depth, and the design and the default draw's
# mutants 0, 2 and 6 are proved again at 12 banks, where they survive too
# (default draw 0, seed 32's 1 and seed 51's 5 there).
units16="clock_gate hazard window bank_slice ack_search run_search segment_count ageing format"
units12="clock_gate hazard offset_window bank_slice offset_ack_search offset_run_search segment_count ageing format"
status=0
for proof in design:PASS:16 fault:FAIL:16 mutant_0:FAIL:16 mutant_2:FAIL:16 mutant_6:FAIL:16 mutant_27:FAIL:16 \
             design:PASS:12 mutant_0:FAIL:12 mutant_2:FAIL:12 mutant_6:FAIL:12; do
    IFS=: read -r name want banks <<< "$proof"
    if [ "$banks" = 16 ]; then
        units=$units16
        defines=""
        log=$work/$name.log
    else
        units=$units12
        defines="-DSACK_BANKS=12"
        log=$work/${name}_768.log
    fi
    rtl=""
    for unit in $units; do
        rtl="$rtl $root/rtl/sack_$unit.sv"
    done
    rtl="$rtl $root/rtl/sram_1r1w_128x64.sv"
    yosys -p "read_slang $defines $root/tests/cases/bank_write/blackboxes.sv $rtl $work/pipeline_$name.sv \
                  $here/counter_wrap_check.sv --top counter_wrap_check;
              hierarchy -top counter_wrap_check; proc; flatten; setundef -undriven -expose; chformal -lower; opt -fast;
              dffunmap; setattr -unset keep t:\$dff; expose -evert-dff; opt -fast; select -assert-count 4 t:\$assert;
              techmap; opt -fast; abc -g AND; sat -prove-asserts -verify" > "$log" 2>&1 || true
    proof_expect "counter wrap $name, $banks banks" "$log" "$want" || status=1
done
exit $status
