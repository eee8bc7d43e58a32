# Match unit: lint, testbench, synthesis counts and out-of-context timing

MATCH_BUILD := build/match
MATCH_RTL := rtl/match/match_lutram.v rtl/match/match_bank_ram.v rtl/match/match_engine.v rtl/match/match_group.v rtl/match/match_unit.v

.PHONY: match-test match-lint match-init match-init-check match-sim match-sim-cells match-bank-test match-synth match-flops match-ooc-engine match-ooc match-resources
test: match-test

match-test: match-lint match-init-check match-sim match-sim-cells match-bank-test

# write the EBR contents include from the model's engine files
match-init:
	python3 rtl/match/match_bank_init.py --prefix data/bank_e --out rtl/match/match_bank_init.vh

# the committed include must match the engine files
match-init-check:
	@mkdir -p $(MATCH_BUILD)
	python3 rtl/match/match_bank_init.py --prefix data/bank_e --out $(MATCH_BUILD)/match_bank_init.vh
	@if diff -q -I '^// Generated' $(MATCH_BUILD)/match_bank_init.vh rtl/match/match_bank_init.vh; then \
	  echo "match-init-check: rtl/match/match_bank_init.vh matches data/bank_eNN.hex"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "match-init-check: FAIL, rtl/match/match_bank_init.vh is stale, run make match-init"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi

# lint the unit with Verilator and Icarus
match-lint:
	@mkdir -p $(MATCH_BUILD)
	verilator --lint-only -Wall --top-module match_unit $(MATCH_RTL)
	iverilog -g2005 -Wall -o $(MATCH_BUILD)/lint.vvp $(MATCH_RTL)

# directed and random events on a planted bank, then a corrupted expected file that must fail
match-sim:
	python3 tb/match/run_match.py $(MATCH_BUILD)/planted --seed 1 --corrupt

# the planted case on the synthesis branches, with the LUT4 cells in Yosys' model and the behavioural EBR
match-sim-cells:
	python3 tb/match/run_match.py $(MATCH_BUILD)/cells --seed 1 --cells

# random events on the model's bank
match-bank-test:
	python3 tb/match/run_match.py $(MATCH_BUILD)/bank --bank data/bank_e --events 16

# cell counts of the unit and the EBR contents of its netlist
match-synth:
	@mkdir -p $(MATCH_BUILD)/synth
	yosys -q -l $(MATCH_BUILD)/synth/unit.log -p "read_verilog -DSYNTHESIS $(MATCH_RTL); \
	  synth_ecp5 -nowidelut -top match_unit -json $(MATCH_BUILD)/synth/unit.json; \
	  tee -o $(MATCH_BUILD)/synth/unit.stat stat"
	python3 tb/match/synth_counts.py $(MATCH_BUILD)/synth/unit.stat
	python3 tb/match/check_initval.py $(MATCH_BUILD)/synth/unit.json --prefix data/bank_e

# flip-flops of the unit grouped by what they hold
match-flops: match-synth
	python3 tb/match/flop_groups.py $(MATCH_BUILD)/synth/unit.json

# one engine alone at the core clock's third-over target
match-ooc-engine:
	flow/ooc.sh match_engine match_engine 200 1 rtl/match/match_lutram.v rtl/match/match_bank_ram.v rtl/match/match_engine.v

# the whole unit at 200 MHz on four seeds; run with -j4 to place them side by side
MATCH_OOC := $(MATCH_BUILD)/ooc
MATCH_SEEDS ?= 1 2 3 4

match-ooc: $(foreach seed,$(MATCH_SEEDS),$(MATCH_OOC)/seed$(seed)/check.txt)
	@failed=0; for seed in $(MATCH_SEEDS); do \
	    echo "match-ooc: seed $$seed"; cat $(MATCH_OOC)/seed$$seed/check.txt; \
	    grep -q "check_report: PASS" $(MATCH_OOC)/seed$$seed/check.txt || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(MATCH_SEEDS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

$(MATCH_OOC)/match_unit.json: $(MATCH_RTL) tb/match/match_unit_ooc.v rtl/match/match_bank_init.vh
	@mkdir -p $(MATCH_OOC)
	TMPDIR=/tmp yosys -q -l $(MATCH_OOC)/synth.log -p "read_verilog -DSYNTHESIS -Irtl/include $(MATCH_RTL) tb/match/match_unit_ooc.v; \
	  synth_ecp5 -nowidelut -top match_unit_ooc -json $@"

# check.txt keeps the verdict, so a failing seed does not stop the others
$(MATCH_OOC)/seed%/check.txt: $(MATCH_OOC)/match_unit.json
	@mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 200 --seed $* \
	  --timing-allow-fail --json $< --report $(@D)/report.json -l $(@D)/pnr.log > /dev/null 2>&1 \
	  || { echo "check_report: FAIL, nextpnr failed, see $(@D)/pnr.log" > $@; exit 0; }
	-python3 flow/check_report.py $(@D)/report.json --min-mhz 200 > $@

# cells of every unit of the whole design, and of the link receivers by function
MATCH_RES := build/match-res
MATCH_RES_LINK := layer_link sync_link

match-resources:
	@mkdir -p $(MATCH_RES)
	TMPDIR=/tmp yosys -q -l $(MATCH_RES)/design.log -p "read_verilog -DSYNTHESIS -Irtl/include $(sort $(wildcard rtl/*/*.v)); \
	  synth_ecp5 -nowidelut -noflatten -top l1tf_top -json $(MATCH_RES)/design.json"
	for top in $(MATCH_RES_LINK); do \
	    TMPDIR=/tmp yosys -q -l $(MATCH_RES)/$$top.log -p "read_verilog -DSYNTHESIS $(sort $(wildcard rtl/link/*.v)); \
	      synth_ecp5 -nowidelut -top $$top -json $(MATCH_RES)/$$top.json" || exit 1; \
	done
	python3 tb/match/unit_resources.py --design $(MATCH_RES)/design.json \
	  --link $(foreach top,$(MATCH_RES_LINK),$(MATCH_RES)/$(top).json) | tee $(MATCH_RES)/resources.txt
