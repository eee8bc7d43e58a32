# Model unit tests and top-level testbench
TESTS_BUILD := build/tests
TESTS_LIB := tb/lib/tb_serial_tx.v tb/lib/tb_serial_rx.v
TESTS_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itb/lib

.PHONY: tests-test tests-model tests-model-mutants tests-lib tests-lib-faults tests-lib-verilator
test: tests-test
tests-test: tests-model tests-lib tests-lib-faults tests-lib-verilator

# run the model's unit tests
tests-model:
	PYTHONPATH=model python3 model/tests/run.py model/tests

# plant faults in a copy of the model and check that the tests catch each one
tests-model-mutants:
	python3 model/tests/mutants.py --all --work $(TESTS_BUILD)/mutants

# self-test of the testbench library: code groups, CRCs, serial loopback
$(TESTS_BUILD)/lib/lib_tb.vvp: tb/lib/lib_tb.v tb/lib/line_code.vh $(TESTS_LIB)
	@mkdir -p $(@D)
	iverilog -g2012 -Wall -Itb/lib -o $@ tb/lib/lib_tb.v $(TESTS_LIB)

tests-lib: $(TESTS_BUILD)/lib/lib_tb.vvp
	vvp -n $<

# each planted fault must make the self-test fail
tests-lib-faults: $(TESTS_BUILD)/lib/lib_tb.vvp
	@caught=0; missed=0; \
	for fault in 1 2 3 4 5 6 7 8 9 10; do \
	  if vvp -n $< +fault=$$fault > $(TESTS_BUILD)/lib/fault$$fault.log 2>&1; then \
	    echo "fault $$fault: not caught"; missed=$$((missed + 1)); \
	  else \
	    echo "fault $$fault: caught, $$(grep -m1 FAIL $(TESTS_BUILD)/lib/fault$$fault.log | sed 's/^ *//')"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0

$(TESTS_BUILD)/lib/verilator/Vlib_tb: tb/lib/lib_tb.v tb/lib/line_code.vh $(TESTS_LIB)
	$(TESTS_VERILATOR) --top-module lib_tb -Mdir $(@D) tb/lib/lib_tb.v $(TESTS_LIB) > $(TESTS_BUILD)/lib/verilator.log 2>&1 \
	  || { tail -20 $(TESTS_BUILD)/lib/verilator.log; exit 1; }

# Verilator reports the $$finish after the closing line, so that note is filtered out
tests-lib-verilator: $(TESTS_BUILD)/lib/verilator/Vlib_tb
	set -o pipefail; $< +verilator+quiet 2>&1 | grep -v '^- .*Verilog \$$finish'

# top-level testbench
TESTS_TOP := tb/top/top_tb.v tb/lib/line_code.vh $(TESTS_LIB)
# the design build reaches the registers through the RGMII pins with the host client
TESTS_TOP_HOST := tb/system/rgmii_phy.v tb/system/host_link.v
# primitive models by name, tb/prims first where two folders model the same primitive
TESTS_PRIMS = $(shell ls tb/prims/[A-Z]*.v tb/*/[A-Z]*.v rtl/*/sim/[A-Z]*.v 2>/dev/null | awk -F/ '!seen[$$NF]++')
TESTS_DUT = $(sort $(wildcard rtl/*/*.v)) $(TESTS_PRIMS)
TESTS_INCLUDE = -Irtl/include $(addprefix -I,$(sort $(dir $(wildcard rtl/*/*.vh))))
TESTS_CASE ?= tests/cases/ci_short
TESTS_LONG_CASES ?= nominal busy caps dr1_adjacent dr2_fullrate lane_order dup_chain lane_down config_change worst_walk
TESTS_TOP_ARGS ?=

.PHONY: tests-fourstate tests-top tests-top-icarus tests-top-selftest tests-top-selftest-icarus tests-top-replay tests-top-replay-icarus tests-top-long
tests-test: tests-top-selftest tests-top-replay tests-top-replay-icarus

# testbench against the frame replay stand-in, with planted faults and bad inputs
$(TESTS_BUILD)/top/replay_tb.vvp: $(TESTS_TOP) tb/top/replay_top.v
	@mkdir -p $(@D)
	iverilog -g2012 -DTB_FORCED_BUS -Itb/lib -o $@ tb/top/top_tb.v tb/top/replay_top.v $(TESTS_LIB)

tests-top-selftest: $(TESTS_BUILD)/top/replay/Vtop_tb
	SELFTEST_OUT=$(TESTS_BUILD)/top/selftest bash tb/top/selftest.sh $< $(TESTS_CASE)

# the same in Icarus, slower
tests-top-selftest-icarus: $(TESTS_BUILD)/top/replay_tb.vvp
	SELFTEST_OUT=$(TESTS_BUILD)/top/selftest bash tb/top/selftest.sh $< $(TESTS_CASE)

# one clean replay in Icarus, so both simulators keep running the testbench
tests-top-replay-icarus: $(TESTS_BUILD)/top/replay_tb.vvp
	vvp -n $< +case=$(TESTS_CASE) +tolerance=2 +idle=2

# every case through the testbench and the stand-in, in a Verilator build
$(TESTS_BUILD)/top/replay/Vtop_tb: $(TESTS_TOP) tb/top/replay_top.v
	@mkdir -p $(@D)
	$(TESTS_VERILATOR) -DTB_FORCED_BUS --top-module top_tb -Mdir $(@D) tb/top/top_tb.v tb/top/replay_top.v $(TESTS_LIB) \
	  > $(TESTS_BUILD)/top/replay.log 2>&1 || { tail -30 $(TESTS_BUILD)/top/replay.log; exit 1; }

tests-top-replay: $(TESTS_BUILD)/top/replay/Vtop_tb
	@passed=0; failed=0; \
	for name in ci_short $(TESTS_LONG_CASES); do \
	  if $< +verilator+quiet +case=tests/cases/$$name +tolerance=2 +idle=2 > $(TESTS_BUILD)/top/replay_$$name.log 2>&1; then \
	    echo "  ok    $$name, $$(grep -m1 '^top_tb: [0-9]* frames received' $(TESTS_BUILD)/top/replay_$$name.log | sed 's/^top_tb: //')"; passed=$$((passed + 1)); \
	  else \
	    echo "  FAIL  $$name, see $(TESTS_BUILD)/top/replay_$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The design on one case in a Verilator build. The lanes need about 110 idle periods to
# align, so a run covers some 600 us and Icarus is kept for short checks.
$(TESTS_BUILD)/top/verilator/Vtop_tb: $(TESTS_TOP) $(TESTS_TOP_HOST) $(TESTS_DUT)
	@mkdir -p $(@D)
	$(TESTS_VERILATOR) $(TESTS_INCLUDE) -DTB_LINK_CLOCKS --top-module top_tb -Mdir $(@D) tb/top/top_tb.v $(TESTS_LIB) \
	  $(TESTS_TOP_HOST) $(TESTS_DUT) > $(TESTS_BUILD)/top/verilator.log 2>&1 || { tail -30 $(TESTS_BUILD)/top/verilator.log; exit 1; }

# the binary behind the host client, as one command for tb/top/long.sh
$(TESTS_BUILD)/top/verilator/top_tb: $(TESTS_BUILD)/top/verilator/Vtop_tb tb/top/run_top.py
	printf '#!/bin/sh\nexec python3 tb/top/run_top.py %s "$$@"\n' $(abspath $<) > $@
	chmod +x $@

tests-top: $(TESTS_BUILD)/top/verilator/Vtop_tb
	set -o pipefail; python3 tb/top/run_top.py $< +case=$(TESTS_CASE) $(TESTS_TOP_ARGS) 2>&1 | grep -v '^- .*Verilog \$$finish'

# in CI, about 2 minutes
test: tests-top

# The same run in Icarus, with the register bus forced, because tb/system/rgmii_phy.v does not
# elaborate in Icarus.
$(TESTS_BUILD)/top/top_tb.vvp: $(TESTS_TOP) $(TESTS_DUT)
	@mkdir -p $(@D)
	iverilog -g2012 -DTB_LINK_CLOCKS -DTB_FORCED_BUS -Itb/lib $(TESTS_INCLUDE) -o $@ tb/top/top_tb.v $(TESTS_LIB) $(TESTS_DUT)

tests-top-icarus: $(TESTS_BUILD)/top/top_tb.vvp
	vvp -n $< +case=$(TESTS_CASE) $(TESTS_TOP_ARGS)

# one case on the design through the host port, its lines kept in a log and tagged with the case
# $(1) case folder, $(2) log, $(3) tag
TESTS_CASE_RUN = set -o pipefail; python3 tb/top/run_top.py $(TESTS_BUILD)/top/verilator/Vtop_tb +case=$(1) 2>&1 \
  | grep --line-buffered -v '^- .*Verilog \$$finish' | tee $(2) | sed -u 's/^/$(3): /'

# long cases and the reset and fault scenarios, outside CI
tests-top-long: $(TESTS_BUILD)/top/verilator/top_tb
	bash tb/top/long.sh $< $(TESTS_LONG_CASES)

# Four-state run in Icarus: power-up, reset release and about 30 us with idle lanes, failing on
# any unknown control output after its domain's reset
$(TESTS_BUILD)/top/fourstate_tb.vvp: tb/top/fourstate_tb.v $(TESTS_DUT)
	@mkdir -p $(@D)
	iverilog -g2012 $(TESTS_INCLUDE) -o $@ tb/top/fourstate_tb.v $(TESTS_DUT)

$(TESTS_BUILD)/top/fourstate_planted.vvp: tb/top/fourstate_tb.v $(TESTS_DUT)
	@mkdir -p $(@D)
	iverilog -g2012 -DPLANT_UNKNOWN $(TESTS_INCLUDE) -o $@ tb/top/fourstate_tb.v $(TESTS_DUT)

tests-fourstate: $(TESTS_BUILD)/top/fourstate_tb.vvp $(TESTS_BUILD)/top/fourstate_planted.vvp
	set -o pipefail; vvp -n $< | tee $(TESTS_BUILD)/top/fourstate.log; grep -q "^fourstate_tb: PASS" $(TESTS_BUILD)/top/fourstate.log
	@vvp -n $(TESTS_BUILD)/top/fourstate_planted.vvp > $(TESTS_BUILD)/top/fourstate_planted.log 2>&1; \
	if grep -q "^fourstate_tb: FAIL" $(TESTS_BUILD)/top/fourstate_planted.log; then \
	  echo "fourstate_tb catches a planted unknown: $$(grep -m1 'FAIL ' $(TESTS_BUILD)/top/fourstate_planted.log | sed 's/^ *//')"; \
	else echo "fourstate_tb misses a planted unknown on rgmii_tx_ctl"; exit 1; fi
test: tests-fourstate

# Hold and link phase checks of flow/full_report.py on a small routed design with the clock unit,
# then on planted copies, each of which must fail
TESTS_HOLD := $(TESTS_BUILD)/hold-skew
TESTS_HOLD_RTL := rtl/top/clock_reset.v rtl/top/edge_clock_start.v rtl/top/reset_sync.v rtl/top/sync_bit.v \
  rtl/link/lane_phy.v rtl/top/tb/link_phase_top.v

$(TESTS_HOLD)/routed.json: $(TESTS_HOLD_RTL) constraints/l1tf.lpf
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog -DSYNTHESIS -Irtl/include $(TESTS_HOLD_RTL); synth_ecp5 -nowidelut -top link_phase_top -json $(@D)/design.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/l1tf.lpf --placer static --threads 1 --seed 1 \
	  --json $(@D)/design.json --write $@ --report $(@D)/report.json --detailed-timing-report -l $(@D)/pnr.log > /dev/null 2>&1 \
	  || { tail -20 $(@D)/pnr.log; exit 1; }

.PHONY: tests-hold-skew
tests-hold-skew: $(TESTS_HOLD)/routed.json
	python3 flow/plant_hold.py $(TESTS_HOLD) $(TESTS_HOLD)/planted
test: tests-hold-skew

# A stub lane silent from power-up: every other lane aligns within the start-up bound (558 us of
# the specification and one 7 us poll) and every frame matches, in CI for DR-10
.PHONY: tests-top-dead-lane
tests-top-dead-lane: $(TESTS_BUILD)/top/verilator/Vtop_tb
	set -o pipefail; python3 tb/top/run_top.py $< +case=tests/cases/dead_lane +dead_lanes=80 +align_bound_us=565 \
	  2>&1 | grep -v '^- .*Verilog \$$finish'
test: tests-top-dead-lane

# the link scenarios on planted link faults in copies of rtl/, each must fail (outside CI)
.PHONY: tests-top-link-faults
tests-top-link-faults:
	PLANTED_OUT=$(TESTS_BUILD)/top/planted bash tb/top/link_planted.sh

# Netlist smoke test, outside CI: the whole design synthesized, then ci_short on the netlist with
# Yosys' cell models. Synthesis alone takes longer than the CI budget allows.
NETLIST_BUILD := build/netlist
.PHONY: netlist-smoke netlist-smoke-planted

netlist-smoke:
	bash tb/top/netlist_smoke.sh $(NETLIST_BUILD)/clean

# a planted bank fault in a copy of rtl/, which the netlist run must catch
netlist-smoke-planted:
	bash tb/top/netlist_planted.sh $(NETLIST_BUILD)/planted

# Full-length runs, outside CI: 10,000 nominal and 10,000 busy events, written by the model in
# chunks that run side by side, every frame compared with the model
FULL_LENGTH_BUILD := build/full-length
FULL_LENGTH_EVENTS ?= 10000
FULL_LENGTH_CHUNKS ?= 4
FULL_LENGTH_JOBS ?= 4
.PHONY: tests-top-full-length tests-top-full-length-planted

FULL_LENGTH_CASES := $(FULL_LENGTH_BUILD)/cases/nominal/stamp $(FULL_LENGTH_BUILD)/cases/busy/stamp

$(FULL_LENGTH_BUILD)/cases/%/stamp: $(wildcard model/l1tf/*.py) data/bank.hex data/constants.hex
	rm -rf $(@D)
	PYTHONPATH=model python3 -m l1tf full-length --out $(FULL_LENGTH_BUILD)/cases --mix $* \
	  --events $(FULL_LENGTH_EVENTS) --chunks $(FULL_LENGTH_CHUNKS)
	touch $@

# a short copy of the first chunk with one expected bit flipped must fail
tests-top-full-length-planted: $(TESTS_BUILD)/top/verilator/Vtop_tb $(FULL_LENGTH_CASES)
	python3 tb/top/full_length.py $< $(FULL_LENGTH_BUILD)/cases --out $(FULL_LENGTH_BUILD)/runs --plant 12

tests-top-full-length: $(TESTS_BUILD)/top/verilator/Vtop_tb $(FULL_LENGTH_CASES) tests-top-full-length-planted
	python3 tb/top/full_length.py $< $(FULL_LENGTH_BUILD)/cases --out $(FULL_LENGTH_BUILD)/runs --jobs $(FULL_LENGTH_JOBS)

# floorplan script on a small design: a table that binds, then one with a stale region that must fail
.PHONY: tests-floorplan
tests-floorplan:
	bash tb/top/floorplan_test.sh $(TESTS_BUILD)/floorplan
test: tests-floorplan
