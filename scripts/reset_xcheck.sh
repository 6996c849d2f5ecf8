#!/bin/bash
# ============================================================================
# reset_xcheck.sh : four-state reset simulation of the RTL
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/checks/xcheck}
timeout_s=${XCHECK_TIMEOUT:-600}
design=${XCHECK_DESIGN:-$root/design.json}

fail() {
    echo "reset_xcheck: FAIL $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "missing $design"

# Sources
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "cannot read the file list of $design"
[ ${#rtl[@]} -gt 0 ] || fail "$design lists no RTL"
# RTL paths count from the folder of design.json, the models and bench from the repository.
design_root=$(dirname "$design")
sources=()
for file in "${rtl[@]}"; do
    [ -f "$design_root/$file" ] || fail "missing $design_root/$file"
    sources+=("$design_root/$file")
done
for file in sim/fakeregfile_128x64.v sim/icg_model.v tb/sack_xcheck_tb.sv; do
    [ -f "$root/$file" ] || fail "missing $file"
    sources+=("$root/$file")
done
# Defines of the design file, such as a derivative's bank count
defines_text=$(python3 -c 'import json, sys; print(" ".join(f"-D{name}={value}" for name, value in json.load(open(sys.argv[1])).get("defines", {}).items()))' "$design") \
    || fail "cannot read the defines of $design"
read -r -a defines <<< "$defines_text"

# Build and run
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/simulation.log"
# Icarus warns that it cannot narrow the sensitivity of some always_comb
# blocks. That only costs speed, so those lines are dropped from the log.
if ! iverilog -g2012 "${defines[@]}" -o "$out/xcheck.vvp" -s sack_xcheck_tb "${sources[@]}" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | tail -n 20
    fail "iverilog stopped, log in $out/compile.log"
fi

status=0
timeout "$timeout_s" vvp -n "$out/xcheck.vvp" > "$out/simulation.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "simulation did not end within $timeout_s s"
[ "$status" -eq 0 ] || { tail -n 20 "$out/simulation.log"; fail "vvp stopped with status $status"; }

# Verdict
grep '^XCHECK' "$out/simulation.log" | grep -v -E '^XCHECK (PASS|FAIL)$' || true
summary=$(grep -E '^XCHECK CHECKED [0-9]+ clk edges [0-9]+ reg_clk edges UNKNOWN [0-9]+ FAILURES [0-9]+$' "$out/simulation.log") \
    || fail "no summary line in $out/simulation.log"
read -r _ _ core_edges _ _ register_edges _ _ _ unknowns _ failures <<< "$summary"
echo "FIGURE xcheck_unknown_outputs $unknowns"
[ "$core_edges" -gt 0 ] && [ "$register_edges" -gt 0 ] || fail "no clock edge was checked"
grep -q -x 'XCHECK PASS' "$out/simulation.log" || fail "$unknowns unknown outputs, $failures failed steps"
echo "reset_xcheck: PASS, no unknown control output over $core_edges clk and $register_edges reg_clk edges"
