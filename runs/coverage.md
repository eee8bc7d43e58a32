# Line coverage of the RTL

`make -j2 coverage` builds every testbench of the test command and of the long
top-level and system targets with Verilator's line coverage, runs them, merges
the data with `verilator_coverage --write-info` and writes the covered and
total lines of each unit (a folder under rtl/) and of each file into
build/coverage/coverage.md, with the lines never reached in
build/coverage/uncovered.txt. It is outside CI and takes about 45 minutes on
two slots. Keep it at `-j2`, because the top-level and system groups each run
two simulations side by side (`COVERAGE_JOBS`). `flow/coverage.py` then reads
the merged data and fails when a unit or the design is below 90 %, when a
group of runs left no coverage file or an empty one, when a testbench run of
the group failed, or when an RTL file with procedural code has no line in any
run. You can rerun the summary alone on the data of the last run with
`python3 flow/coverage.py build/coverage/data/*/ --out build/coverage`.

## Method

Every testbench is built by Verilator 5.046 with `--coverage-line`, none by
Icarus. The unit runners (tb/*/run_*.py and the like) call `iverilog` and
`vvp`, so for these groups the target puts two stand-ins first on the PATH
(`flow/coverage.py iverilog` and `flow/coverage.py vvp`). They build the same
sources with the same defines into a Verilator binary and run it with its own
coverage file. The binaries use `flow/coverage_main.cpp` as their main, which
returns from `$stop` and `$fatal` with exit code 1 after writing the coverage
file, so that a failing run still counts and still fails. The Icarus-only
`$finish_and_return(n)` of the link testbenches becomes `$stop` when n is not
zero in a copy of the testbench.

| Group | Testbench | Runs, as in |
|---|---|---|
| top | tb/top/top_tb.v | ci_short (`make tests-top`) and every run of tb/top/long.sh (`make tests-top-long`), 25 runs |
| system | tb/system/system_tb.v | CI set on the fallback image and long set on both images (`make system-test`, `make system-long`) |
| link | tb/link/code_tb.v, tb/prims/edge_start_tb.v, tb/link/link_tb.v, tb/link/link_fifo_tb.v | `link-code`, the edge-clock start of `link-prims`, `link-tb`, `link-fifo` with and without SYNTHESIS |
| stub | tb/stub/stub_path_tb.v | `stub-bench`, `stub-bench-behavioural` |
| match | tb/match/match_tb.v | `match-sim`, `match-bank-test` |
| fit | tb/fit/fit_unit_tb.v, tb/fit/duplicates_tb.v | `fit-sim`, `fit-model-sim`, `fit-cases`, `fit-duplicates`, `fit-distances` |
| host | tb/host/host_tb.v | `host-tb` without the planted faults, and tb/host/run_host_limits.py |
| flash | tb/flash/flash_unit_tb.v | `flash-bench`, 33 scenarios |
| spy | tb/spy/spy_tb.v | `spy-bench`, ring of 16 records, stopping at the first failure |
| registers | rtl/top/tb/register_file_tb.v | the register file part of `top-registers` |

tb/top/long.sh is first run with a stand-in simulation that only records its
arguments, and the 24 recorded runs then go two at a time with ci_short. The
system runs start one binary per board configuration, so a small script in
front of each binary gives every configuration its own coverage file.

Not run: the planted-fault runs (they simulate copies of the RTL), the
replay stand-in and library self-tests (no RTL), the primitive model test,
the netlist simulations, the four-state run (Icarus only, and the same
power-up as top_tb), and the long unit targets `link-full-scan`,
`spy-bench-full` and `flash-test-full`, which were left out for run time.

A line here is a line of Verilator's line coverage: every line of a statement
in an `always`, `initial`, function or task block. Continuous assignments and
instances have no line, so a file of only those (encode_8b10b.v, layer_link.v,
track_link.v, host_ddr_in.v and host_ddr_out.v in simulation, spy_capture.v,
spy_unit.v, l1tf_top.v) is listed as such and counted as simulated when a file
that was reached instances one of its modules. Branches under `ifdef
SYNTHESIS` or `ifdef HOST_OOC` are not compiled and not counted, except the
SYNTHESIS branch of link_fifo.v and stub_ram_sdp.v, which `link-fifo` and
`stub-bench` compile on purpose. A line counts as covered when any instance in
any run reaches it.

## Runs

Run 1 was `make -j2 coverage` on the working tree over commit 2a2e255, with
uncommitted changes of other work in rtl/match, rtl/spy, rtl/top and tb/spy,
before the link case and the identifier case below were added. It took
42 minutes 52 seconds on a shared machine, set by the top-level and system
groups, which ran side by side. Run 2 was the same command in a fresh clone of commit 9958fd7 with the
coverage files and the two added cases copied in. It did not finish. The
top-level group passed all 25 runs, the link group gave 1,050 of 1,064 lines
(98.7 %, the 61st-stub case now reaching lane_receiver.v 171 to 175) with the
same eye-centre miss, and stub passed. The match group hung for 35 minutes in
the C++ compile of the bank testbench (`match_tb` with data/bank_e) and was
stopped, so the system, fit, host, flash, spy and register groups were never
started. Make had also put the system group after every unit group, which
the group order in mk/coverage.mk was meant to avoid, and this was not
looked into.

```
coverage: merged 247 files into build/coverage/merged.info
| design | 5264 | 5373 | 98.0 |
coverage: FAIL /work/main/build/coverage/data/link: the testbench runs failed (status 1)
coverage: FAIL /work/main/build/coverage/data/host: the testbench runs failed (status 1)
coverage: FAIL /work/main/build/coverage/data/spy: the testbench runs failed (status 1)
```

| Unit | Covered | Lines | Percent |
|---|---|---|---|
| fit | 403 | 403 | 100.0 |
| flash | 1104 | 1128 | 97.9 |
| host | 715 | 726 | 98.5 |
| link | 1045 | 1064 | 98.2 |
| match | 275 | 275 | 100.0 |
| spy | 651 | 700 | 93.0 |
| stub | 647 | 649 | 99.7 |
| top | 424 | 428 | 99.1 |
| design | 5264 | 5373 | 98.0 |

Every unit and the design are above 90 % in run 1, but the target fails,
because three testbenches fail under Verilator (see below). Two files are below 90 % on their own: rtl/spy/spy_host.v (81 of 92) and
rtl/spy/spy_record.v (228 of 257).

Run 3 was `make -j4 -k coverage` in a clean clone of commit 0e4595c, after the
link, framer and register changes and with the waiver of the same-cycle
constant read taken out. It took about 18 minutes on a newer machine, beside a
full-size run and the full-length runs. The same three testbenches fail.

| Unit | Covered | Lines | Percent |
|---|---|---|---|
| fit | 405 | 407 | 99.5 |
| flash | 1104 | 1128 | 97.9 |
| host | 718 | 726 | 98.9 |
| link | 1085 | 1098 | 98.8 |
| match | 275 | 275 | 100.0 |
| spy | 651 | 700 | 93.0 |
| stub | 649 | 651 | 99.7 |
| top | 427 | 431 | 99.1 |
| design | 5314 | 5416 | 98.1 |

Lines of the changed link files that no run reached in run 3:

| File | Lines | What they do |
|---|---|---|
| rtl/fit/fit_constant_ebr.v | 68 to 69 | undefined read of a half written in the same cycle |
| rtl/link/lane_receiver.v | 133 to 135 | end marker when a second header cuts a frame whose stubs are open |
| rtl/link/sync_link.v | 166 | sync error for a boundary with another event number |
| rtl/link/sync_link.v | 178 | a REPHASE request ended by a boundary that agrees with the counter |
| rtl/link/track_framer.v | 117 to 121 | the rest of a lead of two to six periods |

The link testbench then gained a case for each of the two link-receiver rows (a second header in the middle of a stub, and a boundary with another event number), each failing on a planted fault; coverage was not run again.

Run 4 was `make -j4 coverage` in a clean clone of commit e4521ce, design 1.2
with the frame and first-event mends, beside the full-length runs, the long
runs and the netlist smoke test. It took about 16 minutes, and the same three
testbenches fail. The top-level group is ci_short and the 24 runs of
tb/top/long.sh, as before; the first-event and LATENCY-lowering cases are not
in it.

| Unit | Covered | Lines | Percent |
|---|---|---|---|
| fit | 405 | 407 | 99.5 |
| flash | 1104 | 1128 | 97.9 |
| host | 718 | 726 | 98.9 |
| link | 1098 | 1107 | 99.2 |
| match | 275 | 275 | 100.0 |
| spy | 651 | 700 | 93.0 |
| stub | 649 | 651 | 99.7 |
| top | 427 | 431 | 99.1 |
| design | 5327 | 5425 | 98.2 |

The link testbench's two new cases reach the lane receiver's end marker and
the sync error of a boundary with another event number. In the link files
only sync_link.v 192 (the REPHASE row above, moved by the new tick) and
track_framer.v 117 to 121 stay unreached. Line coverage cannot show the
framer's new busy condition, which is one line whatever its value.

## Testbenches that fail under Verilator

These pass in Icarus on the same tree and fail in the coverage build. They
stay in the target as misses, and their lines still count.

| Testbench | Check that fails | Cause |
|---|---|---|
| tb/link/link_tb.v | every tap within 10 taps of the eye centre (lane 3 at tap 24 against a centre near 11, lanes 6 to 8 are 12 to 19 taps off) | The eye search settles on other taps than in Icarus (sync tap 40 against 44). The lane jitter comes from `$random(seed)`, and why the taps move was not investigated. Every other check passes. |
| tb/host/host_tb.v | DR-7 case: port register read in the first cycle after the reset, got (1308, 0, 2, 0) | Not investigated. The testbench drives the access on the clock edge that ends the reset, so an ordering difference between the simulators is the likely cause. |
| tb/spy/spy_tb.v | the first SPY_CONTROL read after reset answers status 3, and without `+stop` the run goes on to its 400 ms time-out (14 minutes) | The access task samples `spy_ready` and `spy_status` just after a clock edge, so the likely cause is again an ordering difference. In a copy that samples 1 ps after each edge the first access never ended, and this was not followed further. |

The flash stand-in takes a byte that holds an unknown value as erased, which
Verilator cannot represent. The coverage build patches a copy so that its
array starts filled with 0xFF by a declaration initializer, which runs before
every initial block. Without it 14 of the 33 flash scenarios failed, and with
it all pass.

Because spy_tb stops at its first check, the spy lines come almost only from
the spy test of the system testbench and the top-level runs.

## Lines not reached

Run 1, by unit, from build/coverage/uncovered.txt. "Defensive" marks a
branch that no legal input reaches, such as the default of a state machine
whose every state code is used.

| Unit | File and lines | What they do | Reason |
|---|---|---|---|
| flash | flash_access.v 390, flash_qspi.v 118 to 119, flash_unit.v 1627 | state machine defaults | defensive |
| flash | flash_unit.v 817 to 827, 852 to 855 | table load refused for a bad header version or a loader bus error | not exercised: every table copy in the scenarios has a valid header, and the stand-in bus never refuses |
| flash | flash_unit.v 1254, 1281, 1294, 1301, 1323, 1400 to 1401, 1622 | a program, erase or verify that the flash reports as failed | not exercised: the flash stand-in never fails a program or an erase |
| flash | flash_unit.v 1368 to 1370 | BOOT command with no valid attempt marker after the write | not exercised, same cause |
| host | host_engine.v 170 to 172 | lower identifier count at 0xFFFF when a host reset ends | test added (identifier wrap) |
| host | host_engine.v 232 | block walk ends without room for the answer | not exercised |
| host | host_receiver.v 367 to 369 | UDP payload that is not a whole number of words | defensive, every request is made of 32-bit words |
| host | host_rgmii_rx.v 95 to 96, 104, 112 | preamble cut short or broken, frame cut by a full receive FIFO | not exercised: the testbench always sends a whole preamble and reads the FIFO at full rate |
| link | lane_aligner.v 236, 253 | a lane falling silent during the hunt, state default | not exercised, defensive |
| link | lane_receiver.v 125 to 127, 168 | a header that cuts open stubs, a K character inside a stub | not exercised |
| link | lane_receiver.v 171 to 175 | a 61st stub in one lane frame | test added (too many stubs) |
| link | lane_scan.v 239 | state default | defensive |
| link | sync_link.v 162, 174 | wrong event number on the sync lane at the counter's boundary, REPHASE while in phase | not exercised |
| link | track_framer.v 114 to 118 | LATENCY of 1,276 link cycles or more in l1tf_top, where the frame lead spans two periods | not exercised: above the 8 µs (1,000 cycles) of the requirement, though the register takes 12 bits |
| spy | spy_core.v 239 to 240, 256 to 257, 292, 300 to 302 | selection of a far event, a capture dropped for want of room, a word of a layer outside the selection | not exercised without spy_tb |
| spy | spy_frames.v 62 | an output frame longer than 64 words | defensive, a frame has at most 50 |
| spy | spy_host.v 144 to 148, 157 to 167 | an access answered DOWN during a core reset or TIMEOUT | not exercised without spy_tb |
| spy | spy_record.v 152 to 153, 267 to 316, 367 to 375, 412 to 414, 529 to 530 | skipped count saturation, a layer or frame missing in time, the head of the ring overtaken, DOWN answer | not exercised without spy_tb |
| spy | spy_record.v 393 to 394 | state default | defensive |
| stub | stub_layer.v 307 to 308 | a 129th stub of one layer and event | defensive, the lanes deliver at most 120 |
| top | write_crossing.v 80 to 81, 108 to 109 | a write started while the core side is in reset, and a release that times out | not exercised |

## Lines left out

| File | Lines | Reason |
|---|---|---|
| rtl/fit/fit_unit.v | 39 to 48 | constant function of a localparam, evaluated when the design is elaborated |
| rtl/fit/fit_constant_ebr.v | 68 to 69 | model of an undefined read of a half written in the same cycle (left out in these runs only, see below) |
| rtl/fit/fit_ebr.v | whole file | DP16KD wrapper, instanced only under `ifdef SYNTHESIS |
| encode_8b10b.v, layer_link.v, track_link.v, host_ddr_in.v, host_ddr_out.v, spy_capture.v, spy_unit.v | whole files | continuous assignments and instances only |

The lines of `rtl/fit/fit_constant_ebr.v` were left out on the grounds that the fitter never reads a word in the cycle in which it is written. That is not so: the fitter reads constants while the host may write them, and nothing holds the write off. The waiver has been taken out of `flow/coverage.py`, so the next run counts the two lines. No run has been made since, and the fit testbench's constant-write case rewrites only a set that no combination in flight reads, so they are expected to show as uncovered (fit 403 of 405 lines, 99.5 %).

The waivers are in `flow/coverage.py` and match the text of the first and
last line, so a waiver whose lines are gone fails the target.

## Tests added

| Test | What it checks | Lines it reaches | Seen to fail |
|---|---|---|---|
| tb/host/run_host_limits.py, frame length | an ARP request and a session open in frames of 2,046 and 2,047 bytes are answered, in frames of 2,048 and 3,000 bytes dropped, as the specification's host port section states | host_receiver.v 288 | with the limit at 2,046 bytes in a copy of host_receiver.v, both 2,047-byte cases fail |
| tb/host/run_host_limits.py, identifier wrap | a host reset with the lower count at 0xFFFF makes a count request, and the next open gets the new count with lower count 1 | host_engine.v 170 to 172 | with the wrap test removed in a copy of host_engine.v, both checks fail (identifier 0x00070000) |
| tb/link/link_tb.v, fault kind 6 | a 61st stub in lane 8 of the 60-stub event marks the lane bad and delivers its 60 stubs | lane_receiver.v 171 to 175 | with the stub limit removed in a copy of lane_receiver.v, layer 4 of that event holds 121 stubs and the run fails |

The link case was checked in Icarus (21 passed) and in the Verilator build,
where only the eye-centre check fails as before. Removing only the limit
check while the 61st stub had three bytes did not fail, because the
following K character made the frame bad anyway, so the case sends four.
Removing the 2,047-byte limit of the host receiver alone is not caught
either, because the byte index stops at 2,047 and the frame count then
wraps to zero, which fails the length checks.

## Showing the check fail

Run on copies of the run 1 data:

```
$ python3 flow/coverage.py <stub> <match with an empty file added> <missing folder>
coverage: FAIL /tmp/covfail/match/empty.dat: empty coverage file
coverage: FAIL /tmp/covfail/missing: no coverage file
coverage: FAIL /tmp/covfail/missing: no status, the runs did not finish
coverage: FAIL rtl/fit/fit_constant_ebr.v: no line in any run
exit 1

$ python3 flow/coverage.py <every group but top and system>
| spy | 334 | 700 | 47.7 |
coverage: FAIL rtl/top/l1tf_top.v: no line in any run
coverage: FAIL unit spy at 47.7 %, below 90.0 %
exit 1
```

## Not checked

* The long unit targets `link-full-scan`, `spy-bench-full` and
  `flash-test-full` were not run.
* The four-state run has no Verilator build, so its lines are not counted.
* Line coverage says nothing about expressions, toggles or continuous
  assignments. A file of only assignments is counted as simulated from the
  text of the files that were reached, which does not prove that its
  instance is compiled in.
* Run 2 on the committed state covers only the top-level, link and stub
  groups, so the figures of the committed state are not known.
* Run 1 was made while other work changed rtl/match, rtl/spy and rtl/top,
  and the groups read the tree at different times within the 43 minutes.
