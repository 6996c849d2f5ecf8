#!/bin/bash
# ==============================================================================
# eco.sh : ECO stage, routed again when a pin stops the router, then timed
# ==============================================================================
# The router can stop at a pin without an access point (DRT-1231) on a net that
# the ECO did not touch. The stage then runs again from the base database with
# that pin's net added to the nets it reroutes, at most three times. The
# routed ECO then goes through one timing round on its extracted parasitics
# (eco_timing.tcl), which writes the stage's database.
set -uo pipefail

folder=$(dirname "$STAGE_OUT")
routed=$folder/5_4_dsack_route.odb
extra=$folder/dsack_extra_pins.txt
: > "$extra"

routed_ok=0
for attempt in 1 2 3; do
    log=$folder/5_4_dsack_attempt$attempt.log
    STAGE_OUT=$routed ECO_EXTRA_PINS=$extra openroad -exit -no_init "$(dirname "$0")/eco.tcl" > "$log" 2>&1
    status=$?
    cat "$log"
    if [ $status -eq 0 ]; then
        routed_ok=1
        break
    fi
    pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    [ -n "$pins" ] || exit $status
    echo "eco.sh: attempt $attempt stopped at $pins, routing again with its net"
    echo "$pins" >> "$extra"
done
[ $routed_ok -eq 1 ] || exit 1

# The new flops keep the spares' chain places, which the route wrote.
cp "$folder/5_4_dsack_route.chains" "$folder/5_4_dsack.chains" || exit 1
log=$folder/5_4_dsack_timing.log
STAGE_IN=$routed openroad -exit -no_init "$(dirname "$0")/eco_timing.tcl" > "$log" 2>&1
status=$?
cat "$log"
exit $status
