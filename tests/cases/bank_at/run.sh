#!/bin/bash
# ============================================================================
# run.sh : SAT proofs of the second reduction step in bank_at
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/bank_at
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# Seed 52's mutant 24 at 12 banks sets bit 5 of the sum after the second
# subtraction of bank_at (step 1 of the loop). Every call of the function is
# an instance of its own, so each of the eight calls of the window unit is
# altered on its own, in two ways: the mutant, and a marker that returns 15,
# never a bank, wherever step 1 subtracts. A third copy holds the function
# alone and its mutant, for the sums at which the two differ.
python3 - "$root/rtl/sack_offset_window.sv" "$work" <<'PYTHON'
import sys

source, work = sys.argv[1:]
text = open(source).read()
header = "    function automatic logic [3:0] bank_at(input logic [3:0] offset, input logic [4:0] distance);\n"
declaration = "        logic [5:0] sum;\n"
step = "                sum = sum - 6'(BANKS);\n"
result = "        bank_at = sum[3:0];\n"
start = text.index(header)
end = text.index("    endfunction\n", start) + len("    endfunction\n")
function = text[start:end]
assert text.count(header) == 1 and all(function.count(line) == 1 for line in (declaration, step, result))
assert "for (int step = 0; step < 3; step++) begin" in function

calls = {
    "ahead_low":    ("    assign ahead_low_bank = one_hot(bank_at(", None),
    "ahead_high":   ("    assign ahead_high_bank = one_hot(bank_at(", None),
    "forward_next": ("        assign source_new_offset[source] = bank_at(", 0),
    "forward_low":  ("        assign source_low_bank[source] = one_hot(bank_at(", 0),
    "forward_high": ("        assign source_high_bank[source] = one_hot(bank_at(", 0),
    "stored_next":  ("        assign source_new_offset[source] = bank_at(", 1),
    "stored_low":   ("        assign source_low_bank[source] = one_hot(bank_at(", 1),
    "stored_high":  ("        assign source_high_bank[source] = one_hot(bank_at(", 1),
}
assert all(text.count(line) == 1 for line, _ in calls.values())
assert text.count("bank_at(") == 1 + len({line for line, _ in calls.values()})

def altered(kind):
    body = function.replace("bank_at", "bank_altered")
    body = body.replace("(input logic [3:0] offset,", "(input logic enable, input logic [3:0] offset,")
    body = body.replace(declaration, declaration + "        logic       second;\n")
    body = body.replace("        sum = {2'd0", "        second = 1'b0;\n        sum = {2'd0")
    if kind == "mutant":
        body = body.replace(step, step + "                if (enable && step == 1) sum[5] = 1'b1;\n")
    else:
        body = body.replace(step, step + "                if (enable && step == 1) second = 1'b1;\n")
        body = body.replace("        bank_altered = sum[3:0];\n", "        bank_altered = second ? 4'd15 : sum[3:0];\n")
    return body

module = "module sack_offset_window #("
for kind in ("mutant", "taken"):
    for name, (line, copy) in calls.items():
        changed = text[:end] + "\n" + altered(kind) + text[end:]
        enable = "1'b1" if copy is None else f"source == {copy}"
        changed = changed.replace(line, line.replace("bank_at(", f"bank_altered({enable}, "))
        changed = changed.replace(module, "module sack_offset_window_altered #(")
        open(f"{work}/window_{kind}_{name}.sv", "w").write(changed)

open(f"{work}/window_design.sv", "w").write(text.replace(module, "module sack_offset_window_altered #("))

unit = f"""module bank_at_unit #(
    parameter int BANKS = 12
) (
    input  logic [3:0] offset,
    input  logic [4:0] distance,
    output logic [3:0] bank,
    output logic [3:0] mutant_bank
);

{function}
{altered("mutant")}
    assign bank = bank_at(offset, distance);
    assign mutant_bank = bank_altered(1'b1, offset, distance);

endmodule
"""
open(f"{work}/bank_at_unit.sv", "w").write(unit)
PYTHON

# Each check must end as listed. The window tasks cover every input of the
# unit at 12 banks with every offset input a bank number, which each offset in
# the pipeline is, since it comes from a bank index, a sum reduced below 12,
# or 0 at an INITIALISE and the reset sweep. The near tasks also take each
# stored window 0 to 12 words above its retire point. The proof window_near
# shows both of the pipeline.
status=0
proofs="design:PASS"
for name in ahead_low ahead_high forward_next forward_low forward_high stored_next stored_low stored_high; do
    proofs="$proofs taken_$name:FAIL mutant_$name:FAIL"
done
for name in ahead_low:FAIL ahead_high:FAIL forward_next:PASS forward_low:FAIL forward_high:FAIL stored_next:PASS stored_low:FAIL stored_high:FAIL; do
    proofs="$proofs near:mutant_$name"
done
for proof in $proofs; do
    defines="" assumes=4 label=$proof
    if [ "${proof%%:*}" = near ]; then
        defines="-D WINDOW_NEAR" assumes=6 proof=${proof#near:} label=near_${proof#near:}
    fi
    IFS=: read -r name want <<< "$proof"
    log=$work/${label%%:*}.log
    timeout 600 yosys -p "read_slang $defines $root/rtl/sack_offset_window.sv $work/window_$name.sv $here/../offset_window_check.sv --top offset_window_check;
                          hierarchy -top offset_window_check; proc; flatten; chformal -lower; opt -fast;
                          select -assert-count 1 t:\$assert; select -assert-count $assumes t:\$assume; sat -prove-asserts -set-assumes -show-inputs -verify" > "$log" 2>&1 || true
    proof_expect "bank_at ${label%%:*}" "$log" "$want" || status=1
done

# The function alone: the mutant differs from it exactly where step 1
# subtracts and step 2 does not. The seeded fault puts that bound one lower.
for proof in 36:PASS 35:FAIL; do
    IFS=: read -r bound want <<< "$proof"
    log=$work/sum_$bound.log
    timeout 600 yosys -p "read_slang -D EQUAL_FROM=$bound $work/bank_at_unit.sv $here/bank_at_sum_check.sv --top bank_at_sum_check;
                          hierarchy -top bank_at_sum_check; proc; flatten; chformal -lower; opt -fast;
                          select -assert-count 1 t:\$assert; select -assert-count 1 t:\$assume; sat -prove-asserts -set-assumes -show-inputs -verify" > "$log" 2>&1 || true
    proof_expect "bank_at sum $bound" "$log" "$want" || status=1
done
exit $status
