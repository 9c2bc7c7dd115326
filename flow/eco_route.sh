#!/bin/bash
# Route of the repaired rdm, with retries
#
# Runs flow/eco_route.tcl with the OpenROAD command given as arguments. When the detailed router
# stops at pins without an access point (DRT-1231), the pins are listed for the next attempt,
# which routes their nets again as well.
set -o pipefail
out=$FLOW_DIR
attempts=4
rm -f "$out/eco_access_pins.txt"
for attempt in $(seq 1 $attempts); do
    echo "eco_route: attempt $attempt"
    log="$out/logs/eco_route_$attempt.log"
    if "$@" flow/eco_route.tcl 2>&1 | tee "$log"; then
        exit 0
    fi

    # List the pins that lost their access point
    pins=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}' | sort -u)
    if [ -z "$pins" ]; then
        echo "eco_route: attempt $attempt failed, and not at pins without access"
        exit 1
    fi
    echo "$pins" >> "$out/eco_access_pins.txt"
    echo "eco_route: $(echo "$pins" | wc -l) pins without access, their nets go into the next attempt"
done
echo "eco_route: pins still without access after $attempts attempts"
exit 1
