#!/usr/bin/env bash
# Netlist smoke test on a planted bank fault, which must fail
# usage: tb/top/netlist_planted.sh OUT
set -uo pipefail

out=$1
rm -rf "$out/rtl"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# Move pattern 160 (sweep address 5, engine 0, lane 0) out of its superstrips in layers 2 and 3
# by flipping bit 4 of both Gray codes in the EBR contents, so that it no longer fires. Only
# synthesis reads match_bank_init.vh, so the RTL runs never see this fault. Pattern 160 is the
# first road of ci_short event 0100. Flipping the LSBs of layers 0 and 1 instead leaves the frame
# unchanged, because layer 0 has its don't-care bit set and the road still fires on five layers.
python3 - "$out/rtl/match/match_bank_init.vh" <<'PY' || { echo "netlist_planted: FAIL the fault was not planted"; exit 1; }
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"6'd0: bank_words = (\d+)'h([0-9a-f]+);", text)
width, digits = int(match.group(1)), match.group(2)
value = int(digits, 16) ^ (1 << (36 * 5 + 18 + 4)) ^ (1 << (36 * 5 + 27 + 4))
planted = f"6'd0: bank_words = {width}'h{value:0{len(digits)}x};"
open(path, "w").write(text[:match.start()] + planted + text[match.end():])
print("netlist_planted: pattern 160 moved in layers 2 and 3 in", path)
PY
cmp -s rtl/match/match_bank_init.vh "$out/rtl/match/match_bank_init.vh" && { echo "netlist_planted: FAIL copy unchanged"; exit 1; }

bash tb/top/netlist_smoke.sh "$out" "$out/rtl"
code=$?
if [ $code -ne 0 ] && grep -q "^  FAIL every frame matches the model" "$out/run.log" 2>/dev/null; then
    echo "netlist_planted: caught, $(grep -m1 -E '^ +event [0-9]+ word' "$out/run.log" | sed 's/^ *//')"
    exit 0
fi
echo "netlist_planted: FAIL the planted bank fault was not caught (exit code $code)"
exit 1
