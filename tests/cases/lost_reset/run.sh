#!/bin/bash
# ============================================================================
# run.sh : proof of the pipeline slot flags with the WB reset lost
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/lost_reset
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# The WB flag with the reset condition stuck at 1, and a control fault that
# lets the flag follow the MG flag during a stall instead
python3 - "$root/rtl/sack_pipeline.sv" "$work" <<'PYTHON'
import sys
block = """    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
        end else if (advance) begin
            wb_valid <= mg_valid;
        end
    end
"""
text = open(sys.argv[1]).read()
if text.count(block) != 1 or text.count("module sack_pipeline (") != 1:
    sys.exit("the WB flag block is not found exactly once")
text = text.replace("module sack_pipeline (", "module sack_pipeline_mutant (")
for name, old, new in (("mutant", "if (!rst_n) begin", "if (!1'b1) begin"),
                       ("other", "end else if (advance) begin", "end else begin")):
    open(f"{sys.argv[2]}/sack_pipeline_{name}.sv", "w").write(text.replace(block, block.replace(old, new)))
PYTHON

# Each task must end as listed
status=0
for proof in design:PASS one_edge:FAIL other_fault:FAIL; do
    IFS=: read -r task want <<< "$proof"
    (cd "$here" && sby -f -d "$work/$task" lost_reset.sby "$task") > "$work/$task.log" 2>&1 || true
    sby_expect "lost_reset $task" "$work/$task.log" "$want" || status=1
done
exit $status
