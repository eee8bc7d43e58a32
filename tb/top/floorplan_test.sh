#!/usr/bin/env bash
# Floorplan script test
set -uo pipefail

out=${1:-build/tests/floorplan}
cases=tests/cases/floorplan
mkdir -p "$out"

# synthesize the small design
yosys -q -p "read_verilog $cases/floorplan_top.v; synth_ecp5 -nowidelut -top floorplan_top -json $out/design.json" \
  || { echo "floorplan_test: FAIL, synthesis"; exit 1; }

# place with a table that binds the register
echo "floorplan_test: good table"
FLOORPLAN=$cases/good.txt nextpnr-ecp5 --85k --package CABGA381 --out-of-context --placer static --no-route \
  --pre-place flow/floorplan.py --json "$out/design.json" --write "$out/placed.json" -l "$out/good.log" \
  > "$out/good.out" 2>&1 || { cat "$out/good.out"; echo "floorplan_test: FAIL, good table refused"; exit 1; }
grep "floorplan: region box, datapath., 16 cells" "$out/good.out" || { echo "floorplan_test: FAIL, register not bound"; exit 1; }
python3 - "$out/placed.json" <<'PY' || { echo "floorplan_test: FAIL, register outside its region"; exit 1; }
import json, re, sys
modules = json.load(open(sys.argv[1]))["modules"]
top = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
inside = outside = 0
for name, cell in top["cells"].items():
    if cell["type"] == "TRELLIS_FF" and name.startswith("datapath."):
        x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)", cell["attributes"]["NEXTPNR_BEL"]).groups())
        if 66 <= x <= 124 and 46 <= y <= 64:
            inside += 1
        else:
            outside += 1
print(f"floorplan_test: {inside} registers inside the region, {outside} outside")
sys.exit(0 if inside == 16 and outside == 0 else 1)
PY

# a region that binds nothing must stop the run
echo "floorplan_test: table with a stale region"
if FLOORPLAN=$cases/missing.txt nextpnr-ecp5 --85k --package CABGA381 --out-of-context --placer static --no-route \
     --pre-place flow/floorplan.py --json "$out/design.json" -l "$out/missing.log" > "$out/missing.out" 2>&1; then
    echo "floorplan_test: FAIL, a region without cells was accepted"
    exit 1
fi
grep -m1 "matches no cell" "$out/missing.out"
echo "floorplan_test: PASS"
