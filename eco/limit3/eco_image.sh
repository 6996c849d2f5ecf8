#!/bin/bash
# ==============================================================================
# eco_image.sh : picture of the limit revision with the change's spares marked
# ==============================================================================
# eco_image.sh FINAL_ODB OUTPUT_PNG
# The cells, and the spares and wires of the change from the database's
# .touched list, are taken by eco_image.tcl. The changed nets' wires are drawn
# cyan at least 4 pixels wide and each spare used gets a red box of at least
# 16 pixels (1.6 um) with a yellow edge, so that the few spares still show
# when the picture is shown at a quarter of its size.
set -euo pipefail
odb=$1
out=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

env STAGE_IN="$odb" IMAGE="$work/cells.png" BOXES="$work/boxes.txt" QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init "$(dirname "$0")/eco_image.tcl" > "$work/image.log" 2>&1 \
    || { tail -n 20 "$work/image.log" >&2; exit 1; }
grep "wrote" "$work/image.log"

# $(boxes KIND SIZE) gives the draw list of one kind, each box at least SIZE pixels
height=$(identify -format %h "$work/cells.png")
boxes() {
    awk -v h="$height" -v kind="$1" -v size="$2" '$1 == kind {
        x0 = $2 / 0.1; x1 = $4 / 0.1; y0 = h - $5 / 0.1; y1 = h - $3 / 0.1
        cx = (x0 + x1) / 2; cy = (y0 + y1) / 2
        w = x1 - x0 < size ? size : x1 - x0; t = y1 - y0 < size ? size : y1 - y0
        printf "rectangle %d,%d %d,%d ", cx - w / 2, cy - t / 2, cx + w / 2, cy + t / 2
    }' "$work/boxes.txt"
}
wires=$(boxes wire 4)
cells=$(boxes cell 16)
[ -n "$cells" ] || { echo "eco_image.sh: no spare of the change found in $odb" >&2; exit 1; }
[ -n "$wires" ] || { echo "eco_image.sh: no wire of the changed nets found in $odb" >&2; exit 1; }
convert "$work/cells.png" -stroke none -fill '#00e5ff' -draw "$wires" \
    -fill '#ff1010' -stroke '#ffff00' -strokewidth 2 -draw "$cells" "$out"
echo "wrote $out"
