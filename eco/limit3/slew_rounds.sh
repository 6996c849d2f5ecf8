#!/bin/bash
# ==============================================================================
# slew_rounds.sh : metal-only change, again with spare buffers for slew
# ==============================================================================
#
# slew_rounds.sh SCRIPT, with STAGE_IN and STAGE_OUT set
#
# A round that leaves input pins of changed nets over the slew target lists
# them, and the change is made again from the base with a spare buffer ahead
# of each, at most three rounds in all.
set -uo pipefail

script=$1
root=$(dirname "$STAGE_OUT")/$(basename "$STAGE_OUT" .odb)
export ECO_SLEW_PINS=${root}_slew_pins.txt
: > "$ECO_SLEW_PINS"

for round in 1 2 3; do
    rm -f "${root}_slew_found.txt"
    "$(dirname "$0")/../../flow/scripts/eco_retry.sh" "$script"
    status=$?
    for log in "${root}"_attempt[0-9].log; do
        [ -f "$log" ] && mv "$log" "${log%.log}_round$round.log"
    done
    if [ $status -eq 0 ]; then
        exit 0
    fi
    found=$(grep -vxF -f "$ECO_SLEW_PINS" "${root}_slew_found.txt" 2>/dev/null)
    [ -n "$found" ] || exit $status
    echo "slew_rounds.sh: round $round left $(echo "$found" | wc -l) pins over the slew target, routing again with a spare buffer ahead of them:"
    echo "$found"
    echo "$found" >> "$ECO_SLEW_PINS"
done
exit 1
