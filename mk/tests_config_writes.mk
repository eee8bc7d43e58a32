# Skew window and LATENCY writes at the top level
CONFIG_WRITES_CASES := skew_window_4 skew_window_0 skew_window_6 skew_window_run latency_raise latency_pause \
  latency_lower
# The stand-in takes LATENCY at the boundary that closes an event, not at the prepare point, and
# frames every event, so on latency_lower it lays the frame of 0f04 over that of 0f03. That case
# is left out of its loop and must fail it with a cut frame instead.
CONFIG_WRITES_REPLAY := $(filter-out latency_lower,$(CONFIG_WRITES_CASES))
CONFIG_WRITES_DIR := tests/cases/config_writes
CONFIG_WRITES_OUT := $(TESTS_BUILD)/top/config_writes
CONFIG_WRITES_RUNS := $(addprefix tests-config-writes-,$(CONFIG_WRITES_CASES))

.PHONY: tests-config-writes tests-config-writes-replay config-writes-cases $(CONFIG_WRITES_RUNS)

# regenerate the cases from the model
config-writes-cases:
	python3 tb/top/config_cases.py --out $(CONFIG_WRITES_DIR)

# one case on the design through the host port, each line tagged with the case
$(CONFIG_WRITES_RUNS): tests-config-writes-%: $(TESTS_BUILD)/top/verilator/Vtop_tb
	@mkdir -p $(CONFIG_WRITES_OUT)
	$(call TESTS_CASE_RUN,$(CONFIG_WRITES_DIR)/$*,$(CONFIG_WRITES_OUT)/$*.log,$*)

# Shell lines of tests-config-writes-replay for a case that must fail on the stand-in with a line
# that matches a pattern, counted in passed or failed: $(1) case folder, $(2) log name,
# $(3) pattern, $(4) what must be caught
CONFIG_WRITES_MUST_FAIL = log=$(CONFIG_WRITES_OUT)/replay_$(2).log; \
	$< +verilator+quiet +case=$(1) +tolerance=2 +idle=2 > $$log 2>&1; \
	if [ $$? -ne 0 ] && grep -q '$(3)' $$log; then \
	  echo "  ok    $(4) caught: $$(grep -m1 '$(3)' $$log | sed 's/^ *[0-9]* //')"; passed=$$((passed + 1)); \
	else \
	  echo "  FAIL  $(4) was not caught, see $$log"; failed=$$((failed + 1)); \
	fi;

# Every case but latency_lower against the frame replay stand-in, which replays the expected
# frames and moves its slot with LATENCY, so each must pass. A scenario.txt with an unknown line
# must fail, and so must a late frame that keeps its tracks, the cut frame of latency_lower and a
# frame without its trailer.
tests-config-writes-replay: $(TESTS_BUILD)/top/replay/Vtop_tb
	@mkdir -p $(CONFIG_WRITES_OUT)/bad_scenario
	@passed=0; failed=0; \
	for name in $(CONFIG_WRITES_REPLAY); do \
	  if $< +verilator+quiet +case=$(CONFIG_WRITES_DIR)/$$name +tolerance=2 +idle=2 > $(CONFIG_WRITES_OUT)/replay_$$name.log 2>&1; then \
	    echo "  ok    $$name on the stand-in"; passed=$$((passed + 1)); \
	  else \
	    echo "  FAIL  $$name on the stand-in, see $(CONFIG_WRITES_OUT)/replay_$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	cp $(CONFIG_WRITES_DIR)/latency_pause/*.txt $(CONFIG_WRITES_OUT)/bad_scenario/; \
	echo "pause 5 300 LATENCY 1000" >> $(CONFIG_WRITES_OUT)/bad_scenario/scenario.txt; \
	$(call CONFIG_WRITES_MUST_FAIL,$(CONFIG_WRITES_OUT)/bad_scenario,bad_scenario,unparsable line in scenario.txt,an unknown line in scenario.txt) \
	python3 tb/top/config_cases.py --plant-late $(CONFIG_WRITES_DIR)/latency_raise $(CONFIG_WRITES_OUT)/late_tracks > /dev/null \
	  || { echo "  FAIL  the late frame with tracks could not be planted"; failed=$$((failed + 1)); }; \
	$(call CONFIG_WRITES_MUST_FAIL,$(CONFIG_WRITES_OUT)/late_tracks,late_tracks,late frame is not empty,a late frame with tracks) \
	$(call CONFIG_WRITES_MUST_FAIL,$(CONFIG_WRITES_DIR)/latency_lower,latency_lower,cuts the frame of event,the cut frame of latency_lower) \
	python3 tb/top/config_cases.py --plant-no-trailer $(CONFIG_WRITES_DIR)/latency_pause $(CONFIG_WRITES_OUT)/no_trailer > /dev/null \
	  || { echo "  FAIL  the frame without its trailer could not be planted"; failed=$$((failed + 1)); }; \
	$(call CONFIG_WRITES_MUST_FAIL,$(CONFIG_WRITES_OUT)/no_trailer,no_trailer,header says,a frame without its trailer) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# in CI: seven design runs of 35 to 40 s each, 1.3 minutes with make -j4
tests-config-writes: tests-config-writes-replay $(CONFIG_WRITES_RUNS)
test: tests-config-writes
