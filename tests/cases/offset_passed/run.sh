#!/bin/bash
# ============================================================================
# run.sh : SAT proof that the passed-bank span test keeps its order
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/offset_passed
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# The default draw's mutant 26 at 12 banks inverts bit 1 of the constant in
# the distance of a bank below the offset, in the span test of the banks that
# the slot ahead has passed. Every such distance then grows by 2, which keeps
# their order. The seeded fault takes 2 off the constant instead, which makes
# distances meet.
python3 - "$root/rtl/sack_offset_window.sv" "$work" <<'PYTHON'
import sys
source, work = sys.argv[1:]
text = open(source).read()
function = "    function automatic logic [3:0] distance_of(input int bank, input logic [3:0] offset);"
body = "        distance_of = (4'(bank) >= offset) ? 4'(bank) - offset : 4'(bank) + 4'(BANKS) - offset;"
test = "                if (distance_of(other, ahead_offset) <= distance_of(bank, ahead_offset)) begin"
assert text.count(function) == 1 and text.count(body) == 1 and text.count(test) == 1
start = text.index(function)
end = text.index("    endfunction", start) + len("    endfunction")
original = text[start:end]
for name, constant in (("mutant", "(4'(BANKS) ^ 4'd2)"), ("fault", "(4'(BANKS) - 4'd2)")):
    altered = original.replace("distance_of", "distance_altered").replace("4'(BANKS) - offset;", f"{constant} - offset;")
    assert altered != original.replace("distance_of", "distance_altered")
    changed = text[:end] + "\n\n" + altered + text[end:]
    changed = changed.replace(test, test.replace("distance_of", "distance_altered"))
    changed = changed.replace("module sack_offset_window #(", "module sack_offset_window_altered #(")
    open(f"{work}/window_{name}.sv", "w").write(changed)
PYTHON

# Each check must end as listed: the design, its mutant and the fault against
# the design, over every input of the window unit at 12 banks, with every
# offset input a bank number. Every offset in the pipeline is one, since each
# comes from a bank index, a sum reduced below 12, or 0 at an INITIALISE and
# the reset sweep.
status=0
for proof in design:PASS mutant:PASS fault:FAIL; do
    IFS=: read -r name want <<< "$proof"
    log=$work/$name.log
    if [ "$name" = design ]; then
        sed -e 's/^module sack_offset_window #(/module sack_offset_window_altered #(/' \
            "$root/rtl/sack_offset_window.sv" > "$work/window_design.sv"
    fi
    yosys -p "read_slang -DSACK_BANKS=12 $root/rtl/sack_offset_window.sv $work/window_$name.sv \
                  $here/../offset_window_check.sv --top offset_window_check;
              hierarchy -top offset_window_check; proc; flatten; chformal -lower; opt -fast;
              select -assert-count 1 t:\$assert; select -assert-count 4 t:\$assume;
              sat -prove-asserts -set-assumes -verify" > "$log" 2>&1 || true
    proof_expect "offset passed $name" "$log" "$want" || status=1
done
exit $status
