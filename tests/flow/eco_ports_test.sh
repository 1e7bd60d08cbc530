#!/usr/bin/env bash
# ============================================================================
# eco_ports_test.sh : flow/eco_ports.sh and flow/eco_ports_choose.tcl on made-up session files
# ============================================================================
# Runs the port-leaf choice of the ECO stage with tests/flow/eco_ports_stub.sh in place of the
# OpenROAD sessions. Each case must end as listed: a good choice passes and names BUFx12f for leaf_a;
# a confirm reading worse than as routed, a trial file without its end line and a confirm file
# without its end line must each stop the script.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

case_run() {
    local name=$1 expect=$2 reason=$3; shift 3
    local dir=$work/$name
    mkdir -p "$dir"
    env BUILD_DIR="$dir" "$@" flow/eco_ports.sh bash tests/flow/eco_ports_stub.sh > "$dir/log" 2>&1
    local status=$?
    if { [ "$expect" = pass ] && [ $status -eq 0 ]; } ||
       { [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q "$reason" "$dir/log"; }; then
        echo "eco_ports_test: $name: $expect as expected"
    else
        echo "eco_ports_test: $name: expected $expect, exit $status"; tail -20 "$dir/log"; failed=1
    fi
}

case_run good pass ''
if ! grep -q $'^leaf_a\tBUFx12f_ASAP7_75t_L\tBUFx2_ASAP7_75t_L$' "$work/good/5_3_eco_ports.txt" 2>/dev/null; then
    echo "eco_ports_test: good: leaf_a is not sized to BUFx12f"; failed=1
fi
if grep -q leaf_b "$work/good/5_3_eco_ports.txt" 2>/dev/null; then
    echo "eco_ports_test: good: leaf_b, inside the window, was sized"; failed=1
fi
case_run worse_after_confirm fail 'reads worse with the sizes' STUB_CONFIRM_SHIFT=30
case_run trial_truncated fail 'ends before its end line' STUB_TRUNCATE=trial
case_run confirm_truncated fail 'confirm file incomplete' STUB_TRUNCATE=confirm
exit $failed
