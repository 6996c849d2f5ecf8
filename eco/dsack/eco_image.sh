#!/bin/bash
# ==============================================================================
# eco_image.sh : picture of the D-SACK revision with the ECO's cells marked
# ==============================================================================
# eco_image.sh FINAL_ODB OUTPUT_PNG
# The cells are drawn by eco_image.tcl; each ECO cell gets a red box of at
# least 6 pixels (0.6 um) with a yellow edge, drawn with ImageMagick.
set -euo pipefail
odb=$1
out=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

env STAGE_IN="$odb" IMAGE="$work/cells.png" BOXES="$work/boxes.txt" QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init "$(dirname "$0")/eco_image.tcl" > "$work/image.log" 2>&1 \
    || { tail -n 20 "$work/image.log" >&2; exit 1; }
grep "wrote" "$work/image.log"

height=$(identify -format %h "$work/cells.png")
draw=$(awk -v h="$height" 'NR == 1 { next } {
    x0 = $1 / 0.1; x1 = $3 / 0.1; y0 = h - $4 / 0.1; y1 = h - $2 / 0.1
    cx = (x0 + x1) / 2; cy = (y0 + y1) / 2
    w = x1 - x0 < 6 ? 6 : x1 - x0; t = y1 - y0 < 6 ? 6 : y1 - y0
    printf "rectangle %d,%d %d,%d ", cx - w / 2, cy - t / 2, cx + w / 2, cy + t / 2
}' "$work/boxes.txt")
[ -n "$draw" ] || { echo "eco_image.sh: no ECO cell found in $odb" >&2; exit 1; }
convert "$work/cells.png" -fill '#ff1010' -stroke '#ffff00' -strokewidth 1 -draw "$draw" "$out"
echo "wrote $out"
