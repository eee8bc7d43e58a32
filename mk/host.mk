# Host port: lint, unit testbench with planted faults, client tests, out-of-context timing

HOST_BUILD   := build/host
HOST_RTL      = $(sort $(wildcard rtl/host/*.v))
HOST_SUPPORT := rtl/top/reset_sync.v rtl/top/sync_bit.v rtl/top/crc32_byte.v
HOST_SEED    ?= 1
HOST_SEEDS   ?= 1 2 3 4

.PHONY: host-test host-lint host-tb host-client host-ooc host-ooc-seeds
test: host-test

host-test: host-lint host-tb host-client

host-lint:
	@mkdir -p $(HOST_BUILD)
	@printf '`verilator_config\nlint_off -file "tb/prims/*"\nlint_off -file "rtl/top/sim/*"\n' > $(HOST_BUILD)/models.vlt
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ps/1fs --top-module host_port $(HOST_BUILD)/models.vlt \
	  -y rtl/host -y rtl/top -y tb/prims -y rtl/top/sim rtl/host/host_port.v

# the client's frames through the RTL in Icarus, then each planted fault in a copy
host-tb:
	python3 tb/host/run_host_tb.py --faults --build $(HOST_BUILD)/tb

host-client:
	python3 -m pytest -q -p no:cacheprovider host/tests

# 167 MHz leaves a third of margin over the 125 MHz host and receive clocks
host-ooc:
	flow/ooc.sh host_port host_port 167 $(HOST_SEED) $(HOST_RTL) $(HOST_SUPPORT) -- -DHOST_OOC

host-ooc-seeds:
	@for seed in $(HOST_SEEDS); do \
	  flow/ooc.sh host_port host_port 167 $$seed $(HOST_RTL) $(HOST_SUPPORT) -- -DHOST_OOC > $(HOST_BUILD)/ooc_seed$$seed.log 2>&1 & \
	done; wait; \
	for seed in $(HOST_SEEDS); do echo "seed $$seed: $$(tail -1 $(HOST_BUILD)/ooc_seed$$seed.log)"; done
