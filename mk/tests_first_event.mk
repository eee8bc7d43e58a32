# First event after phasing at the top level
FIRST_EVENT_CASES := skews_a skews_b skews_c
FIRST_EVENT_DIR := tests/cases/first_event
FIRST_EVENT_OUT := $(TESTS_BUILD)/top/first_event
FIRST_EVENT_RUNS := $(addprefix tests-first-event-,$(FIRST_EVENT_CASES))

.PHONY: tests-first-event tests-first-event-replay first-event-cases $(FIRST_EVENT_RUNS)

# regenerate the cases from the model
first-event-cases:
	python3 tb/top/phasing_cases.py --out $(FIRST_EVENT_DIR)

# one case on the design through the host port, each line tagged with the case
$(FIRST_EVENT_RUNS): tests-first-event-%: $(TESTS_BUILD)/top/verilator/Vtop_tb
	@mkdir -p $(FIRST_EVENT_OUT)
	$(call TESTS_CASE_RUN,$(FIRST_EVENT_DIR)/$*,$(FIRST_EVENT_OUT)/$*.log,$*)

# The stand-in frames the event at the phasing boundary and marks no lane of the first event as
# the skews ask, so every case must fail on it with the first-event check among the failures.
tests-first-event-replay: $(TESTS_BUILD)/top/replay/Vtop_tb
	@mkdir -p $(FIRST_EVENT_OUT)
	@passed=0; failed=0; \
	for name in $(FIRST_EVENT_CASES); do \
	  log=$(FIRST_EVENT_OUT)/replay_$$name.log; \
	  $< +verilator+quiet +case=$(FIRST_EVENT_DIR)/$$name +tolerance=2 +idle=4 > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q 'FAIL first event after phasing' $$log; then \
	    echo "  ok    $$name fails on the stand-in: $$(grep -m1 'first event after phasing,' $$log | sed 's/^ *[0-9]* top_tb: //')"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "  FAIL  $$name: the stand-in's first event was not caught, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# in CI: three design runs of about 35 s each
tests-first-event: tests-first-event-replay $(FIRST_EVENT_RUNS)
test: tests-first-event
