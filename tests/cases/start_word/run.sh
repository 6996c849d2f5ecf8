#!/bin/bash
# ============================================================================
# run.sh : SAT proof of the run search start words with a start bit stuck
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/start_word
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# Bit 0 of the start bit stuck at 1 in the WB start mask, and a seeded fault
# with bit 1 stuck at 1 instead
line='        wb_below_start <= ~(ALL_ONES << mg_first\[5:0\]);'
[ "$(grep -c "^$line\$" "$root/rtl/sack_pipeline.sv")" = 1 ]
rename='s/^module sack_pipeline (/module sack_pipeline_mutant (/'
sed -e "$rename" -e "s/^$line\$/        wb_below_start <= ~(ALL_ONES << (mg_first[5:0] | 6'd1));/" \
    "$root/rtl/sack_pipeline.sv" > "$work/mutant.sv"
sed -e "$rename" -e "s/^$line\$/        wb_below_start <= ~(ALL_ONES << (mg_first[5:0] | 6'd2));/" \
    "$root/rtl/sack_pipeline.sv" > "$work/fault.sv"
[ "$(diff "$root/rtl/sack_pipeline.sv" "$work/mutant.sv" | grep -c '^>')" = 2 ]
[ "$(diff "$root/rtl/sack_pipeline.sv" "$work/fault.sv" | grep -c '^>')" = 2 ]

# Shared register files
# Each read data of the mutated copy is tied to the same macro's in the
# written copy, and the written copy's become inputs.
share=""
for macro in context0 context1 context2 context3 context4 $(seq -f 'slice[%g].bitmap.bank' 0 15); do
    name=$(echo "$macro" | tr -d '[]' | tr . _)
    share="$share rename written.$macro.register_file.free_data written_$name;"
    share="$share rename mutant.$macro.register_file.free_data mutant_$name;"
    share="$share connect -set mutant_$name written_$name;"
done

# Each proof must end as listed. The model runs two steps from a free state,
# with every gated clock open, which the merge step requires anyway. The
# netlist is proved as proc leaves it, with no opt or ABC mapping.
rtl=""
for unit in clock_gate hazard window bank_slice ack_search run_search segment_count ageing format; do
    rtl="$rtl $root/rtl/sack_$unit.sv"
done
rtl="$rtl $root/rtl/sram_1r1w_128x64.sv $root/rtl/sack_pipeline.sv"
status=0
for proof in mutant:PASS fault:FAIL; do
    IFS=: read -r name want <<< "$proof"
    log=$work/$name.log
    yosys -p "read_slang $here/free_register_file.sv $rtl $work/$name.sv $here/start_word_check.sv --top start_word_check;
              hierarchy -top start_word_check; proc; flatten; cd start_word_check; $share cd ..; setundef -undriven -expose;
              chformal -lower; opt_clean; select -assert-count 2 t:\$assert;
              sat -seq 2 -prove-skip 1 -prove-asserts -verify" > "$log" 2>&1 || true
    proof_expect "start word $name" "$log" "$want" || status=1
done
exit $status
