# Top-level runs on link and register faults
TESTS_FAULT_TOP := $(TESTS_BUILD)/top/verilator/Vtop_tb
TESTS_FAULT_RUN = set -o pipefail; python3 tb/top/run_top.py $(TESTS_FAULT_TOP) $(1) 2>&1 \
  | grep -v '^- .*Verilog \$$finish'

.PHONY: tests-top-fault-cases tests-top-double-header tests-top-stub-code-error tests-top-sync-code-error
.PHONY: tests-top-version tests-top-invalid-planted

# run every one in CI, about 40 s each on one core
tests-top-fault-cases: tests-top-double-header tests-top-stub-code-error tests-top-sync-code-error tests-top-version \
  tests-top-invalid-planted
test: tests-top-fault-cases

# check that a second K27.7 inside the skew window makes lane 8 bad in that event only
tests-top-double-header: $(TESTS_FAULT_TOP)
	$(call TESTS_FAULT_RUN,+case=tests/cases/double_header)

# check that a code error inside stub 3 ends the lane's stubs there
tests-top-stub-code-error: $(TESTS_FAULT_TOP)
	$(call TESTS_FAULT_RUN,+case=tests/cases/stub_code_error)

# check that a code error in the sync lane's event number leaves the period without a boundary
tests-top-sync-code-error: $(TESTS_FAULT_TOP)
	$(call TESTS_FAULT_RUN,+case=tests/cases/sync_code_error)

# read ID and VERSION only, without the lanes
tests-top-version: $(TESTS_FAULT_TOP)
	$(call TESTS_FAULT_RUN,+case=tests/cases/ci_short +id_only)

# The invalid symbols left out of a copy of the testbench must fail the run against the stand-in,
# so a symbol that never reaches the pins cannot pass unseen.
TESTS_FAULT_PLANTED := $(TESTS_BUILD)/top/invalid_planted

$(TESTS_FAULT_PLANTED)/Vtop_tb: $(TESTS_TOP) tb/top/replay_top.v
	@mkdir -p $(@D)
	sed 's/force input_lane\[g\]\.transmitter\.symbol = INVALID_[A-Z]*;/;/' tb/top/top_tb.v > $(@D)/top_tb.v
	! cmp -s tb/top/top_tb.v $(@D)/top_tb.v
	$(TESTS_VERILATOR) -DTB_FORCED_BUS --top-module top_tb -Mdir $(@D) $(@D)/top_tb.v tb/top/replay_top.v $(TESTS_LIB) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

tests-top-invalid-planted: $(TESTS_FAULT_PLANTED)/Vtop_tb
	@log=$(TESTS_FAULT_PLANTED)/run.log; \
	if $< +verilator+quiet +case=tests/cases/stub_code_error +tolerance=2 +idle=2 > $$log 2>&1; then \
	  echo "invalid symbols left out: not caught"; exit 1; \
	elif grep -q "FAIL every invalid symbol reaches the pins" $$log; then \
	  echo "invalid symbols left out: caught, $$(grep -m1 'FAIL every invalid' $$log | sed 's/^ *//')"; \
	else \
	  echo "invalid symbols left out: the run failed for another reason, see $$log"; exit 1; \
	fi
