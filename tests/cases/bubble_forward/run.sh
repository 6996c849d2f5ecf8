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

# The model repeats the pipeline's window select and window behind the
# mutated compare, so both must read as modelled in both revisions, with
# mg_ahead read nowhere else.
for pipeline in "$root/rtl/sack_pipeline.sv" "$dsack/sack_pipeline.sv"; do
    python3 - "$pipeline" <<'PYTHON'
import sys
select = """    assign mg_forwarded = mg_ahead[2] | mg_ahead[3] | mg_ahead[4];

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
window = """    sack_window window (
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
text = open(sys.argv[1]).read()
if text.count(select) != 1 or text.count(window) != 1 or text.count("mg_ahead") != 9:
    sys.exit(f"{sys.argv[1]}: the window select does not read as modelled")
PYTHON
done

# Each task must end as listed
status=0
for proof in mutant:PASS dsack:PASS reach:PASS any_kind:FAIL other_mutant:FAIL write_fault:FAIL; do
    IFS=: read -r task want <<< "$proof"
    (cd "$here" && timeout 600 sby -f -d "$work/$task" bubble_forward.sby "$task") > "$work/$task.log" 2>&1 || true
    sby_expect "bubble_forward $task" "$work/$task.log" "$want" || status=1
done
exit $status
