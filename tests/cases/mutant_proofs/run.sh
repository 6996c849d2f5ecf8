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

# Register port accept and acknowledge hold. The proof reads the port as
# written and checks where each term decides, so the lines must read as proved.
grep -q '^    assign accept   = rst_n && request_in && !request && !acknowledge_out && !acknowledge_sync;$' "$root/rtl/sack_reg_port.sv"
grep -q '^            else if (!request_in && !acknowledge_sync)$' "$root/rtl/sack_reg_port.sv"

# Each task must end as listed
status=0
for proof in write_gate:scan_low:PASS write_gate:scan_free:FAIL \
             hazard_ahead:take_ahead:PASS hazard_ahead:any_slot:FAIL hazard_ahead:other_mutant:FAIL \
             reg_port:mutant:PASS reg_port:short_reset:FAIL reg_port:other_mutant:FAIL \
             reg_port:acknowledge_hold:FAIL reg_port:registered_host:PASS; do
    IFS=: read -r name task want <<< "$proof"
    (cd "$here" && sby -f -d "$work/${name}_$task" "$name.sby" "$task") > "$work/${name}_$task.log" 2>&1 || true
    sby_expect "$name $task" "$work/${name}_$task.log" "$want" || status=1
done
exit $status
