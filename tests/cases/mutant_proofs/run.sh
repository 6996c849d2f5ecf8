#!/bin/bash
# ============================================================================
# run.sh : proofs that mutants change no output in functional use
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/mutant_proofs
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# Hazard compare with '~match[1]' stuck at 1 in bit 3, and a control mutant
# that drops '~match[2]' there instead
line='    assign ahead\[3\] = match\[3\] & ~match\[2\] & ~match\[1\];'
grep -q "^$line\$" "$root/rtl/sack_hazard.sv"
sed -e 's/^module sack_hazard (/module sack_hazard_mutant (/' \
    -e "s/^$line\$/    assign ahead[3] = match[3] \& ~match[2];/" "$root/rtl/sack_hazard.sv" > "$work/sack_hazard_mutant.sv"
sed -e 's/^module sack_hazard (/module sack_hazard_mutant (/' \
    -e "s/^$line\$/    assign ahead[3] = match[3] \& ~match[1];/" "$root/rtl/sack_hazard.sv" > "$work/sack_hazard_other.sv"

# Hazard compare with '~match[1]' stuck at 1 in bit 2, and a fault that sets
# bit 2 without match[2]
line='    assign ahead\[2\] = match\[2\] & ~match\[1\];'
[ "$(grep -c "^$line\$" "$root/rtl/sack_hazard.sv")" = 1 ]
sed -e 's/^module sack_hazard (/module sack_hazard_mutant (/' \
    -e "s/^$line\$/    assign ahead[2] = match[2];/" "$root/rtl/sack_hazard.sv" > "$work/sack_hazard_second.sv"
sed -e 's/^module sack_hazard (/module sack_hazard_mutant (/' \
    -e "s/^$line\$/    assign ahead[2] = ~match[1];/" "$root/rtl/sack_hazard.sv" > "$work/sack_hazard_forced.sv"
grep -q '^    assign ahead\[2\] = match\[2\];$' "$work/sack_hazard_second.sv"
grep -q '^    assign ahead\[2\] = ~match\[1\];$' "$work/sack_hazard_forced.sv"

# Bits 2 and 3 reach only the window, which the proof covers, and the memory
# acknowledgment. WB reads that acknowledgment only when the slot had bit 1
# set in MG, so the pipeline must read as below in every revision at 16 banks,
# and in the base at the 12 banks of the offset window.
for pipeline in "$root/rtl:16 12" "$root/build/eco/dsack/rtl:16" "$root/build/eco/limit3/rtl:16"; do
    banks=${pipeline#*:}
    pipeline=${pipeline%%:*}
    [ -f "$pipeline/sack_pipeline.sv" ] || { echo "hazard_ahead: $pipeline is missing (make eco-tree limit3-tree)"; exit 1; }
    cmp -s "$root/rtl/sack_hazard.sv" "$pipeline/sack_hazard.sv"
    cmp -s "$root/rtl/sack_window.sv" "$pipeline/sack_window.sv"
    python3 - "$here/.." "$pipeline/sack_pipeline.sv" $banks <<'PYTHON'
import re, sys

sys.path.insert(0, sys.argv.pop(1))
from depth_source import resolve
common = [
    "    assign mg_forwarded = mg_ahead[2] | mg_ahead[3] | mg_ahead[4];",
    "    assign mg_memory_ack = mg_forwarded ? mg_forward_ack : context0_read[31:0];",
    "        wb_ack_memory <= mg_memory_ack;\n        wb_after_ahead <= mg_ahead[1];",
    "    assign wb_ack_before = wb_after_ahead ? rb_ack : wb_ack_memory;",
]
ports = {
    16: [
        "        .take_ahead     (mg_ahead[1]),",
        "        .forwarded      (mg_forwarded),",
        "        .forward_ack    (mg_forward_ack),",
        "        .forward_base   (mg_forward_base),",
    ],
    12: [
        "        .take_ahead           (mg_ahead[1]),",
        "        .forwarded            (mg_forwarded),",
        "        .forward_ack          (mg_forward_ack),",
        "        .forward_base         (mg_forward_base),",
        "        .forward_offset       (mg_forward_offset),",
    ],
}
uses = {
    16: {"mg_ahead": 9, "mg_forwarded": 4, "mg_forward_ack": 6, "mg_forward_base": 5, "mg_forward_offset": 0,
         "mg_memory_ack": 3, "wb_ack_memory": 3, "wb_after_ahead": 3},
    12: {"mg_ahead": 11, "mg_forwarded": 4, "mg_forward_ack": 6, "mg_forward_base": 5, "mg_forward_offset": 5,
         "mg_memory_ack": 3, "wb_ack_memory": 3, "wb_after_ahead": 3},
}
path = sys.argv[1]
source = open(path).read()
for banks in map(int, sys.argv[2:]):
    text = resolve(path, source, banks)
    bad = [line for line in common + ports[banks] if text.count(line + "\n") != 1]
    bad += [name for name, count in uses[banks].items() if len(re.findall(rf"\b{name}\b", text)) != count]
    if bad:
        sys.exit(f"{path}: the hazard select readers at {banks} banks differ from the proof: {bad}")
PYTHON
done

# Seeded fault for the macro task: the write clock gated by the read enable
line='        .enable      (write_enable),'
[ "$(grep -c "^$line\$" "$root/rtl/sram_1r1w_128x64.sv")" = 1 ]
sed -e "s/^$line\$/        .enable      (read_enable),/" "$root/rtl/sram_1r1w_128x64.sv" > "$work/sram_read_gate.sv"
[ "$(grep -c '^        .enable      (read_enable),$' "$work/sram_read_gate.sv")" = 2 ]

# Register port accept and acknowledge hold. The proof reads the port as
# written and checks where each term decides, so the lines must read as proved.
grep -q '^    assign load     = request_in && !request && !acknowledge_out && !acknowledge_sync;$' "$root/rtl/sack_reg_port.sv"
grep -q '^    assign accept   = rst_n && load;$' "$root/rtl/sack_reg_port.sv"
grep -q '^            else if (!request_in && !acknowledge_sync)$' "$root/rtl/sack_reg_port.sv"

# Each task must end as listed
status=0
for proof in write_gate:scan_low:PASS write_gate:scan_free:FAIL \
             write_gate:wrapper:PASS write_gate:wrapper_scan_free:FAIL write_gate:wrapper_fault:FAIL \
             hazard_ahead:take_ahead:PASS hazard_ahead:any_slot:FAIL hazard_ahead:other_mutant:FAIL \
             hazard_ahead:second_slot:PASS hazard_ahead:second_forced:FAIL \
             hazard_ahead:second_slot_12:PASS hazard_ahead:any_slot_12:FAIL hazard_ahead:second_forced_12:FAIL \
             reg_port:mutant:PASS reg_port:short_reset:FAIL reg_port:other_mutant:FAIL \
             reg_port:acknowledge_hold:FAIL reg_port:registered_host:PASS; do
    IFS=: read -r name task want <<< "$proof"
    (cd "$here" && sby -f -d "$work/${name}_$task" "$name.sby" "$task") > "$work/${name}_$task.log" 2>&1 || true
    sby_expect "$name $task" "$work/${name}_$task.log" "$want" || status=1
done
exit $status
