# Spy capture and SDRAM controller: lint, testbench against the model's records, planted faults

SPY_BUILD := build/spy
SPY_RTL    = $(sort $(wildcard rtl/spy/*.v))
SPY_SHARED := rtl/top/sync_bit.v rtl/top/reset_sync.v
SPY_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
SPY_TB     := tb/spy/spy_tb.v tb/spy/sdram_model.v rtl/top/sim/ODDRX1F.v

.PHONY: spy-test spy-lint spy-run spy-bench spy-faults spy-bench-full spy-ooc spy-io spy-io-fault
test: spy-test

# the clean run and the planted faults side by side, about three minutes, then the pin flops
spy-test: spy-lint spy-run spy-io spy-io-fault

spy-run: $(SPY_BUILD)/spy_tb.vvp $(SPY_BUILD)/cases/records.hex
	@python3 tb/spy/spy_faults.py > $(SPY_BUILD)/faults.log 2>&1 & faults=$$!; \
	vvp -n $(SPY_BUILD)/spy_tb.vvp +cases=$(SPY_BUILD)/cases | tee $(SPY_BUILD)/bench.log | grep -v readmemh; \
	wait $$faults; faults_status=$$?; \
	echo "spy-faults:"; cat $(SPY_BUILD)/faults.log; \
	grep -q '^spy_tb: PASS' $(SPY_BUILD)/bench.log && test $$faults_status -eq 0

spy-lint:
	@test -f $(SPY_CELLS) || { echo "spy-lint: no ECP5 cell library at $(SPY_CELLS)"; exit 1; }
	verilator --lint-only -Wall tb/spy/lint.vlt --top-module spy_unit $(SPY_RTL) $(SPY_SHARED) $(SPY_CELLS)

# A ring of 16 records, so that filling it takes 104 events instead of 32,744
$(SPY_BUILD)/cases/records.hex: tb/spy/spy_stimulus.py model/l1tf/spy.py model/l1tf/formats.py
	python3 tb/spy/spy_stimulus.py --out $(SPY_BUILD)/cases --ring-bits 4

$(SPY_BUILD)/spy_tb.vvp: $(SPY_TB) $(SPY_RTL) $(SPY_SHARED)
	@mkdir -p $(@D)
	iverilog -g2012 -DRING_BITS=4 -o $@ $(SPY_TB) $(SPY_RTL) $(SPY_SHARED)

spy-bench: $(SPY_BUILD)/spy_tb.vvp $(SPY_BUILD)/cases/records.hex
	vvp -n $< +cases=$(SPY_BUILD)/cases | tee $(SPY_BUILD)/bench.log | grep -v readmemh
	@grep -q '^spy_tb: PASS' $(SPY_BUILD)/bench.log

spy-faults: $(SPY_BUILD)/cases/records.hex
	python3 tb/spy/spy_faults.py

# the controller placed on its pins, every pin flop in the I/O logic, about 10 s
spy-io:
	python3 tb/spy/check_io_registers.py

# the same check must fail when the read data flops lose their I/O attribute
spy-io-fault:
	@if python3 tb/spy/check_io_registers.py --plant > $(SPY_BUILD)/io_fault.log 2>&1; then \
	    echo "spy-io-fault: planted fault not caught"; exit 1; \
	else \
	    echo "spy-io-fault: caught, $$(grep -m1 'FAIL  FF' $(SPY_BUILD)/io_fault.log | sed 's/^ *//')"; \
	fi

# out-of-context timing of everything but the pins, two seeds side by side (outside CI)
SPY_OOC_FILES = rtl/spy/spy_capture.v rtl/spy/spy_core.v rtl/spy/spy_frames.v rtl/spy/spy_host.v \
    rtl/spy/spy_ram.v rtl/spy/spy_record.v rtl/spy/sdram_controller.v $(SPY_SHARED)
spy-ooc:
	@mkdir -p $(SPY_BUILD)
	@for seed in 1 2; do \
	    flow/ooc.sh spy_capture spy_capture 200 $$seed $(SPY_OOC_FILES) > $(SPY_BUILD)/ooc_seed$$seed.txt 2>&1 & \
	done; wait; \
	for seed in 1 2; do grep -v 'port Q\|Drivers conflicting\|Replacing memory\|tri-state' $(SPY_BUILD)/ooc_seed$$seed.txt; done

# the full ring of 4,096 records, several minutes in Icarus (outside CI)
spy-bench-full: $(SPY_TB) $(SPY_RTL) $(SPY_SHARED)
	@mkdir -p $(SPY_BUILD)/full
	python3 tb/spy/spy_stimulus.py --out $(SPY_BUILD)/full/cases --ring-bits 12
	iverilog -g2012 -DRING_BITS=12 -o $(SPY_BUILD)/full/spy_tb.vvp $(SPY_TB) $(SPY_RTL) $(SPY_SHARED)
	vvp -n $(SPY_BUILD)/full/spy_tb.vvp +cases=$(SPY_BUILD)/full/cases | tee $(SPY_BUILD)/full/bench.log | grep -v readmemh
	@grep -q '^spy_tb: PASS' $(SPY_BUILD)/full/bench.log
