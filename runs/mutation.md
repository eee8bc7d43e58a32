# Mutation check

The mutation check plants one fault at a time in a copy of the tracked tree and
runs the check that is meant to cover the changed file. A fault is caught when
that check fails on the copy and passes on an unmutated copy of the same tree.
The faults are the rows of `tests/mutations.tsv`, and the table was committed
before any of them was run.

## Faults

Every operator rewrites one line and only its first site, so a row's mutated
text follows from the line and the operator.

| File kind | Operators |
|---|---|
| Verilog (`rtl/<unit>/*.v`) | negate-condition, swap-comparison, plus-one, swap-arms, swap-logic (`&&` `\|\|` `&` `\|` `+` `-`), stuck-zero, stuck-one, drop-assignment |
| LPF (`constraints/l1tf.lpf`) | frequency (+1 MHz), io-type, site (the next LOCATE's site), attribute (drive, slew rate, pull mode, termination) |
| Flow settings (`mk/top.mk`) | option-value, drop-option, swap-choice (device, package, placer, synthesis script), plus-one |
| Flow scripts (`flow/pins.py`, `flow/crossings.py`, `flow/full_report.py`) | negate-condition, swap-comparison, plus-one, swap-logic (`and` `or`) |

Stuck-at faults skip a line that already assigns the stuck value, because that
fault would be equivalent by construction. Comments and string literals are
never rewritten.

## Checks

Each row carries the cheapest check that compiles its line. Lines under
`` `ifdef SYNTHESIS `` go to the check that simulates the synthesis branch.

| File | Check |
|---|---|
| `rtl/match/` | `make match-sim`, synthesis-only lines `make match-synth` |
| `rtl/stub/` | `make stub-bench`, simulation-only lines `make stub-bench-behavioural` |
| `rtl/fit/` | `make fit-sim`, synthesis-only lines and `fit_ebr.v` `make fit-netlist-sim` |
| `rtl/link/` | `make link-code` for the 8b/10b coders, otherwise `make link-tb` |
| `rtl/top/` | `make top-registers` for the register file and its crossings, otherwise `make tests-top` |
| `constraints/l1tf.lpf`, `flow/pins.py` | `flow/top_test.sh pins` (the LPF must equal the generator's output) |
| `flow/crossings.py`, `flow/full_report.py` | `flow/top_test.sh crossings` |
| `mk/top.mk` | `make flow-settings` |

No check covered the flow settings in `mk/top.mk` when the table was drawn.
`ci-synth` packs with whatever device, package and options it is given, and
`synth` and `pnr` run only in `make full`. The flow settings check
(`flow/mutate/settings.py`, `make flow-settings`, part of `make test`) reads
the commands that `make -n` would run and checks the device and package, speed
grade 8, the LPF, the absence of any allow-fail or ignore-loops option, the
seed reaching nextpnr, four different seeds in `make full` with the committed
seed first, every RTL file read with `SYNTHESIS` defined, the netlist handed
from synthesis to nextpnr, and the three input clock frequencies of the
architecture's clock table. It also compares the options of `pnr`, the pack
step and `synth_ecp5` with a recorded list, so a change of placer, thread count
or synthesis option needs new runs and an update of that list.

## Running

```
make mutate-test                 # the CI rows, at least three, one in constraints or flow settings
make mutate                      # every row, outside CI
make mutate MUTATE_FLAGS="--commit 5a3e975"   # copy a commit instead of the working tree
```

You can run single rows with `python3 flow/mutate/mutate.py run --ids M04 M05`.
The tracked files are copied into `build/mutate/tree`, then into
`build/mutate/baseline` and `build/mutate/<id>`. Each check runs once on the
baseline, beside the rows, with at most two jobs. A row whose line has moved is
applied at the equal line nearest its recorded number, and the outcome says so.
The outcomes are:

| Outcome | Meaning | Counts as |
|---|---|---|
| caught | the check fails on the mutant and passes on the baseline | pass |
| missed | the check passes on the mutant | fail |
| no-build | the mutant fails lint (Verilator, Yosys parse, `py_compile`, `make -n` or the LPF syntax) where the original passes | fail until marked |
| gone | the original line is no longer in the file | fail until marked |
| timeout | the check ran past its limit | fail |
| error | the check fails on the baseline, or the row names no known check | fail |

The run ends with a line such as `3 passed, 0 failed` and exits non-zero on
any failure. Logs are in `build/mutate/<id>.log` and
`build/mutate/baseline-<check>.log`, and `build/mutate/results.tsv` lists the
outcomes.

## Drawing and keeping rows

Rows are drawn with `python3 flow/mutate/mutate.py draw --seed 1 --count N
STRATUM...` from the committed tree. The strata are match, stub, fit, link,
top, constraints, settings and scripts. The random generator is seeded with the
seed, the stratum and the number of rows that the stratum already has, so a
later draw adds rows and never repeats one. The draws so far are listed at the
top of the table.

Rows are never deleted. A row that does not build or whose line is gone is
marked with `mutate.py mark ID no-build "reason"` or `mark ID gone "reason"`.
A fault shown to be equivalent is marked `equivalent` with the reason. Every
marked row stays in the table and is listed but not run, and another row is
drawn in its stratum.

## Results

Run with `make mutate MUTATE_FLAGS="--commit 5a3e975"` on commit 5a3e975, two
jobs, 1,379 s in all. The CI set (M01 to M03) took 147 s with
`make mutate-test` on the same commit.

| Row | Line | Operator | Check | Outcome | What failed |
|---|---|---|---|---|---|
| M01 | `constraints/l1tf.lpf` 18 | io-type, stub_lane[1] LVDS to LVCMOS25 | top-pins | caught | LPF differs from `flow/pins.py` |
| M02 | `mk/top.mk` 50 | drop-option, `--lpf` of the pack step | flow-settings | caught | `ci-synth: constraints from constraints/l1tf.lpf` |
| M03 | `rtl/link/link_fifo.v` 81 | drop-assignment, write pointer reset | link-tb | caught | `FAIL layer events checked` |
| M04 | `rtl/match/match_unit.v` 401 | plus-one, end_pending | match-sim | caught | `FAIL road_end before the expected roads were sent` |
| M05 | `rtl/match/match_unit.v` 426 | drop-assignment, align_valid | match-sim | caught | `FAIL unknown road_valid or road_end` |
| M06 | `rtl/stub/stub_walk.v` 91 | plus-one, busy | stub-bench | caught | `N stage loads a road that is not complete` |
| M07 | `rtl/stub/stub_layer.v` 179 | stuck-one, skip | stub-bench | caught | `basic: 0 closes, expected 6` |
| M08 | `rtl/fit/fit_multiplier.v` 40 | plus-one, MULT18X18D A16 | fit-netlist-sim | caught | `FAIL arithmetic and clamps, random sets` |
| M09 | `rtl/fit/fit_duplicates.v` 224 | plus-one, bank | fit-sim | caught | traceback on unknown output words |
| M10 | `rtl/top/track_core.v` 163 | drop-assignment, road_overflow_event | tests-top | error | `tests-top` fails on the baseline |
| M11 | `rtl/top/write_crossing.v` 145 | plus-one, request_sync[2] | top-registers | caught | `register_file_tb` fails |
| M12 | `flow/full_report.py` 78 | plus-one, failed counter | top-crossings | caught | `full_report.py on the probe` fails |
| M13 | `flow/crossings.py` 157 | swap-comparison, fan-in walk | top-crossings | missed | |
| M14 | `constraints/l1tf.lpf` 26 | io-type, stub_lane[5] | top-pins | caught | LPF differs from `flow/pins.py` |
| M15 | `mk/top.mk` 37 | swap-choice, placer static to heap | flow-settings | caught | `pnr: options as recorded, --placer heap instead of static` |
| M16 | `rtl/link/sync_link.v` 125 | plus-one, tick | link-tb | caught | `FAIL frames resume after the re-phase` |

Line numbers are those of the draw. Later commits moved the lines of M04 to
M07, M09 and M13, and the run applied each fault at its moved line.

### M15, placer change

The first full run (`make mutate MUTATE_FLAGS="--commit 20351c0"`) missed M15,
because the flow settings check then looked only at the device, the LPF, the
seeds and the relaxing options. The placer is no rule of the specification,
but the recorded runs were made with the static placer and one thread, so a
silent change would make the committed seed's figures irreproducible. The
check now compares the whole option list of each command. The second column
below is `python3 flow/mutate/mutate.py run --ids M02 M15 M16 --commit HEAD`
on ac63111.

| Row | 20351c0 | ac63111 |
|---|---|---|
| M15 | missed, `flow-settings passes with the fault` | caught, `--placer heap instead of static` |
| M02 | caught | caught |

### M13, crossing checker fan-in

The fault makes `flow/crossings.py` walk the fan-in of a capture input through
the output ports of combinational cells instead of their inputs, so a launch
flip-flop behind a LUT is never found. The probe of
`flow/top_test.sh crossings` has no gate between its domains, so it passes.
The fault is not equivalent. A scratch design (not committed) with one stated
two-flop synchronizer and an unsynchronized XOR and AND from `clk_a` into a
`clk_b` flip-flop tells the two versions apart:

```
original:
crossings: 2 capture inputs fed from another clock
  ok    flag_meta_TRELLIS_FF_Q.M  posedge clk_a$TRELLIS_IO_IN -> posedge clk_b$TRELLIS_IO_IN  3.77 ns <= 6.67 ns  synchronizer, ...
  FAIL  result_TRELLIS_FF_Q.DI  posedge clk_a$TRELLIS_IO_IN -> posedge clk_b$TRELLIS_IO_IN  4.36 ns, no stated crossing
5 passed, 1 failed

mutant:
crossings: 1 capture inputs fed from another clock
  ok    flag_meta_TRELLIS_FF_Q.M  posedge clk_a$TRELLIS_IO_IN -> posedge clk_b$TRELLIS_IO_IN  3.77 ns <= 6.67 ns  synchronizer, ...
5 passed, 0 failed
```

The crossing probe needs such a gate. Until then M13 stays a listed miss and
`make mutate` fails.

The probe now has a variant built with `GATED`, in which an XOR and an AND of
`clk_a` flip-flops feed a `clk_b` flip-flop, and `flow/top_test.sh crossings`
requires the checker to fail on it. The row was judged again with
`python3 flow/mutate/mutate.py run --ids M13` on the working tree of e21141c
with that change:

```
baseline  top-crossings passes on the unmutated copy (51 s)
M13  caught   top-crossings  flow/crossings.py:157 swap-comparison (51 s)  line moved to 162, FAIL  crossings.py passes a capture through a gate from another clock
1 passed, 0 failed
```

### M10, top-level testbench

`make tests-top` fails on the unmutated tree at 5a3e975 (`FAIL every register
access ended with status ok`, 7 passed, 6 failed), and at 20351c0 it did not
elaborate. M10 cannot be judged until the top-level testbench passes, and it
counts as a failure.

## Seen to fail

A scratch copy of the table (`build/mutate/scratch.tsv`, not committed) pointed
M01 at `flow-settings`, which does not read IO_TYPE:

```
M01  missed   flow-settings  constraints/l1tf.lpf:18 io-type (1 s)  flow-settings passes with the fault
mutate: M01 survives; show it equivalent with mark, or strengthen flow-settings
0 passed, 1 failed
```

The run exited with status 1. The unit tests of the run
(`flow/mutate/test_mutate.py`) also show that a check past its time limit
returns no exit code, which the run reports as a timeout and a failure.

## Weaknesses and what is not covered

- The LPF faults are caught only by the comparison with `flow/pins.py`. A fault
  made in both the generator and the LPF would pass, and only the three input
  clock frequencies are checked against an independent source.
- M09 was caught because `tb/fit/run_fit.py` stops with a traceback on unknown
  output words, not by a comparison that names the fault.
- Synthesis-only lines of the match unit go to `match-synth`, which compares
  cell counts and the EBR contents but simulates nothing.
- The strata leave out `flow/check_report.py`, `flow/ooc.sh`, `flow/full.sh`,
  `flow/stubs.py`, `flow/placement_png.py` and `constraints/crossings.txt`,
  which no CI check runs.
- When a row's line occurs more than once, a moved line is matched to the
  nearest equal line, which can be a different occurrence from the one drawn.

## Rows after the stub path's new walk

The walk of the combination builder was rewritten, so the lines of M06 and M07
moved or went. `python3 flow/mutate/mutate.py run --ids M06 M07` on the
working tree of 27741f2 found M06's line gone and caught M07 at its moved
line. M06 was marked gone and M18 drawn from the stub stratum with seed 2,
and `run --ids M18` on 9f54965 caught it.

```
M06  gone     stub-bench     rtl/stub/stub_walk.v:91 plus-one (0 s)  line is gone
M07  caught   stub-bench     rtl/stub/stub_layer.v:179 stuck-one (205 s)  line moved to 331, FAIL  basic: 0 closes, expected 6
M18  caught   stub-bench     rtl/stub/stub_path.v:290 plus-one (256 s)  FAIL  b2b: combination words, event 0: 91 combinations, expected 91, first difference at 0
```

The whole table was not run again after these changes.

## Whole table after the closure changes

`make mutate MUTATE_JOBS=2` ran every row on commit 5c9539e, whose RTL,
constraints and flow are those of the release candidate, in 1,538 s on a
machine that was placing and routing at the same time. Fourteen rows were
caught and two lines were gone: the duplicate removal was rewritten at 2a2e255,
and the fallback's nextpnr line gained `--pre-place flow/floorplan.py` at
0ddb19b.

```
M01  caught   top-pins       constraints/l1tf.lpf:18 io-type (1 s)
M02  caught   flow-settings  mk/top.mk:50 drop-option (1 s)  line moved to 64
M03  caught   link-tb        rtl/link/link_fifo.v:81 drop-assignment (196 s)  line moved to 79
M04  caught   match-sim      rtl/match/match_unit.v:401 plus-one (164 s)  line moved to 531, nearest of 2 equal lines
M05  caught   match-sim      rtl/match/match_unit.v:426 drop-assignment (140 s)  line moved to 572
M07  caught   stub-bench     rtl/stub/stub_layer.v:179 stuck-one (256 s)  line moved to 331
M08  caught   fit-netlist-sim rtl/fit/fit_multiplier.v:40 plus-one (618 s)
M09  gone     fit-sim        rtl/fit/fit_duplicates.v:224 plus-one (0 s)  line is gone
M11  caught   top-registers  rtl/top/write_crossing.v:145 plus-one (3 s)
M12  caught   top-crossings  flow/full_report.py:78 plus-one (61 s)  line moved to 310
M13  caught   top-crossings  flow/crossings.py:157 swap-comparison (59 s)  line moved to 162
M14  caught   top-pins       constraints/l1tf.lpf:26 io-type (0 s)
M15  gone     flow-settings  mk/top.mk:37 swap-choice (0 s)  line is gone
M16  caught   link-tb        rtl/link/sync_link.v:125 plus-one (176 s)  line moved to 128
M17  caught   top-registers  rtl/top/register_file.v:224 negate-condition (3 s)  line moved to 302
M18  caught   stub-bench     rtl/stub/stub_path.v:290 plus-one (225 s)
```

M09 and M15 were marked gone, and `mutate.py draw --seed 3 --count 1 fit
settings` added M19 and M20 from commit 7394c1e. `mutate.py run --ids M19
M20` caught both on commit 6810449:

```
M19  caught   fit-sim        rtl/fit/fit_fitter.v:130 drop-assignment (75 s)  FAIL arithmetic and clamps, random sets
M20  caught   flow-settings  mk/top.mk:45 drop-option (1 s)  FAIL  pnr-fallback: options as recorded, dropped --detailed-timing-report
```

Every live row is caught. The hand-written LUT4 cells of the match unit sit
under `ifdef SYNTHESIS`, which the match-sim check does not simulate; no row
falls on them, and `make match-sim-cells` is the check that would see such a
fault.
