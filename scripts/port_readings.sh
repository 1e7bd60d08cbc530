#!/usr/bin/env bash
# ============================================================================
# port_readings.sh : port registers by interface and port-path slack on a final database
# ============================================================================
# scripts/port_readings.sh BUILD OUT [PERIOD]
# A reading for the run records (release 1.1 before-and-after table), not a check: sign-off's clocks
# and slack checks judge the block. On BUILD/6_final.odb with BUILD/6_final.spef it runs, one corner
# per session and the three corners side by side:
#   flow/eco_ports.tcl in confirm mode with no sizes, through a scratch folder of links, for the
#     distance of each clk port register from the clock's mean, midway between early and late
#     arrival as sign-off's SDC helper reads it, traced as the ECO stage traces them;
#   scripts/port_hold.tcl, for the worst hold and setup slack of each interface's port paths.
# PERIOD (841.7 for the ECO revision) is passed to the SDC as CLK_PERIOD. Writes OUT/ports_CORNER.txt,
# OUT/hold_CORNER.txt, the logs, and OUT/summary.txt, which it prints. Each session runs on two
# threads of cores CPUS (default 0-7). A failed session, a missing file or an unread line stops it.
set -o pipefail
build=$1; out=$2; period=$3
[ -n "$build" ] && [ -n "$out" ] || { echo "usage: scripts/port_readings.sh BUILD OUT [PERIOD]"; exit 1; }
here=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "$build" && pwd) || exit 1
for file in 6_final.odb 6_final.spef; do
    [ -f "$build/$file" ] || { echo "port_readings.sh: no $build/$file"; exit 1; }
done
mkdir -p "$out"; out=$(cd "$out" && pwd)
scratch=$out/scratch
rm -rf "$scratch"; mkdir -p "$scratch"
ln -s "$build/6_final.odb" "$scratch/5_3_eco_named.odb"
ln -s "$build/6_final.spef" "$scratch/5_3_routed.spef"
echo "# no sizes: port_readings.sh reads the database as it is" > "$scratch/5_3_eco_ports.txt"
period_env=(); [ -n "$period" ] && period_env=(CLK_PERIOD="$period")
cpus=${CPUS:-0-7}
pids=()
for corner in SS TT FF; do
    env BUILD_DIR="$scratch" THREADS=2 PORT_CORNER=$corner PORT_MODE=confirm PORT_OUT="$out/ports_$corner.txt" \
        "${period_env[@]}" taskset -c "$cpus" openroad -no_init -no_splash -exit "$here/flow/eco_ports.tcl" \
        > "$out/ports_$corner.log" 2>&1 &
    pids+=($!)
    env BUILD_DIR="$build" THREADS=2 CORNER=$corner OUT="$out/hold_$corner.txt" \
        "${period_env[@]}" taskset -c "$cpus" openroad -no_init -no_splash -exit "$here/scripts/port_hold.tcl" \
        > "$out/hold_$corner.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
[ $status -eq 0 ] || { echo "port_readings.sh: a session failed (logs in $out)"; exit 1; }
{
    echo "Port readings of $build (6_final), period ${period:-as the SDC defaults}, scripts/port_readings.sh"
    printf '%-6s %-8s %5s %10s %10s %10s\n' corner iface regs "dist(ps)" "hold(ps)" "setup(ps)"
    for corner in SS TT FF; do
        awk -F'\t' -v corner=$corner '
            FILENAME ~ /ports_/ {
                if ($1 == "confirm") { after = 1; next }
                if ($1 == "end") { pend = 1; next }
                if ($1 == "reg" && after) { v = $5 + 0; a = v < 0 ? -v : v; n[$4]++
                    if (a > best[$4]) { best[$4] = a; d[$4] = v } ; seen[$4] = 1; next }
                if ($1 == "reg" || $1 == "leaf" || $1 == "corner") next
                print "unread line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1; next
            }
            FILENAME ~ /hold_/ {
                if ($1 == "end") { hend = 1; next }
                if ($1 == "corner") next
                if ($1 == "port") { key = $2; if (!(key in hold) || $5 != "none" && ($5 + 0 < hold[key] + 0 || hold[key] == "none")) hold[key] = $5
                    if (!(key in setup) || $6 != "none" && ($6 + 0 < setup[key] + 0 || setup[key] == "none")) setup[key] = $6
                    seen[key] = 1; next }
                print "unread line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1; next
            }
            END {
                if (!pend || !hend || bad) { print "port_readings.sh: " corner " files incomplete" > "/dev/stderr"; exit 2 }
                for (k in seen) printf "%-6s %-8s %5s %10s %10s %10s\n", corner, k, (k in n) ? n[k] : "-", \
                    (k in d) ? sprintf("%+.1f", d[k]) : "-", (k in hold) ? hold[k] : "-", (k in setup) ? setup[k] : "-"
            }' "$out/ports_$corner.txt" "$out/hold_$corner.txt" | sort -k2 || exit 1
    done
} > "$out/summary.txt" || { echo "port_readings.sh: unreadable results"; exit 1; }
cat "$out/summary.txt"
