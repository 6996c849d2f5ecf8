#!/bin/bash
# ============================================================================
# run.sh : equivalence of the 16-bank RTL with release 1.5's
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/depth16
release=5587d4e
rm -rf "$work"
mkdir -p "$work/release"

# Release RTL from its commit, and a seeded fault in a copy of today's: the
# end bank taken from the start word
git -C "$root" archive "$release" rtl | tar -x -C "$work/release"

# Release 1.9 changed the IN stage's command order and the register port's
# payload gate on purpose, so the gold takes those two files from the
# checkout. Neither reads the bank count.
for file in sack_ingest.sv sack_reg_port.sv; do
    ! grep -qi 'banks' "$root/rtl/$file"
    cp "$root/rtl/$file" "$work/release/rtl/$file"
done
line='        wb_end_bank <= 16'"'"'d1 << mg_finish\[9:6\];'
grep -q "^$line\$" "$root/rtl/sack_pipeline.sv"
mkdir -p "$work/fault/rtl"
cp "$root"/rtl/*.sv "$work/fault/rtl/"
sed -i -e "s/^$line\$/        wb_end_bank <= 16'd1 << mg_first[9:6];/" "$work/fault/rtl/sack_pipeline.sv"
! cmp -s "$root/rtl/sack_pipeline.sv" "$work/fault/rtl/sack_pipeline.sv"

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# The release design is the gold and each candidate the gate. Both are read
# without SACK_BANKS, flattened with the register files and clock gates as
# black boxes, and matched signal by signal, then by induction over the
# registers.
equivalence() {
    local gold=$1 gate=$2 log=$3
    yosys -p "read_slang $here/../bank_write/blackboxes.sv $(for file in $files; do echo -n "$gold/$file "; done) --top sack;
              hierarchy -top sack; proc; flatten; opt_clean; rename sack gold; design -stash gold;
              read_slang $here/../bank_write/blackboxes.sv $(for file in $files; do echo -n "$gate/$file "; done) --top sack;
              hierarchy -top sack; proc; flatten; opt_clean; rename sack gate; design -stash gate;
              design -copy-from gold -as gold gold; design -copy-from gate -as gate gate;
              equiv_make gold gate equiv; hierarchy -top equiv; async2sync; equiv_simple -seq 2; equiv_induct -seq 2;
              equiv_status -assert" > "$log" 2>&1 || true
}

verdict() {
    if grep -q 'Equivalence successfully proven' "$1"; then
        echo PASS
    elif grep -q 'unproven \$equiv cells' "$1"; then
        echo FAIL
    else
        echo ERROR
    fi
}

status=0
for candidate in design:$root:PASS fault:$work/fault:FAIL; do
    IFS=: read -r name path want <<< "$candidate"
    equivalence "$work/release" "$path" "$work/$name.log"
    got=$(verdict "$work/$name.log")
    echo "16-bank RTL against release 1.5, $name: $got, expected $want"
    [ "$got" = "$want" ] || status=1
done
exit $status
