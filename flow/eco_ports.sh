#!/usr/bin/env bash
# ============================================================================
# eco_ports.sh : clk port leaf sizes for the ECO stage, one corner per session
# ============================================================================
# eco_ports.sh COMMAND...
# COMMAND runs an OpenROAD script (env BUILD_DIR=... taskset ... openroad -exit). The trial sessions
# of flow/eco_ports.tcl run side by side, one for each of SS, TT and FF; flow/eco_ports_choose.tcl
# chooses the sizes from their three files into $BUILD_DIR/5_3_eco_ports.txt and the scan chain ends
# to move (flow/eco_chains.tcl) into $BUILD_DIR/5_3_eco_chains.txt; the confirm sessions read the
# chosen ends and sizes together, again one corner each. The stage stops if a session fails, or if a
# corner's worst port register reads more than 0.5 ps further from the mean with the sizes than
# without them. Reports: $BUILD_DIR/reports/5_3_eco_ports*.txt.
set -o pipefail
here=$(dirname "$0")
[ -n "$BUILD_DIR" ] || { echo "eco_ports.sh: BUILD_DIR is not set"; exit 1; }
reports=$BUILD_DIR/reports
logs=$BUILD_DIR/logs
mkdir -p "$reports" "$logs"

sessions() {
    local mode=$1; shift
    local pids=() corner status=0
    for corner in SS TT FF; do
        PORT_CORNER=$corner PORT_MODE=$mode PORT_OUT=$reports/5_3_eco_ports_${mode}_$corner.txt \
            "$@" "$here/eco_ports.tcl" > "$logs/5_3_eco_ports_${mode}_$corner.log" 2>&1 &
        pids+=($!)
    done
    for corner in 0 1 2; do
        wait "${pids[$corner]}" || status=1
    done
    for corner in SS TT FF; do
        grep -v 'STA-1212' "$logs/5_3_eco_ports_${mode}_$corner.log" | tail -3
    done
    return $status
}

rm -f "$BUILD_DIR/5_3_eco_ports.txt" "$BUILD_DIR/5_3_eco_chains.txt" "$reports"/5_3_eco_ports_*.txt
sessions trial "$@" || { echo "eco_ports.sh: a trial session failed"; exit 1; }
tclsh "$here/eco_ports_choose.tcl" "$here/settings/eco_ports.tcl" \
    "$reports/5_3_eco_ports_trial_SS.txt" "$reports/5_3_eco_ports_trial_TT.txt" "$reports/5_3_eco_ports_trial_FF.txt" \
    "$BUILD_DIR/5_3_eco_ports.txt" "$reports/5_3_eco_ports_choice.txt" "$BUILD_DIR/5_3_eco_chains.txt" || { echo "eco_ports.sh: the choice failed"; exit 1; }
sessions confirm "$@" || { echo "eco_ports.sh: a confirm session failed"; exit 1; }

# Worst distance before (the lines before 'confirm') and after, by corner and interface
summary() {
    local status=0
    echo "clk port registers, distance from the clock's mean (ps), as routed and with the chosen chain ends and sizes,"
    echo "read one corner per session (flow/eco_ports.tcl, PORT_MODE=confirm)"
    for corner in SS TT FF; do
        file=$reports/5_3_eco_ports_confirm_$corner.txt
        awk -F'\t' -v corner="$corner" '
            $1 == "confirm" { after = 1; next }
            $1 == "end" { ended = 1 }
            $1 == "reg" {
                v = $5 + 0; a = v < 0 ? -v : v
                if (!after) { if (a > b_abs[$4]) { b_abs[$4] = a; b[$4] = v } if (a > bw_abs) { bw_abs = a; bw = v } }
                else        { if (a > c_abs[$4]) { c_abs[$4] = a; c[$4] = v } if (a > cw_abs) { cw_abs = a; cw = v } }
                seen[$4] = 1
            }
            END {
                if (!ended || !after) { print corner ": confirm file incomplete"; exit 2 }
                for (i in seen) printf "  %s %-12s %+7.1f %+7.1f\n", corner, i, b[i], c[i] | "sort"
                close("sort")
                printf "%s worst: %+.1f ps as routed, %+.1f ps with the chain ends and sizes\n", corner, bw, cw
                if (cw_abs > bw_abs + 0.5) exit 1
            }' "$file" || status=1
    done
    return $status
}
summary > "$reports/5_3_eco_ports.txt"; status=$?
cat "$reports/5_3_eco_ports.txt"
[ $status -eq 0 ] || { echo "eco_ports.sh: a corner reads worse with the sizes, or a file is incomplete"; exit 1; }
