# Link unit: primitive models, stub link receivers, period counter, track link

LINK_BUILD := build/link
LINK_PRIMS := $(sort $(wildcard tb/prims/[A-Z]*.v))
LINK_RTL := $(sort $(wildcard rtl/link/*.v))
LINK_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
LINK_TOPS := layer_link sync_link lane_scan track_link link_clock period_crossing

.PHONY: link-test link-lint link-prims link-code link-tb link-fifo link-ooc link-ooc-lanes link-ooc-core link-full-scan
test: link-test

link-test: link-lint link-prims link-code link-tb link-fifo

# lint every top against the installed ECP5 black boxes
link-lint:
	@test -f $(LINK_CELLS) || { echo "link-lint: no ECP5 cell library at $(LINK_CELLS)"; echo "0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	for top in $(LINK_TOPS); do \
	    echo "link-lint: $$top"; \
	    if verilator --lint-only -Wall tb/link/lint.vlt --top-module $$top $(LINK_RTL) $(LINK_CELLS); \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# primitive models against their documented behaviour
link-prims:
	@mkdir -p $(LINK_BUILD)
	iverilog -g2005 -Wall -o $(LINK_BUILD)/prims_tb tb/prims/prims_tb.v $(LINK_PRIMS)
	vvp -n $(LINK_BUILD)/prims_tb
	iverilog -g2012 -o $(LINK_BUILD)/edge_start_tb tb/prims/edge_start_tb.v rtl/top/edge_clock_start.v \
	    rtl/top/reset_sync.v rtl/top/sync_bit.v $(LINK_PRIMS)
	vvp -n $(LINK_BUILD)/edge_start_tb

# 8b/10b encoder and decoder against the model's code table
link-code:
	@mkdir -p $(LINK_BUILD)
	python3 tb/link/code_table.py $(LINK_BUILD)/code_table.txt
	iverilog -g2005 -o $(LINK_BUILD)/code_tb tb/link/code_tb.v rtl/link/encode_8b10b.v \
	    rtl/link/encode_prepare.v rtl/link/encode_finish.v rtl/link/decode_8b10b.v
	vvp -n $(LINK_BUILD)/code_tb +table=$(LINK_BUILD)/code_table.txt

# serial lanes through the primitive models into the whole link unit
link-tb: link-code
	iverilog -g2005 -o $(LINK_BUILD)/link_tb tb/link/link_tb.v $(LINK_RTL) $(LINK_PRIMS)
	vvp -n $(LINK_BUILD)/link_tb +table=$(LINK_BUILD)/code_table.txt

# the layer FIFO alone across two clocks, with its behavioural RAM and with
# the block RAM instance that synthesis takes
link-fifo:
	@mkdir -p $(LINK_BUILD)
	iverilog -g2005 -o $(LINK_BUILD)/fifo_tb tb/link/link_fifo_tb.v rtl/link/link_fifo.v
	vvp -n $(LINK_BUILD)/fifo_tb
	iverilog -g2005 -DSYNTHESIS -o $(LINK_BUILD)/fifo_ebr_tb tb/link/link_fifo_tb.v rtl/link/link_fifo.v
	vvp -n $(LINK_BUILD)/fifo_ebr_tb

# out-of-context timing of the fabric parts, outside CI
LINK_SEED ?= 1
link-ooc: link-ooc-lanes
	flow/ooc.sh link_framer track_framer 167 $(LINK_SEED) rtl/link/track_framer.v \
	    rtl/link/encode_prepare.v rtl/link/encode_finish.v

LINK_OOC := build/link-ooc
LINK_SEEDS ?= 1 2 3 4
LINK_OOC_LANES := lane_receiver lane_scan

# lane receiver and the right side's eye scan (seven lanes) at 167 MHz, four
# seeds; run with -j4 to place them side by side
link-ooc-lanes: $(foreach part,$(LINK_OOC_LANES),$(foreach seed,$(LINK_SEEDS),$(LINK_OOC)/$(part)/seed$(seed)/check.txt))
	@failed=0; for part in $(LINK_OOC_LANES); do for seed in $(LINK_SEEDS); do \
	    echo "link-ooc-lanes: $$part seed $$seed"; cat $(LINK_OOC)/$$part/seed$$seed/check.txt; \
	    grep -q "check_report: PASS" $(LINK_OOC)/$$part/seed$$seed/check.txt || failed=$$((failed + 1)); \
	done; done; \
	echo "$$(( $(words $(LINK_OOC_LANES)) * $(words $(LINK_SEEDS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

$(LINK_OOC)/lane_receiver.json: rtl/link/lane_receiver.v rtl/link/lane_aligner.v rtl/link/decode_8b10b.v
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(LINK_OOC)/lane_receiver.log -p "read_verilog -DSYNTHESIS $^; \
	  synth_ecp5 -nowidelut -top lane_receiver -json $@"

$(LINK_OOC)/lane_scan.json: rtl/link/lane_scan.v
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(LINK_OOC)/lane_scan.log -p "read_verilog -DSYNTHESIS $^; \
	  chparam -set LANES 7 lane_scan; synth_ecp5 -nowidelut -top lane_scan -json $@"

$(LINK_OOC)/lane_receiver/seed%/check.txt: $(LINK_OOC)/lane_receiver.json
	@mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $* \
	  --freq 167 --timing-allow-fail --json $< --report $(@D)/report.json -l $(@D)/pnr.log > /dev/null 2>&1 \
	  || { echo "check_report: FAIL, nextpnr failed, see $(@D)/pnr.log" > $@; exit 0; }
	-python3 flow/check_report.py $(@D)/report.json --min-mhz 167 > $@

$(LINK_OOC)/lane_scan/seed%/check.txt: $(LINK_OOC)/lane_scan.json
	@mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $* \
	  --freq 167 --timing-allow-fail --json $< --report $(@D)/report.json -l $(@D)/pnr.log > /dev/null 2>&1 \
	  || { echo "check_report: FAIL, nextpnr failed, see $(@D)/pnr.log" > $@; exit 0; }
	-python3 flow/check_report.py $(@D)/report.json --min-mhz 167 > $@

# lane merge and layer FIFO with the core side at 200 MHz and the link side
# at 167 MHz, four seeds; run with -j4 to place them side by side

link-ooc-core: $(foreach seed,$(LINK_SEEDS),$(LINK_OOC)/seed$(seed)/check.txt)
	@failed=0; for seed in $(LINK_SEEDS); do \
	    echo "link-ooc-core: seed $$seed"; cat $(LINK_OOC)/seed$$seed/check.txt; \
	    grep -q "check_report: PASS" $(LINK_OOC)/seed$$seed/check.txt || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(LINK_SEEDS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

$(LINK_OOC)/layer_merge.json: rtl/link/layer_merge.v rtl/link/link_fifo.v
	@mkdir -p $(LINK_OOC)
	TMPDIR=/tmp yosys -q -l $(LINK_OOC)/synth.log -p "read_verilog -DSYNTHESIS $^; \
	  synth_ecp5 -nowidelut -top layer_merge -json $@"

# one constraint per clock, which --freq cannot give
$(LINK_OOC)/clocks.py:
	@mkdir -p $(@D)
	printf 'ctx.addClock("clk_core", 200)\nctx.addClock("clk_link", 167)\n' > $@

# check.txt keeps the verdict, so a failing seed does not stop the others
$(LINK_OOC)/seed%/check.txt: $(LINK_OOC)/layer_merge.json $(LINK_OOC)/clocks.py
	@mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $* \
	  --pre-pack $(LINK_OOC)/clocks.py --timing-allow-fail --json $< --report $(@D)/report.json \
	  -l $(@D)/pnr.log > /dev/null 2>&1 \
	  || { echo "check_report: FAIL, nextpnr failed, see $(@D)/pnr.log" > $@; exit 0; }
	-python3 flow/check_report.py $(@D)/report.json --min-mhz 167 > $@

# the testbench with the receivers' own eye scan settings, outside CI
link-full-scan: link-code
	iverilog -g2005 -DLINK_FULL_SCAN -o $(LINK_BUILD)/link_full_tb tb/link/link_tb.v $(LINK_RTL) $(LINK_PRIMS)
	vvp -n $(LINK_BUILD)/link_full_tb +table=$(LINK_BUILD)/code_table.txt
