#!/usr/bin/env bash
# ============================================================================
# eco_dr.sh : detailed routing of the ECO stage, again on DRT-1231
# ============================================================================
# Runs the command given (eco_dr.tcl) with its output in LOG. When the router stops with DRT-1231, a
# pin without an access point, the pins named so far are given to the next attempt in ECO_DR_PINS,
# at most four attempts. Any other failure, or a DRT-1231 whose pin is already named, stops it.
set -o pipefail
log=$1
shift
pins=""
for attempt in 1 2 3 4; do
    ECO_DR_PINS="$pins" "$@" > "$log.$attempt" 2>&1
    status=$?
    cat "$log.$attempt"
    [ $status -eq 0 ] && exit 0
    new=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log.$attempt" | sort -u)
    [ -n "$new" ] || exit $status
    for pin in $new; do
        case " $pins " in *" $pin "*) echo "eco_dr.sh: DRT-1231 again on $pin"; exit 1;; esac
    done
    pins="$pins $new"
    echo "eco_dr.sh: attempt $attempt stopped on DRT-1231 at:$new"
done
exit 1
