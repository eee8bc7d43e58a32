#!/usr/bin/env bash
# Link scenarios on planted link faults, each run must fail
# usage: tb/top/link_planted.sh [FAULT...]
# PLANTED_OUT names the work folder, build/tests/top/planted unless set.
set -uo pipefail

out=${PLANTED_OUT:-build/tests/top/planted}
mkdir -p "$out"
caught=0
missed=0

# name, file, original text, planted text, scenario plusargs. The first fault ends a pass at a
# member without an eye, so a dead lane keeps every later lane of its side out. The second lets a
# lost lane restart the other lane of its layer. The third makes the dwell half as long again, so
# a retrain takes two longer passes. A longer dwell does not fit the 11-bit dwell timer.
faults=(
    "dead_lane#rtl/link/lane_scan.v#if (last_lane)#if (1'b1)#+case=tests/cases/dead_lane +dead_lanes=80 +align_bound_us=565 +align_timeout_us=1500"
    "two_lanes#rtl/link/layer_link.v#.rst(rst_link),#.rst(rst_link || lane_retrain[1 - lane]),#+case=tests/cases/dead_lane +dead_lanes=80 +fault_lanes=240 +fault_period=3 +fault_characters=100 +retrain_bound_us=1120 +retrain_periods=226 +tail=240 +tail_frames"
    "side_right#rtl/link/lane_scan.v#parameter DWELL = 1024,#parameter DWELL = 1536,#+case=tests/cases/dead_lane +dead_lanes=80 +fault_lanes=1f40 +fault_period=3 +fault_characters=100 +retrain_bound_us=1120 +retrain_periods=226 +tail=240 +tail_frames"
)

for entry in "${faults[@]}"; do
    IFS='#' read -r name file original planted arguments <<< "$entry"
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
        continue
    fi
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"

    # plant the fault, the line must be there exactly once
    if [ "$(grep -cF -- "$original" "$file")" != 1 ]; then
        echo "  FAIL  $name: '$original' is not in $file once"
        missed=$((missed + 1))
        continue
    fi
    python3 -c 'import sys; p, a, b = sys.argv[1:]; t = open(p).read(); open(p, "w").write(t.replace(a, b))' \
        "$work/$file" "$original" "$planted"
    if cmp -s "$file" "$work/$file"; then
        echo "  FAIL  $name: the fault did not apply to $file"
        missed=$((missed + 1))
        continue
    fi
    echo "planted $name in $file: $(diff "$file" "$work/$file" | grep '^>' | sed 's/^> *//')"

    # build the testbench on the copy
    prims=$(ls tb/prims/[A-Z]*.v tb/*/[A-Z]*.v "$work"/rtl/*/sim/[A-Z]*.v 2>/dev/null | awk -F/ '!seen[$NF]++')
    includes=$(for dir in $(ls -d "$work"/rtl/*/); do echo "-I${dir%/}"; done)
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itb/lib $includes -DTB_LINK_CLOCKS \
            --top-module top_tb -Mdir "$work/verilator" tb/top/top_tb.v tb/lib/tb_serial_tx.v tb/lib/tb_serial_rx.v \
            tb/system/rgmii_phy.v tb/system/host_link.v $(ls "$work"/rtl/*/*.v | sort) $prims \
            > "$work/verilator.log" 2>&1; then
        echo "  FAIL  $name: the planted copy does not build, see $work/verilator.log"
        missed=$((missed + 1))
        continue
    fi

    # run the scenario, which must fail
    echo "run $name: $arguments"
    # shellcheck disable=SC2086
    python3 tb/top/run_top.py "$work/verilator/Vtop_tb" +verilator+quiet $arguments > "$work/run.log" 2>&1
    status=$?
    detail=$(grep -m1 -E '^ *FAIL |not aligned|timeout' "$work/run.log" | sed 's/^ *//')
    if [ "$status" -ne 0 ] && [ -n "$detail" ]; then
        echo "  ok    $name fails: $detail"
        caught=$((caught + 1))
    else
        echo "  FAIL  $name is not failed by a check (exit $status), see $work/run.log"
        missed=$((missed + 1))
    fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
