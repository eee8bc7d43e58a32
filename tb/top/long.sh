#!/usr/bin/env bash
# Long top-level runs: every case, then the reset and fault scenarios
# usage: tb/top/long.sh SIMULATION CASE...
# LONG_OUT names the log folder, build/tests/top/long unless set.
set -uo pipefail

simulation=$1
shift
out=${LONG_OUT:-build/tests/top/long}
mkdir -p "$out"
passed=0
failed=0

run() {
    local name=$1; shift
    echo "run $name: $*"
    if "$simulation" +verilator+quiet "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1)); echo "  ok    $name, $(grep -E '^[0-9]+ passed' "$out/$name.log")"
    else
        failed=$((failed + 1))
        echo "  FAIL  $name, $(grep -E '^[0-9]+ passed' "$out/$name.log" || echo no summary), see $out/$name.log"
        grep -m5 -E 'FAIL|top_tb: (event|frame of|track lane|lanes|timeout|unpars|cannot|counter mismatch|CONTROL|a core or link)' "$out/$name.log" | sed 's/^/        /'
    fi
}

for name in "$@"; do
    run "$name" +case=tests/cases/$name
done

# reset and fault scenarios on the nominal case
base=tests/cases/nominal
for offset in 300 1800 3500 4700; do
    run "core_reset_${offset}ns" +case=$base +core_reset_period=3 +core_reset_offset=$offset
done
# The lanes take about 110 periods to align, so the runs that make them retrain go on for 130
# periods past the case and end with every lane aligned again.
long="+retrain_periods=130 +tail=135"
run link_reset +case=$base +link_reset_period=3 +link_reset_offset=2500 $long
run host_reset +case=$base +host_reset_period=3 +host_reset_offset=2500
# a host reset while the sync lane is back one character late, after the counter kept its phase
run host_reset_sync_late +case=$base +sync_drop_period=3 +sync_drop_count=3 +host_reset_period=8 \
    +host_reset_offset=2500 $long
# The two dropouts restart the edge clocks about 100 us apart. The oscillator's drift moves the host
# clock by half a link cycle against the reference in that time, so a start released from the host
# clock comes up in a different phase in the two runs.
run ref_dropout_a +case=$base +ref_drop_period=3 +ref_drop_offset=2500 +ref_drop_us=5 $long
run ref_dropout_b +case=$base +ref_drop_period=23 +ref_drop_offset=3700 +ref_drop_us=12 +retrain_periods=130 +tail=160
run sync_drop +case=$base +sync_drop_period=3 +sync_drop_count=3 $long
run lane_retrain +case=$base +fault_lane=5 +fault_period=3 +fault_characters=100 $long

# Lane 7 is silent from power-up, so the right side's eye scan never stops. The bounds are the
# specification's start-up time after the link reset (558 us) and retrain time after the signal
# returns (1,111 us) plus the 2 us of silence, each with 7 us for one poll of LANE_ALIGNED.
dead="+case=tests/cases/dead_lane +dead_lanes=80"
run dead_lane $dead +align_bound_us=565
lost="+fault_period=3 +fault_characters=100 +retrain_bound_us=1120 +retrain_periods=226 +tail=240 +tail_frames"
run two_lanes $dead +fault_lanes=240 $lost
run side_right $dead +fault_lanes=1f40 $lost

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
