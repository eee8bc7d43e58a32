# Top level: lint, register file testbench, pins, crossing checker, full flow

TOP_BUILD   := build/top
FULL_BUILD  := build/full
TOP_RTL      = $(sort $(wildcard rtl/*/*.v))
TOP_MODELS   = $(sort $(filter-out %_tb.v,$(wildcard tb/prims/*.v)) $(wildcard rtl/top/sim/*.v))
TOP_DEVICE  := --85k --package CABGA381 --speed 8
TOP_LPF     := constraints/l1tf.lpf
SEED        ?= 1
FULL_SEEDS  ?= 1 2 3 4

.PHONY: top-test top-lint top-registers top-pins top-checkers top-stubs synth synth-fallback pnr pnr-fallback full ci-synth
test: top-test

top-test:
	@bash flow/top_test.sh

top-lint:
	@bash flow/top_test.sh lint

top-registers:
	@bash flow/top_test.sh registers

top-pins:
	@bash flow/top_test.sh pins

top-checkers:
	@bash flow/top_test.sh crossings

# tie-offs for core units not in rtl/ yet, never committed
top-stubs:
	@python3 flow/stubs.py --out $(TOP_BUILD)/stubs

# synthesize the whole design
synth: top-stubs
	@mkdir -p $(FULL_BUILD)
	yosys -q -l $(FULL_BUILD)/synth.log -p "read_verilog -DSYNTHESIS -Irtl/include $(TOP_RTL) $(wildcard $(TOP_BUILD)/stubs/*.v); synth_ecp5 -nowidelut -top l1tf_top -json $(FULL_BUILD)/l1tf.json"
	@awk '/=== design hierarchy ===/ {n = 0; next} {line[++n] = $$0} END {for (i = 1; i <= n; i++) if (line[i] ~ /^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C)$$/) print line[i]}' $(FULL_BUILD)/synth.log

# the fallback image from the same source, without the datapath
synth-fallback: top-stubs
	@mkdir -p $(FULL_BUILD)/fallback
	yosys -q -l $(FULL_BUILD)/fallback/synth.log -p "read_verilog -DSYNTHESIS -Irtl/include $(TOP_RTL) $(wildcard $(TOP_BUILD)/stubs/*.v); chparam -set OPERATIONAL 0 l1tf_top; synth_ecp5 -nowidelut -top l1tf_top -json $(FULL_BUILD)/fallback/l1tf.json"
	@awk '/=== design hierarchy ===/ {n = 0; next} {line[++n] = $$0} END {for (i = 1; i <= n; i++) if (line[i] ~ /^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C)$$/) print line[i]}' $(FULL_BUILD)/fallback/synth.log

# place, route and pack the fallback with the operational slot as its boot address
pnr-fallback:
	nextpnr-ecp5 $(TOP_DEVICE) --lpf $(TOP_LPF) --placer static --threads 1 --seed $(SEED) --pre-place flow/floorplan.py \
	  --json $(FULL_BUILD)/fallback/l1tf.json --write $(FULL_BUILD)/fallback/routed.json \
	  --textcfg $(FULL_BUILD)/fallback/l1tf.config --report $(FULL_BUILD)/fallback/report.json \
	  --detailed-timing-report -l $(FULL_BUILD)/fallback/pnr.log > $(FULL_BUILD)/fallback/nextpnr.out 2>&1
	ecppack --compress --bootaddr 0x400000 $(FULL_BUILD)/fallback/l1tf.config $(FULL_BUILD)/fallback/fallback.bit

# place and route one seed; timing failure fails the target but leaves the reports
pnr:
	@mkdir -p $(FULL_BUILD)/seed$(SEED)
	nextpnr-ecp5 $(TOP_DEVICE) --lpf $(TOP_LPF) --placer static --threads 1 --seed $(SEED) --pre-place flow/floorplan.py \
	  --json $(FULL_BUILD)/l1tf.json --write $(FULL_BUILD)/seed$(SEED)/routed.json \
	  --textcfg $(FULL_BUILD)/seed$(SEED)/l1tf.config --report $(FULL_BUILD)/seed$(SEED)/report.json \
	  --detailed-timing-report -l $(FULL_BUILD)/seed$(SEED)/pnr.log > $(FULL_BUILD)/seed$(SEED)/nextpnr.out 2>&1

# full-size run from a clean tree: synthesis, four seeds, reports, picture, bitstream
full:
	@bash flow/full.sh $(FULL_SEEDS)

# CI: whole design through synthesis and packing
ci-synth: top-stubs
	@mkdir -p $(TOP_BUILD)/ci
	yosys -q -l $(TOP_BUILD)/ci/synth.log -p "read_verilog -DSYNTHESIS -Irtl/include $(TOP_RTL) $(wildcard $(TOP_BUILD)/stubs/*.v); synth_ecp5 -nowidelut -top l1tf_top -json $(TOP_BUILD)/ci/l1tf.json"
	nextpnr-ecp5 $(TOP_DEVICE) --lpf $(TOP_LPF) --pack-only --json $(TOP_BUILD)/ci/l1tf.json -l $(TOP_BUILD)/ci/pack.log > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BUILD)/ci/pack.log; exit 1; }
	@grep -E "Total LUT4s|Total DFFs" $(TOP_BUILD)/ci/pack.log | head -2
	@python3 flow/stubs.py --out $(TOP_BUILD)/stubs --check
