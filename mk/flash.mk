# Flash unit: lint, testbench scenarios, planted faults, flash image script, out-of-context timing

FLASH_BUILD := build/flash
FLASH_RTL    = $(sort $(wildcard rtl/flash/*.v))
FLASH_SHARED := rtl/top/crc32_byte.v
FLASH_TOPS  := flash_unit flash_qspi flash_access

.PHONY: flash-test flash-lint flash-bench flash-faults flash-pytest flash-test-full flash-ooc
test: flash-test

flash-test: flash-lint flash-bench flash-faults flash-pytest

# each module alone, the USRMCLK model waived
flash-lint:
	@passed=0; failed=0; \
	for top in $(FLASH_TOPS); do \
	    echo "flash-lint: $$top"; \
	    if verilator --lint-only -Wall --timescale 1ps/1fs --top-module $$top tb/flash/lint.vlt \
	        -y rtl/flash -y rtl/top -y rtl/top/sim rtl/flash/$$top.v; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

flash-bench:
	python3 tb/flash/flash_tests.py

flash-faults:
	python3 tb/flash/flash_faults.py

flash-pytest:
	python3 -m pytest -q -p no:cacheprovider host/tests/test_flash_image.py

# full tables from data/ through an image of flow/flash_image.py, about nine minutes (outside CI)
flash-test-full:
	@mkdir -p $(FLASH_BUILD)/cases
	python3 flow/flash_image.py --sequence-a 5 --sequence-b 4 --mac 02:4c:31:00:00:07 --ip 10.1.2.3 \
	    --output $(FLASH_BUILD)/cases/tables.bin --hex $(FLASH_BUILD)/cases/tables.hex
	python3 tb/flash/flash_tests.py --only tables_full --timeout 3600 \
	    --plusargs +image=$(FLASH_BUILD)/cases/tables.hex +idle_polls=400000

# 167 MHz alone, two seeds side by side (outside CI)
FLASH_SEEDS ?= 1 2
flash-ooc:
	@mkdir -p $(FLASH_BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(FLASH_BUILD)/ooc/synth.log -p "read_verilog -DSYNTHESIS $(FLASH_RTL) $(FLASH_SHARED); \
	    synth_ecp5 -nowidelut -top flash_unit -json $(FLASH_BUILD)/ooc/flash_unit.json"
	@awk '/=== design hierarchy ===/ {n = 0; next} {line[++n] = $$0} END {for (i = 1; i <= n; i++) \
	    if (line[i] ~ /^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21)$$/) print line[i]}' \
	    $(FLASH_BUILD)/ooc/synth.log
	@for seed in $(FLASH_SEEDS); do \
	    mkdir -p $(FLASH_BUILD)/ooc/seed$$seed; \
	    ( nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 167 \
	        --seed $$seed --timing-allow-fail --json $(FLASH_BUILD)/ooc/flash_unit.json \
	        --report $(FLASH_BUILD)/ooc/seed$$seed/report.json -l $(FLASH_BUILD)/ooc/seed$$seed/pnr.log \
	        > /dev/null 2>&1; echo "seed $$seed nextpnr exit $$?" ) & \
	done; wait
	@status=0; for seed in $(FLASH_SEEDS); do \
	    echo "seed $$seed:"; \
	    python3 flow/check_report.py $(FLASH_BUILD)/ooc/seed$$seed/report.json --min-mhz 167 || status=1; \
	done; exit $$status
