#!/bin/bash
# ============================================================================
# run.sh : proof that every window row lies 0 to 12 words above its retire
#          point, at 12 banks
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/window_near
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# The proofs offset_passed and bank_at take every offset input of the window
# unit to be a bank number, and bank_at's near tasks also take every stored
# and forwarded window to lie 0 to 12 words above its retire point (design
# plan, sections 4.5 and 13.1). This proof shows both by induction over the
# slots in WB, in two parts.
#
# 1. A SAT proof over the window unit and the acknowledgment search as the
#    pipeline connects them (window_near_check.sv): if the WB state holds
#    base_group_next = base group + 1 and a bank number as offset, the row
#    that the slot carries on (acknowledgment, retire point, offset) is near
#    and holds a bank number, and the next WB state holds both properties
#    again, with the stored and forwarded rows free. INITIALISE, the slot
#    directly ahead and the row paths are all covered.
# 2. A source check of the pipeline at 12 banks: the WB state is loaded only
#    from the window unit's outputs; the row is carried from WB through RB, AG
#    and FMT as one triple of registers on one clock each stage; context 0 is
#    written with the AG triple and read into the window unit's stored
#    inputs; the forwarded inputs select the RB, AG or FMT triple as a whole.
#
# A slot that enters WB after a reset has no valid slot directly ahead, so it
# takes the INITIALISE or a row path, which set both properties from any row.
# Every row that context 0 returns after the reset sweep was written by a
# slot, since the control takes no command and no range before the sweep has
# written all 128 rows (sack_control.sv, states SWEEP and DRAIN), and the
# forwarded rows come from valid slots of the same connection (the hazard
# unit compares valid slots only, sack_hazard.sv). Those two statements were
# read from the source and are not proved here, and neither is that the
# register file returns the last row written to an address, which is its
# model's behaviour.
#
# Seeded faults: the search moving a full row by 13 words, the row path's
# base group not incremented, and a pipeline copy whose AG stage takes the
# acknowledgment from WB. Each must fail.
python3 - "$root/rtl/sack_offset_ack_search.sv" "$root/rtl/sack_offset_window.sv" "$work" <<'PYTHON'
import sys
search, window, work = sys.argv[1:]
faults = (
    (search, "search_13", "    assign sum = all_full ? {1'b0, base[3:0]} + 5'(BANKS) : found_sum;",
     "    assign sum = all_full ? {1'b0, base[3:0]} + 5'(BANKS + 1) : found_sum;"),
    (window, "group_flat", "            source_group_next[source] = window[25:4] ^ {prefix[20:0], 1'b1};",
     "            source_group_next[source] = window[25:4];"),
)
for path, name, line, fault in faults:
    text = open(path).read()
    assert text.count(line) == 1, f"{path}: line for {name} not found once"
    open(f"{work}/{name}.sv", "w").write(text.replace(line, fault))
PYTHON

status=0
search=$root/rtl/sack_offset_ack_search.sv
window=$root/rtl/sack_offset_window.sv
for proof in design:PASS search_13:FAIL group_flat:FAIL; do
    IFS=: read -r name want <<< "$proof"
    files="$window $search"
    case $name in
        search_13) files="$window $work/search_13.sv" ;;
        group_flat) files="$work/group_flat.sv $search" ;;
    esac
    log=$work/$name.log
    timeout 600 yosys -p "read_slang -DSACK_BANKS=12 $files $here/window_near_check.sv --top window_near_check;
                          hierarchy -top window_near_check; proc; flatten; chformal -lower; opt -fast;
                          select -assert-count 1 t:\$assert; select -assert-count 2 t:\$assume;
                          sat -prove-asserts -set-assumes -show-inputs -verify" > "$log" 2>&1 || true
    proof_expect "window near $name" "$log" "$want" || status=1
done

# Part 2 on the pipeline as written and on a copy with the seeded fault
cp "$root/rtl/sack_pipeline.sv" "$work/pipeline_design.sv"
sed -e 's/^        ag_ack <= rb_ack;$/        ag_ack <= wb_ack;/' "$root/rtl/sack_pipeline.sv" > "$work/pipeline_ag_from_wb.sv"
if cmp -s "$work/pipeline_design.sv" "$work/pipeline_ag_from_wb.sv"; then
    echo "window near source: the seeded fault changed nothing"
    status=1
fi
for proof in design:PASS ag_from_wb:FAIL; do
    IFS=: read -r name want <<< "$proof"
    got=$(python3 - "$here/.." "$work/pipeline_$name.sv" 2> "$work/source_$name.log" <<'PYTHON'
import re, sys
sys.path.insert(0, sys.argv[1])
from depth_source import resolve

path = sys.argv[2]
text = resolve(path, open(path).read(), 12)
lines = text.splitlines()
flat = " ".join(text.split())
misses = []

# Registers of the triple: each assigned once, from its source, in an always_ff
# block on the stage's clock.
registers = {
    "wb": ("mg_new_base", "mg_new_base_group_next", "mg_new_offset"),
    "rb": ("wb_base", "wb_ack", "wb_offset"),
    "ag": ("rb_base", "rb_ack", "rb_offset"),
    "fm": ("ag_base", "ag_ack", "ag_offset"),
}
fields = {"wb": ("base", "base_group_next", "offset")}
for stage, sources in registers.items():
    for field, source in zip(fields.get(stage, ("base", "ack", "offset")), sources):
        register = f"{stage}_{field}"
        found = [n for n, line in enumerate(lines) if re.match(rf"\s*{register}\s*<?=", line) or re.match(rf"\s*assign\s+{register}\b", line)]
        if len(found) != 1 or lines[found[0]].strip() != f"{register} <= {source};":
            misses.append(f"{register} is not assigned once from {source}")
            continue
        header = next((lines[n] for n in range(found[0], -1, -1) if "always" in lines[n]), "")
        if header.strip() != f"always_ff @(posedge {stage}_clk) begin":
            misses.append(f"{register} is not in an always_ff block on {stage}_clk")

# The window unit's and the search's connections, the forward select and the
# context 0 row
wanted = [
    "sack_offset_window #( .BANKS (BANKS) ) window (",
    ".initialise (mg_kind == KIND_INITIALISE),", ".take_ahead (mg_ahead[1]),",
    ".ahead_full (slice_full),", ".ahead_base (wb_base),", ".ahead_offset (wb_offset),",
    ".ahead_ack_word (wb_ack_word),", ".ahead_ack_group_next (wb_ack_word_group_next),",
    ".ahead_ack_offset (wb_ack_offset),", ".forwarded (mg_forwarded),",
    ".forward_ack (mg_forward_ack),", ".forward_base (mg_forward_base),", ".forward_offset (mg_forward_offset),",
    ".stored_ack (context0_read[31:0]),", ".stored_base (context0_read[57:32]),", ".stored_offset (context0_read[61:58]),",
    ".ahead_passed (wb_passed),", ".new_base (mg_new_base),", ".new_base_group_next (mg_new_base_group_next),",
    ".new_offset (mg_new_offset) );",
    "sack_offset_ack_search #( .BANKS (BANKS) ) ack_search ( .base (wb_base), .base_group_next (wb_base_group_next), "
    ".offset (wb_offset), .full (slice_full), .passed (wb_passed), .first_zero (slice_first_zero), .ack_word (wb_ack_word), "
    ".ack_word_group_next (wb_ack_word_group_next), .ack_offset (wb_ack_offset), .ack (wb_ack) );",
    "if (mg_ahead[2]) begin mg_forward_ack = rb_ack; mg_forward_base = rb_base; end else if (mg_ahead[3]) begin "
    "mg_forward_ack = ag_ack; mg_forward_base = ag_base; end else begin mg_forward_ack = fm_ack; mg_forward_base = fm_base; end",
    "if (mg_ahead[2]) begin mg_forward_offset = rb_offset; end else if (mg_ahead[3]) begin "
    "mg_forward_offset = ag_offset; end else begin mg_forward_offset = fm_offset; end",
    ".read_data (context0_read),", ".write_data (context0_write)",
    "assign context0_write = {2'd0, ag_offset, ag_base, ag_ack};",
]
for piece in wanted:
    if flat.count(piece) != 1:
        misses.append(f"not found once: {piece}")
for name in ("wb_ack", "wb_ack_word", "wb_ack_word_group_next", "wb_ack_offset", "wb_passed", "mg_new_base",
             "mg_new_base_group_next", "mg_new_offset", "context0_read", "context0_write",
             "mg_forward_ack", "mg_forward_base", "mg_forward_offset"):
    drivers = len(re.findall(rf"(?:assign\s+{name}\s*=|\b{name}\s*<=|^\s*{name}\s*=)", text, re.M))
    expected = {"context0_write": 1, "mg_forward_ack": 3, "mg_forward_base": 3, "mg_forward_offset": 3}.get(name, 0)
    if drivers != expected:
        misses.append(f"{name} has {drivers} assignments, expected {expected}")
for miss in misses:
    print(miss, file=sys.stderr)
print("FAIL" if misses else "PASS")
PYTHON
) || got=ERROR
    echo "window near source $name: $got, expected $want"
    sed -e 's/^/    /' "$work/source_$name.log"
    [ "$got" = "$want" ] || status=1
done
exit $status
