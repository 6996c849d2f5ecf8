#!/bin/bash
# ==============================================================================
# spare_image.sh : picture of the base with its spare cells marked
# ==============================================================================
# spare_image.sh FINAL_ODB OUTPUT_PNG
# The cells are drawn by spare_image.tcl. Each spare cell gets a box of at
# least 12 pixels (1.2 um), so that a lone spare flop still shows when the
# picture is shown at a quarter of its size: cyan for the block's spare
# modules, magenta for its spare flops and yellow for the D-SACK spares.
set -euo pipefail
odb=$1
out=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

env STAGE_IN="$odb" IMAGE="$work/cells.png" BOXES="$work/boxes.txt" QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init "$(dirname "$0")/spare_image.tcl" > "$work/image.log" 2>&1 \
    || { tail -n 20 "$work/image.log" >&2; exit 1; }
grep "wrote" "$work/image.log"

height=$(identify -format %h "$work/cells.png")
marks=()
for entry in "module #00e5ff" "flop #ff30e0" "dsack #ffe600"; do
    read -r kind colour <<< "$entry"
    draw=$(awk -v h="$height" -v kind="$kind" '$1 == kind {
        x0 = $2 / 0.1; x1 = $4 / 0.1; y0 = h - $5 / 0.1; y1 = h - $3 / 0.1
        cx = (x0 + x1) / 2; cy = (y0 + y1) / 2
        w = x1 - x0 < 12 ? 12 : x1 - x0; t = y1 - y0 < 12 ? 12 : y1 - y0
        printf "rectangle %d,%d %d,%d ", cx - w / 2, cy - t / 2, cx + w / 2, cy + t / 2
    }' "$work/boxes.txt")
    [ -n "$draw" ] || { echo "spare_image.sh: no $kind spare found in $odb" >&2; exit 1; }
    marks+=(-fill "$colour" -draw "$draw")
done
convert "$work/cells.png" -stroke none "${marks[@]}" "$out"
echo "wrote $out"
