# Line coverage of the RTL by the testbenches (outside CI)

COVERAGE := build/coverage
COVERAGE_DATA := $(abspath $(COVERAGE)/data)
COVERAGE_JOBS ?= 2
# longest first, so that -j2 keeps both slots busy
COVERAGE_GROUPS := top system link stub match fit host flash spy registers
COVERAGE_MAIN := flow/coverage_main.cpp
COVERAGE_VERILATOR = verilator --cc --exe --build --timing --coverage-line --build-jobs 2 -Wno-fatal -Wno-lint \
  -Wno-style --prefix Vsim -o simulation $(abspath $(COVERAGE_MAIN))
# iverilog and vvp stand-ins, so that the unit runners build and run Verilator binaries
COVERAGE_PATH = PATH=$(abspath $(COVERAGE)/bin):$$PATH COVERAGE_DATA=$(COVERAGE_DATA)/$(1)

.PHONY: coverage coverage-clean $(addprefix coverage-,$(COVERAGE_GROUPS))

# run with -j2 at most: the top-level and system groups run COVERAGE_JOBS simulations each
coverage: $(addprefix coverage-,$(COVERAGE_GROUPS))
	python3 flow/coverage.py $(addprefix $(COVERAGE_DATA)/,$(COVERAGE_GROUPS)) --out $(COVERAGE)

coverage-clean:
	rm -rf $(COVERAGE)/data $(COVERAGE)/work

$(COVERAGE)/bin/iverilog $(COVERAGE)/bin/vvp: flow/coverage.py
	@mkdir -p $(@D)
	printf '#!/bin/sh\nexec python3 %s %s "$$@"\n' $(abspath flow/coverage.py) $(@F) > $@
	chmod +x $@

COVERAGE_TOOLS := $(COVERAGE)/bin/iverilog $(COVERAGE)/bin/vvp
COVERAGE_WORK := $(COVERAGE)/work

# start a group afresh and keep its status, so that one failing group does not stop the others
define coverage_start
	@rm -rf $(COVERAGE_DATA)/$(1) $(COVERAGE_WORK)/$(1); mkdir -p $(COVERAGE_DATA)/$(1) $(COVERAGE_WORK)/$(1)
	@echo "coverage: group $(1)"
endef
define coverage_end
	echo $$status > $(COVERAGE_DATA)/$(1)/status; echo "coverage: group $(1) status $$status"
endef

# link unit: code table, primitives with the edge clock start, whole unit, layer FIFO both ways
coverage-link: $(COVERAGE_TOOLS)
	$(call coverage_start,link)
	@export $(call COVERAGE_PATH,link); work=$(COVERAGE_WORK)/link; status=0; \
	python3 tb/link/code_table.py $$work/code_table.txt || status=1; \
	iverilog -g2005 -o $$work/code_tb tb/link/code_tb.v rtl/link/encode_8b10b.v rtl/link/encode_prepare.v \
	  rtl/link/encode_finish.v rtl/link/decode_8b10b.v && vvp -n $$work/code_tb +table=$$work/code_table.txt || status=1; \
	iverilog -g2012 -o $$work/edge_start_tb tb/prims/edge_start_tb.v rtl/top/edge_clock_start.v \
	  rtl/top/reset_sync.v rtl/top/sync_bit.v $(LINK_PRIMS) && vvp -n $$work/edge_start_tb || status=1; \
	iverilog -g2005 -o $$work/link_tb tb/link/link_tb.v $(LINK_RTL) $(LINK_PRIMS) \
	  && vvp -n $$work/link_tb +table=$$work/code_table.txt || status=1; \
	iverilog -g2005 -o $$work/fifo_tb tb/link/link_fifo_tb.v rtl/link/link_fifo.v && vvp -n $$work/fifo_tb || status=1; \
	iverilog -g2005 -DSYNTHESIS -o $$work/fifo_ebr_tb tb/link/link_fifo_tb.v rtl/link/link_fifo.v \
	  && vvp -n $$work/fifo_ebr_tb || status=1; \
	$(call coverage_end,link)

# stub path: both RAM variants as in stub-bench and stub-bench-behavioural
coverage-stub: $(COVERAGE_TOOLS)
	$(call coverage_start,stub)
	@export $(call COVERAGE_PATH,stub); work=$(COVERAGE_WORK)/stub; status=0; \
	python3 tb/stub/stub_tests.py --rams primitive --build $$work || status=1; \
	python3 tb/stub/stub_tests.py --rams behavioural --build $$work \
	  --only basic lists cap single b2b forced lanes reset_start worst || status=1; \
	$(call coverage_end,stub)

# match unit: planted bank with the corrupted reference, then the model's bank
coverage-match: $(COVERAGE_TOOLS)
	$(call coverage_start,match)
	@export $(call COVERAGE_PATH,match); work=$(COVERAGE_WORK)/match; status=0; \
	python3 tb/match/run_match.py $$work/planted --seed 1 --corrupt || status=1; \
	python3 tb/match/run_match.py $$work/bank --bank data/bank_e --events 16 || status=1; \
	$(call coverage_end,match)

# fit unit: the runs of fit-test without the planted faults
coverage-fit: $(COVERAGE_TOOLS)
	$(call coverage_start,fit)
	@export $(call COVERAGE_PATH,fit); work=$(COVERAGE_WORK)/fit; status=0; \
	python3 tb/fit/run_fit.py $$work/sim --seed 1 --corrupt || status=1; \
	python3 tb/fit/run_fit.py $$work/model --seed 2 --constants data/constants.hex --only "arith" || status=1; \
	python3 tb/fit/run_cases.py $$work/cases tests/cases || status=1; \
	python3 tb/fit/run_duplicates.py $$work/duplicates || status=1; \
	python3 tb/fit/run_distances.py $$work/distances || status=1; \
	$(call coverage_end,fit)

coverage-host: $(COVERAGE_TOOLS)
	$(call coverage_start,host)
	@export $(call COVERAGE_PATH,host); status=0; \
	python3 tb/host/run_host_tb.py --build $(COVERAGE_WORK)/host || status=1; \
	python3 tb/host/run_host_limits.py --build $(COVERAGE_WORK)/host/limits || status=1; \
	$(call coverage_end,host)

coverage-flash: $(COVERAGE_TOOLS)
	$(call coverage_start,flash)
	@export $(call COVERAGE_PATH,flash); status=0; \
	python3 tb/flash/flash_tests.py --build $(COVERAGE_WORK)/flash --jobs $(COVERAGE_JOBS) || status=1; \
	$(call coverage_end,flash)

# spy: the ring of 16 records of spy-bench, stopping at the first failure
coverage-spy: $(COVERAGE_TOOLS)
	$(call coverage_start,spy)
	@export $(call COVERAGE_PATH,spy); work=$(COVERAGE_WORK)/spy; status=0; \
	python3 tb/spy/spy_stimulus.py --out $$work/cases --ring-bits 4 || status=1; \
	iverilog -g2012 -DRING_BITS=4 -o $$work/spy_tb $(SPY_TB) $(SPY_RTL) $(SPY_SHARED) \
	  && vvp -n $$work/spy_tb +cases=$$work/cases +stop > $$work/bench.log; \
	grep -v readmemh $$work/bench.log | tail -5; grep -q '^spy_tb: PASS' $$work/bench.log || status=1; \
	$(call coverage_end,spy)

# register file with its crossings, as in top-registers
coverage-registers: $(COVERAGE_TOOLS)
	$(call coverage_start,registers)
	@export $(call COVERAGE_PATH,registers); work=$(COVERAGE_WORK)/registers; status=0; \
	iverilog -g2005 -o $$work/register_file_tb rtl/top/tb/register_file_tb.v rtl/top/register_file.v \
	  rtl/top/sync_bit.v rtl/top/reset_sync.v rtl/top/pulse_sync.v rtl/top/config_sync.v rtl/top/write_crossing.v \
	  && vvp -n $$work/register_file_tb > $$work/registers.log; tail -2 $$work/registers.log; \
	tail -2 $$work/registers.log | grep -q "^[0-9]* passed, 0 failed$$" || status=1; \
	$(call coverage_end,registers)

# Top level: ci_short, then every run of tb/top/long.sh. The script is first run with a stand-in
# simulation that only records its arguments, so that its runs can go side by side.
COVERAGE_TOP := $(COVERAGE)/top/Vsim

# The file lists come from tests.mk and system.mk, which are read after this file.
.SECONDEXPANSION:
$(COVERAGE_TOP): $$(TESTS_TOP) $$(TESTS_TOP_HOST) $$(TESTS_DUT) $(COVERAGE_MAIN)
	@mkdir -p $(@D)
	$(COVERAGE_VERILATOR) -Itb/lib $(TESTS_INCLUDE) -DTB_LINK_CLOCKS --top-module top_tb -Mdir $(@D)/obj \
	  tb/top/top_tb.v $(TESTS_LIB) $(TESTS_TOP_HOST) $(TESTS_DUT) > $(@D)/verilator.log 2>&1 \
	  || { tail -30 $(@D)/verilator.log; exit 1; }
	ln -sf obj/simulation $@

coverage-top: $(COVERAGE_TOP)
	$(call coverage_start,top)
	@export work=$(COVERAGE_WORK)/top; status=0; \
	printf '#!/bin/sh\necho "$$*" >> %s/runs.txt\n' $$work > $$work/record; chmod +x $$work/record; \
	echo "+case=tests/cases/ci_short" > $$work/runs.txt; \
	LONG_OUT=$$work/record-logs bash tb/top/long.sh $$work/record $(TESTS_LONG_CASES) > /dev/null || status=1; \
	echo "coverage: $$(wc -l < $$work/runs.txt) top-level runs"; \
	awk '{print NR, $$0, "+verilator+coverage+file+$(COVERAGE_DATA)/top/run" NR ".dat"}' $$work/runs.txt > $$work/numbered.txt; \
	xargs -P $(COVERAGE_JOBS) -L 1 sh -c 'if python3 tb/top/run_top.py $(COVERAGE_TOP) "$$@" > $$work/run$$0.log 2>&1; \
	  then echo "  ok    run $$0: $$*"; else echo "  FAIL  run $$0: $$*, see $$work/run$$0.log"; exit 1; fi' \
	  < $$work/numbered.txt || status=1; \
	$(call coverage_end,top)

# System testbench: the CI set on the fallback image and the long set on both images
COVERAGE_SYSTEM := $(COVERAGE)/system

$(COVERAGE_SYSTEM)/fallback/Vsim $(COVERAGE_SYSTEM)/full/Vsim: $$(SYSTEM_MODELS) $$(SYSTEM_INCLUDES) $$(SYSTEM_DUT) $(COVERAGE_MAIN)
	@mkdir -p $(@D)
	$(COVERAGE_VERILATOR) --top-module system_tb $(SYSTEM_INCLUDE) $(if $(findstring full,$@),-DSYSTEM_OPERATIONAL) \
	  -Mdir $(@D)/obj $(SYSTEM_MODELS) $(SYSTEM_DUT) > $(@D)/verilator.log 2>&1 || { tail -30 $(@D)/verilator.log; exit 1; }
	ln -sf obj/simulation $@

# run_system.py starts the binary for every configuration, so a script gives each its own file
coverage-system: $(COVERAGE_SYSTEM)/fallback/Vsim $(COVERAGE_SYSTEM)/full/Vsim
	$(call coverage_start,system)
	@status=0; for image in fallback full; do \
	  printf '#!/bin/sh\nexec %s "$$@" +verilator+coverage+file+%s/%s-$$$$-$$(date +%%s%%N).dat\n' \
	    $(abspath $(COVERAGE_SYSTEM))/$$image/Vsim $(COVERAGE_DATA)/system $$image > $(COVERAGE_SYSTEM)/$$image/Vsystem_tb; \
	  chmod +x $(COVERAGE_SYSTEM)/$$image/Vsystem_tb; \
	done; \
	python3 tb/system/run_system.py --set ci --build $(COVERAGE_SYSTEM) --jobs $(COVERAGE_JOBS) || status=1; \
	python3 tb/system/run_system.py --set long --build $(COVERAGE_SYSTEM) --jobs $(COVERAGE_JOBS) || status=1; \
	$(call coverage_end,system)
