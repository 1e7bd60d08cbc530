#!/usr/bin/env bash
# ============================================================================
# eco_ports_stub.sh : stands in for the OpenROAD session of flow/eco_ports.tcl in eco_ports_test.sh
# ============================================================================
# Writes PORT_OUT as the session would, for a made-up block of two port leaves and three port
# registers: leaf_a (BUFx2) drives reg_a1 and reg_a2 at +35 ps (SS), leaf_b (BUFx4f) drives reg_b at
# -10 ps. In a trial, BUFx12f on leaf_a brings its registers to +12 ps. In confirm mode the reading
# with the sizes is the trial's, plus STUB_CONFIRM_SHIFT ps (default 0) on reg_a1; STUB_TRUNCATE=trial or
# confirm leaves out that mode's end line.
set -e
scale=$(case $PORT_CORNER in SS) echo 1.0;; TT) echo 0.8;; FF) echo 0.7;; esac)
d() { awk -v v="$1" -v s="$scale" 'BEGIN { printf "%.3f", v * s }'; }
{
    printf 'corner\t%s\tmode\t%s\tmean\t400.000\tregisters\t100\tports\t3\tleaves\t2\n' "$PORT_CORNER" "$PORT_MODE"
    printf 'leaf\tleaf_a\tBUFx2_ASAP7_75t_L\t30.00\n'
    printf 'reg\treg_a1\tleaf_a\tvec\t%s\n' "$(d 35)"
    printf 'reg\treg_a2\tleaf_a\tvec\t%s\n' "$(d 34)"
    printf 'leaf\tleaf_b\tBUFx4f_ASAP7_75t_L\t25.00\n'
    printf 'reg\treg_b\tleaf_b\tpix\t%s\n' "$(d -10)"
    if [ "$PORT_MODE" = trial ]; then
        for master in BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f; do
            case $master in
                BUFx12f) a=12;; BUFx16f) a=14;; BUFx8) a=20;; *) a=30;;
            esac
            [ $master = BUFx2 ] || printf 'trial\tleaf_a\t%s_ASAP7_75t_L\t30.00\treg_a1=%s\treg_a2=%s\n' $master "$(d $a)" "$(d $((a - 1)))"
            [ $master = BUFx4f ] || printf 'trial\tleaf_b\t%s_ASAP7_75t_L\t25.00\treg_b=%s\n' $master "$(d -11)"
        done
        [ "${STUB_TRUNCATE:-}" = trial ] || printf 'end\ttrials\t12\n'
    else
        printf 'confirm\tapplied\t1\tmean\t400.000\n'
        printf 'reg\treg_a1\tleaf_a\tvec\t%s\n' "$(d $(awk -v s="${STUB_CONFIRM_SHIFT:-0}" 'BEGIN { print 12 + s }'))"
        printf 'reg\treg_a2\tleaf_a\tvec\t%s\n' "$(d 11)"
        printf 'reg\treg_b\tleaf_b\tpix\t%s\n' "$(d -10)"
        [ "${STUB_TRUNCATE:-}" = confirm ] || printf 'end\tconfirmed\t1\n'
    fi
} > "$PORT_OUT"
