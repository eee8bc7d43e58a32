#!/usr/bin/env bash
# Top-level testbench self-test against the frame replay stand-in
# usage: tb/top/selftest.sh SIMULATION CASE
# SIMULATION is an Icarus image (.vvp) or a Verilator binary of top_tb with tb/top/replay_top.v,
# built with TB_FORCED_BUS. SELFTEST_OUT names the log folder, build/tests/top/selftest unless set.
set -uo pipefail

simulation=$1
case_dir=$2
out=${SELFTEST_OUT:-build/tests/top/selftest}
mkdir -p "$out"
passed=0
failed=0

# an Icarus image or a Verilator binary
if [[ $simulation == *.vvp ]]; then
    run() { vvp -n "$simulation" +tolerance=2 +idle=2 "$@" > "$out/run.log" 2>&1; }
else
    run() { "$simulation" +verilator+quiet +tolerance=2 +idle=2 "$@" > "$out/run.log" 2>&1; }
fi

# first line that tells why a run failed
reason() {
    grep -m1 -E 'event [0-9]+ (word|frame|CRC)|top_tb: (event [0-9]|frame of|track lane [0-9]|lanes.txt|expected.txt (frame|has)|cannot|no \+|unparsable|timeout|CONTROL|counter mismatch|LANE_RETRAINS)|FAIL (LANE|after)' \
        "$out/run.log" | sed 's/^ *//; s/^[0-9]* top_tb/top_tb/'
}

expect_pass() {
    local name=$1; shift
    if run "$@"; then
        passed=$((passed + 1)); echo "  ok    $name"
    else
        failed=$((failed + 1)); echo "  FAIL  $name (see $out/$name.log)"
    fi
    cp "$out/run.log" "$out/$name.log"
}

expect_fail() {
    local name=$1; shift
    if run "$@"; then
        failed=$((failed + 1)); echo "  FAIL  $name was not caught"
    else
        passed=$((passed + 1)); echo "  ok    $name caught: $(reason)"
    fi
    cp "$out/run.log" "$out/$name.log"
}

if [ ! -f "$case_dir/lanes.txt" ]; then
    echo "  FAIL  no case in $case_dir"
    echo "0 passed, 1 failed"
    exit 1
fi

echo "replay of $case_dir"
expect_pass clean +case="$case_dir"

# planted faults in the replayed frames
expect_fail flipped_track_bit +case="$case_dir" +replay_fault=1
expect_fail late_slot +case="$case_dir" +replay_fault=2
expect_fail late_latency +case="$case_dir" +replay_fault=5
expect_fail stray_character +case="$case_dir" +replay_fault=3
expect_fail bad_crc +case="$case_dir" +replay_fault=4
expect_fail missing_frame +case="$case_dir" +replay_fault=6
expect_fail uncounted_frame +case="$case_dir" +replay_fault=7
expect_fail lane_not_aligned +case="$case_dir" +replay_fault=8
expect_fail spurious_retrain +case="$case_dir" +replay_fault=9
expect_fail late_flag +case="$case_dir" +replay_fault=13

# The stand-in follows the specification on a core reset and a lost sync lane, with and without
# planted faults. It has no link or host reset and never marks a lane bad, so those scenarios
# must fail against it.
expect_pass core_reset_early +case="$case_dir" +core_reset_period=1 +core_reset_offset=300
expect_pass core_reset_late +case="$case_dir" +core_reset_period=2 +core_reset_offset=4800
expect_pass sync_drop +case="$case_dir" +sync_drop_period=1 +sync_drop_count=2
expect_fail core_reset_ignored +case="$case_dir" +core_reset_period=1 +replay_fault=10
expect_fail core_reset_spills_over +case="$case_dir" +core_reset_period=1 +replay_fault=12
expect_fail sync_drop_unflagged +case="$case_dir" +sync_drop_period=1 +sync_drop_count=2 +replay_fault=11
expect_fail link_reset_ignored +case="$case_dir" +link_reset_period=1
expect_fail host_reset_ignored +case="$case_dir" +host_reset_period=3
expect_fail ref_dropout_ignored +case="$case_dir" +ref_drop_period=1 +ref_drop_us=5
expect_fail lane_loss_unflagged +case="$case_dir" +fault_lane=3 +fault_period=1 +fault_characters=300

# bad or missing inputs
expect_fail no_case
mkdir -p "$out/no_expected" && cp "$case_dir/lanes.txt" "$case_dir/config.txt" "$out/no_expected/"
expect_fail missing_expected +case="$out/no_expected"

bad=$out/bad_lanes; mkdir -p "$bad" && cp "$case_dir"/*.txt "$bad/"
sed -i '3s/^1fb /1fg /' "$bad/lanes.txt"
expect_fail unparsable_lanes +case="$bad"

short=$out/short_lanes; mkdir -p "$short" && cp "$case_dir"/*.txt "$short/"
head -n 20 "$case_dir/lanes.txt" > "$short/lanes.txt"
expect_fail truncated_lanes +case="$short"

word=$out/bad_word; mkdir -p "$word" && cp "$case_dir"/*.txt "$word/"
sed -i '2s/^\(.\{15\}\)./\1/' "$word/expected.txt"
expect_fail short_expected_word +case="$word"

# the model predicts one bit differently from what the device sends
model=$out/model_mismatch; mkdir -p "$model" && cp "$case_dir"/*.txt "$model/"
python3 - "$model/expected.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
index = next(i for i, line in enumerate(lines) if line.startswith("frame")) + 1
lines[index] = f"{int(lines[index], 16) ^ (1 << 30):016x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
cp "$case_dir/expected.txt" "$out/replayed_expected.txt"
expect_fail model_mismatch +case="$model" +replay_case="$case_dir"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
