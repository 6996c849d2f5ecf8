#!/bin/bash
# ============================================================================
# run.sh : proof that a bubble in AG forwards the stored context 0 word
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/bubble_forward
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# The D-SACK task reads the revision's tree, which shares the hazard compare
dsack=$root/build/eco/dsack/rtl
[ -f "$dsack/sack_pipeline.sv" ] || { echo "bubble_forward: $dsack is missing (make eco-tree)"; exit 1; }
cmp -s "$root/rtl/sack_hazard.sv" "$dsack/sack_hazard.sv"

# Hazard compare with ageing_valid stuck at 1 in the AG match, and a control
# mutant that drops the connection compare there instead
line='    assign match\[4\] = ageing_valid & (ageing_conn == conn);'
[ "$(grep -c "^$line\$" "$root/rtl/sack_hazard.sv")" = 1 ]
sed -e 's/^module sack_hazard (/module sack_hazard_mutant (/' \
    -e "s/^$line\$/    assign match[4] = 1'b1 \& (ageing_conn == conn);/" "$root/rtl/sack_hazard.sv" > "$work/sack_hazard_mutant.sv"
sed -e 's/^module sack_hazard (/module sack_hazard_mutant (/' \
    -e "s/^$line\$/    assign match[4] = ageing_valid \& 1'b1;/" "$root/rtl/sack_hazard.sv" > "$work/sack_hazard_other.sv"
grep -q "^    assign match\[4\] = 1'b1 & (ageing_conn == conn);\$" "$work/sack_hazard_mutant.sv"
grep -q "^    assign match\[4\] = ageing_valid & 1'b1;\$" "$work/sack_hazard_other.sv"

# Seeded fault: bit 6 of the acknowledgment written to context 0 inverted, so
# the stored window differs from the forwarded one
line='    assign context0_write = {6'"'"'d0, ag_base, ag_ack};'
[ "$(grep -c "^$line\$" "$root/rtl/sack_pipeline.sv")" = 1 ]
sed -e "s/^$line\$/    assign context0_write = {6'd0, ag_base, ag_ack ^ 32'd64};/" \
    "$root/rtl/sack_pipeline.sv" > "$work/sack_pipeline_write_fault.sv"
[ "$(grep -c "ag_ack ^ 32'd64}" "$work/sack_pipeline_write_fault.sv")" = 1 ]

# Seeded fault at 12 banks: bit 58, bit 0 of the bank offset, inverted in the
# word written to context 0, so the stored offset differs from the forwarded one
line='    assign context0_write = {2'"'"'d0, ag_offset, ag_base, ag_ack};'
[ "$(grep -c "^$line\$" "$root/rtl/sack_pipeline.sv")" = 1 ]
sed -e "s/^$line\$/    assign context0_write = {2'd0, ag_offset ^ 4'd1, ag_base, ag_ack};/" \
    "$root/rtl/sack_pipeline.sv" > "$work/sack_pipeline_offset_fault.sv"
[ "$(grep -c "ag_offset ^ 4'd1, ag_base" "$work/sack_pipeline_offset_fault.sv")" = 1 ]

# The model repeats the pipeline's window select and window behind the
# mutated compare, so both must read as modelled at every depth that a task
# reads, with mg_ahead and the forwarded values read nowhere else.
for source in "$root/rtl/sack_pipeline.sv:16 12" "$dsack/sack_pipeline.sv:16"; do
    python3 - "$here/.." "${source%%:*}" ${source#*:} <<'PYTHON'
import sys

sys.path.insert(0, sys.argv.pop(1))
from depth_source import resolve

SELECT = """    assign mg_forwarded = mg_ahead[2] | mg_ahead[3] | mg_ahead[4];

    always_comb begin
        if (mg_ahead[2]) begin
            mg_forward_ack = rb_ack;
            mg_forward_base = rb_base;
        end else if (mg_ahead[3]) begin
            mg_forward_ack = ag_ack;
            mg_forward_base = ag_base;
        end else begin
            mg_forward_ack = fm_ack;
            mg_forward_base = fm_base;
        end
    end

    assign mg_memory_ack = mg_forwarded ? mg_forward_ack : context0_read[31:0];
"""

OFFSET_SELECT = """    always_comb begin
        if (mg_ahead[2]) begin
            mg_forward_offset = rb_offset;
        end else if (mg_ahead[3]) begin
            mg_forward_offset = ag_offset;
        end else begin
            mg_forward_offset = fm_offset;
        end
    end
"""

WINDOW = """    sack_window window (
        .initialise     (mg_kind == KIND_INITIALISE),
        .take_ahead     (mg_ahead[1]),
        .ahead_full     (slice_full),
        .ahead_base     (wb_base),
        .ahead_ack_word (wb_ack_word),
        .ahead_ack_group_next (wb_ack_word_group_next),
        .forwarded      (mg_forwarded),
        .forward_ack    (mg_forward_ack),
        .forward_base   (mg_forward_base),
        .stored_ack     (context0_read[31:0]),
        .stored_base    (context0_read[57:32]),
        .word_low                  (mg_word_low),
        .word_low_group_below      (mg_word_low_group_below),
        .word_low_group_two_below  (mg_word_low_group_two_below),
        .word_high                 (mg_word_high),
        .word_high_group_below     (mg_word_high_group_below),
        .word_high_group_two_below (mg_word_high_group_two_below),
        .low_bank       (mg_low_bank),
        .high_bank      (mg_high_bank),
        .ahead_passed   (wb_passed),
        .clear_word     (mg_clear_word),
        .set_low        (mg_set_low),
        .set_high       (mg_set_high),
        .new_base       (mg_new_base),
        .new_base_group_next (mg_new_base_group_next)
    );
"""

OFFSET_WINDOW = """    sack_offset_window #(
        .BANKS (BANKS)
    ) window (
        .initialise           (mg_kind == KIND_INITIALISE),
        .take_ahead           (mg_ahead[1]),
        .ahead_full           (slice_full),
        .ahead_base           (wb_base),
        .ahead_offset         (wb_offset),
        .ahead_ack_word       (wb_ack_word),
        .ahead_ack_group_next (wb_ack_word_group_next),
        .ahead_ack_offset     (wb_ack_offset),
        .forwarded            (mg_forwarded),
        .forward_ack          (mg_forward_ack),
        .forward_base         (mg_forward_base),
        .forward_offset       (mg_forward_offset),
        .stored_ack           (context0_read[31:0]),
        .stored_base          (context0_read[57:32]),
        .stored_offset        (context0_read[61:58]),
        .word_low                  (mg_word_low),
        .word_low_group_below      (mg_word_low_group_below),
        .word_low_group_two_below  (mg_word_low_group_two_below),
        .word_high                 (mg_word_high),
        .word_high_group_below     (mg_word_high_group_below),
        .word_high_group_two_below (mg_word_high_group_two_below),
        .finish_high          (mg_finish[6] ^ mg_first[6]),
        .ahead_passed         (wb_passed),
        .clear_word           (mg_clear_word),
        .set_low              (mg_set_low),
        .set_high             (mg_set_high),
        .low_bank             (mg_low_bank),
        .high_bank            (mg_high_bank),
        .start_bank           (mg_start_bank),
        .end_bank             (mg_end_bank),
        .new_base             (mg_new_base),
        .new_base_group_next  (mg_new_base_group_next),
        .new_offset           (mg_new_offset)
    );
"""

# Declarations, and the loads of mg_ahead, whose bit 1 the mutant leaves alone
LINES = [
    "    logic [4:1]  mg_ahead;\n",
    "        mg_ahead <= rd_ahead;\n",
    "        wb_after_ahead <= mg_ahead[1];\n",
    "    logic        mg_forwarded;\n",
    "    logic [31:0] mg_forward_ack;\n",
    "    logic [25:0] mg_forward_base;\n",
]
OFFSET_LINES = ["    logic [3:0]  mg_forward_offset;\n"]

NAMES = ("mg_ahead", "mg_forwarded", "mg_forward_ack", "mg_forward_base", "mg_forward_offset")

path = sys.argv[1]
source = open(path).read()
for banks in map(int, sys.argv[2:]):
    if banks == 16:
        parts = [SELECT, WINDOW] + LINES
    else:
        parts = [SELECT, OFFSET_SELECT, OFFSET_WINDOW] + LINES + OFFSET_LINES
    text = resolve(path, source, banks)
    modelled = "".join(parts)
    if any(text.count(part) != 1 for part in parts) or any(text.count(name) != modelled.count(name) for name in NAMES):
        sys.exit(f"{path}: the window select at {banks} banks does not read as modelled")
PYTHON
done

# Each task must end as listed, at 16 banks and then at 12
status=0
for proof in 16:mutant:PASS 16:dsack:PASS 16:reach:PASS 16:any_kind:FAIL 16:other_mutant:FAIL 16:write_fault:FAIL \
             12:mutant:PASS 12:reach:PASS 12:any_kind:FAIL 12:other_mutant:FAIL 12:offset_fault:FAIL; do
    IFS=: read -r banks task want <<< "$proof"
    if [ "$banks" = 16 ]; then
        config=bubble_forward.sby label="bubble_forward $task" out=$work/$task
    else
        config=bubble_forward_12.sby label="bubble_forward 12 banks $task" out=$work/banks12_$task
    fi
    (cd "$here" && timeout 600 sby -f -d "$out" "$config" "$task") > "$out.log" 2>&1 || true
    sby_expect "$label" "$out.log" "$want" || status=1
done
exit $status
