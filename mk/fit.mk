# Fit unit: lint, testbench, synthesis counts and out-of-context timing

FIT_BUILD := build/fit
FIT_RTL := rtl/fit/fit_unit.v rtl/fit/fit_fitter.v rtl/fit/fit_duplicates.v rtl/fit/fit_writer.v \
  rtl/fit/fit_multiplier.v rtl/fit/fit_constant_ebr.v rtl/fit/fit_track_ram.v
FIT_SYNTH_RTL := $(FIT_RTL) rtl/fit/fit_ebr.v
FIT_FITTER_RTL := rtl/fit/fit_fitter.v rtl/fit/fit_multiplier.v rtl/fit/fit_constant_ebr.v rtl/fit/fit_ebr.v
FIT_SEED := 1

.PHONY: fit-test fit-lint fit-init-check fit-sim fit-model-sim fit-cases fit-duplicates fit-mutants fit-synth \
  fit-netlist-sim fit-latency fit-ooc-fitter fit-ooc fit-ooc-duplicates fit-duplicates-resources
test: fit-test

fit-test: fit-lint fit-init-check fit-sim fit-model-sim fit-cases fit-duplicates fit-mutants

# lint with Verilator and Icarus
fit-lint:
	@mkdir -p $(FIT_BUILD)
	verilator --lint-only -Wall -Irtl/fit --top-module fit_unit $(FIT_RTL)
	iverilog -g2005 -Wall -Irtl/fit -o $(FIT_BUILD)/lint.vvp $(FIT_RTL)

# the committed synthesis contents must match the model's constants
fit-init-check:
	@mkdir -p $(FIT_BUILD)
	python3 rtl/fit/fit_constant_init.py data/constants.hex $(FIT_BUILD)/fit_constant_init.vh
	diff -q rtl/fit/fit_constant_init.vh $(FIT_BUILD)/fit_constant_init.vh \
	  || { echo "fit-init-check: rtl/fit/fit_constant_init.vh is stale, rerun rtl/fit/fit_constant_init.py"; exit 1; }

# random constants and directed cases, then a corrupted reference that must fail
fit-sim:
	python3 tb/fit/run_fit.py $(FIT_BUILD)/sim --seed 1 --corrupt

# the model's constants
fit-model-sim:
	python3 tb/fit/run_fit.py $(FIT_BUILD)/model --seed 2 --constants data/constants.hex --only "arith"

# kept-list hazard cases against the model's duplicate removal
fit-duplicates:
	python3 tb/fit/run_duplicates.py $(FIT_BUILD)/duplicates

# planted faults in copies of the unit, each must fail the testbench
fit-mutants:
	python3 tb/fit/mutants.py $(FIT_BUILD)/mutants

# the model's test cases (python3 -m l1tf cases writes them), fails when there are none
FIT_CASES ?= tests/cases
fit-cases:
	python3 tb/fit/run_cases.py $(FIT_BUILD)/cases $(FIT_CASES)

# cell counts of one fitter and of the unit
fit-synth:
	@mkdir -p $(FIT_BUILD)/synth
	yosys -q -l $(FIT_BUILD)/synth/fitter.log -p "read_verilog -DSYNTHESIS -Irtl/fit $(FIT_FITTER_RTL); \
	  synth_ecp5 -nowidelut -top fit_fitter; tee -o $(FIT_BUILD)/synth/fitter.stat stat"
	yosys -q -l $(FIT_BUILD)/synth/unit.log -p "read_verilog -DSYNTHESIS -Irtl/fit $(FIT_SYNTH_RTL); \
	  synth_ecp5 -nowidelut -top fit_unit; tee -o $(FIT_BUILD)/synth/unit.stat stat"
	python3 tb/fit/synth_counts.py $(FIT_BUILD)/synth/fitter.stat $(FIT_BUILD)/synth/unit.stat

# cells of the duplicate removal alone, charged to the functions of its registers
fit-duplicates-resources:
	@mkdir -p $(FIT_BUILD)/synth
	TMPDIR=/tmp yosys -q -l $(FIT_BUILD)/synth/duplicates.log -p "read_verilog -DSYNTHESIS rtl/fit/fit_duplicates.v; \
	  synth_ecp5 -nowidelut -top fit_duplicates -json $(FIT_BUILD)/synth/duplicates.json"
	python3 tb/fit/duplicates_resources.py $(FIT_BUILD)/synth/duplicates.json

# Generic synthesis keeps the DP16KD and MULT18X18D instances, their wiring and
# the INITVAL contents, which the model's constants must reproduce
fit-netlist-sim:
	@mkdir -p $(FIT_BUILD)/netlist
	yosys -q -l $(FIT_BUILD)/netlist/synth.log -p "read_verilog -lib +/lattice/cells_bb_ecp5.v +/lattice/cells_sim_ecp5.v; \
	  read_verilog -DSYNTHESIS -Irtl/fit $(FIT_SYNTH_RTL); synth -flatten -top fit_unit; \
	  write_verilog -noattr $(FIT_BUILD)/netlist/fit_unit_generic.v"
	python3 tb/fit/run_fit.py $(FIT_BUILD)/netlist --seed 3 --netlist $(FIT_BUILD)/netlist/fit_unit_generic.v \
	  --constants data/constants.hex --only "arithmetic,constant writes,duplicate chains,reset mid" --corrupt

# clock edges from the last combination to the header and to the last track word
fit-latency:
	python3 tb/fit/latency.py $(FIT_BUILD)/latency --constants data/constants.hex

# one fitter, the kept list, then the whole unit, at the core clock's third-over target
fit-ooc-fitter:
	flow/ooc.sh fit_fitter fit_fitter 200 $(FIT_SEED) $(FIT_FITTER_RTL) -- -Irtl/fit

fit-ooc-duplicates:
	flow/ooc.sh fit_duplicates fit_duplicates 200 $(FIT_SEED) rtl/fit/fit_duplicates.v

fit-ooc:
	flow/ooc.sh fit_unit fit_unit 200 $(FIT_SEED) $(FIT_SYNTH_RTL) -- -Irtl/fit

# duplicate removal at every in-flight distance, then the same cases on planted faults
.PHONY: fit-distances fit-distances-planted
fit-test: fit-distances

fit-distances:
	python3 tb/fit/run_distances.py $(FIT_BUILD)/distances

fit-distances-planted:
	python3 tb/fit/run_distances.py $(FIT_BUILD)/distances-planted --planted
