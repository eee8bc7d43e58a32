#!/usr/bin/env bash
# Full-size run of l1tf_top
# usage: flow/full.sh SEED... (the first is the committed seed)
set -uo pipefail

seeds=("$@")
committed=${seeds[0]}
out=build/full
status=0

rm -rf "$out"
mkdir -p "$out"
git rev-parse HEAD > "$out/commit.txt"
git status --short -- rtl constraints flow mk data >> "$out/commit.txt"

# synthesize
echo "full: synthesis"
make --no-print-directory synth > "$out/synth.out" 2>&1 || { grep -v "Warning" "$out/synth.out"; echo "full: FAIL, synthesis"; exit 1; }
grep -v "Warning" "$out/synth.out"

# Place and route every seed and the fallback image at once, one core each
pids=()
for seed in "${seeds[@]}"; do
    echo "full: place and route, seed $seed"
    ( start=$(date +%s)
      make --no-print-directory pnr SEED="$seed" > "$out/pnr$seed.out" 2>&1
      echo "rc=$? seconds=$(( $(date +%s) - start ))" >> "$out/pnr$seed.out" ) &
    pids+=($!)
done

echo "full: fallback image, synthesis, place and route, seed $committed"
( start=$(date +%s)
  make --no-print-directory synth-fallback pnr-fallback SEED="$committed" > "$out/fallback.out" 2>&1
  echo "rc=$? seconds=$(( $(date +%s) - start ))" >> "$out/fallback.out" ) &
pids+=($!)
for pid in "${pids[@]}"; do wait "$pid"; done

# check one routed image: routing of every net, clocks, hold and crossings
check_image() {
    local dir=$1; shift
    python3 flow/routed_nets.py "$dir/routed.json" > "$dir/routed_nets.txt" 2>&1 || status=1
    echo "  $(tail -1 "$dir/routed_nets.txt")"
    python3 flow/full_report.py "$@" "$dir" > "$dir/summary.txt" 2>&1 || status=1
    cat "$dir/summary.txt"
    python3 flow/crossings.py --routed "$dir/routed.json" --report "$dir/report.json" --log "$dir/pnr.log" \
        --rules constraints/crossings.txt > "$dir/crossings.txt" 2>&1 || status=1
    echo "  crossings: $(tail -1 "$dir/crossings.txt")"
}

# report every seed before judging any
for seed in "${seeds[@]}"; do
    echo "full: seed $seed, $(tail -1 "$out/pnr$seed.out")"
    grep -q "^rc=0 " "$out/pnr$seed.out" || status=1
    check_image "$out/seed$seed" --link-phase
done

# fallback image
echo "full: fallback, $(tail -1 "$out/fallback.out")"
grep -q "^rc=0 " "$out/fallback.out" || status=1
check_image "$out/fallback"

# placement picture and bitstream of the committed seed
python3 flow/placement_png.py "$out/seed$committed/routed.json" "$out/placement.png" || status=1
ecppack --compress "$out/seed$committed/l1tf.config" "$out/l1tf.bit" && echo "full: bitstream $out/l1tf.bit" || status=1

# 16 MB flash image: fallback, operational slot, both table copies, verified boot record, jump command
python3 flow/flash_image.py --fallback "$out/fallback/fallback.bit" --operational "$out/l1tf.bit" \
    --sequence-a 1 --sequence-b 0 --record verified --mac 02:4c:31:00:00:01 --ip 192.168.1.10 \
    --output "$out/flash.bin" > "$out/flash_image.log" 2>&1 && echo "full: flash image $out/flash.bin" || status=1

echo "full: $([ $status -eq 0 ] && echo PASS || echo FAIL), seeds ${seeds[*]}, reports in $out/seed*/"
exit $status
