#!/usr/bin/env bash
# ============================================================================
# eco_dr.sh : detailed routing of the ECO stage, again on DRT-1231
# ============================================================================
# eco_dr.sh LOG ROUTE COMMAND...
# Runs the command given (eco_dr.tcl or eco_route.tcl) with its output in LOG. The first attempt gets
# ROUTE's pins from flow/settings/eco_dr_pins.txt in ECO_DR_PINS. When the router stops with
# DRT-1231, a pin without an access point, the pins named so far are given to the next attempt, at
# most four attempts. Any other failure, or a DRT-1231 whose pin is already named, stops it.
# LOG.pins gets one line for each pin given to the last attempt: the route, the pin, and 'listed'
# (from the settings file) or 'stopped N' (attempt N stopped on it). scripts/eco_dr_pins.sh writes
# flow/settings/eco_dr_pins.txt from these files.
set -o pipefail
log=$1
route=$2
shift 2
seed_file="$(dirname "$0")/settings/eco_dr_pins.txt"
[ -f "$seed_file" ] || { echo "eco_dr.sh: no $seed_file"; exit 1; }
pins=$(awk -v route="$route" '$1 == route { printf " %s", $2 }' "$seed_file")
: > "$log.pins"
for pin in $pins; do printf '%s\t%s\tlisted\n' "$route" "$pin" >> "$log.pins"; done
[ -n "$pins" ] && echo "eco_dr.sh: $route starts with the listed pins:$pins"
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
    for pin in $new; do printf '%s\t%s\tstopped %d\n' "$route" "$pin" "$attempt" >> "$log.pins"; done
    pins="$pins $new"
    echo "eco_dr.sh: attempt $attempt stopped on DRT-1231 at:$new"
done
exit 1
