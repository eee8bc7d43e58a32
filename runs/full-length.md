# Full-length runs and netlist smoke test

The full-length runs put 10,000 nominal and 10,000 busy events through the top-level testbench in Verilator and compare every frame with the model. The nominal events all match. In runs A and B, in the busy mix, about one event in a hundred left the design with one combination more than the model fitted, and some of those with one track more, so those busy runs failed. Run D, after the stub-path fix, matches every frame of both mixes, and so do runs E and F on design 1.2. The netlist smoke test passes ci_short on the synthesized netlist and fails on a planted fault in the EBR contents, which the RTL runs cannot see.

## Full-length runs

The inputs come from `python3 -m l1tf full-length` (model/l1tf/full_length.py), which simulates each mix with the occupancy of runs/rates.md and its own seed (402 nominal, 403 busy), splits it into four chunks of 2,500 back-to-back events (nominal from event 1000, busy from 5000) and writes each chunk as a case folder under build/full-length/cases, with a `truth.txt` that holds the rate figures of every event. Two generations of the same inputs, in the working tree and in a clone, are byte for byte equal. `make tests-top-full-length` then runs tb/top/full_length.py, which starts one `tb/top/run_top.py` simulation per chunk, at most `FULL_LENGTH_JOBS` at a time, and sums the figures of every event whose frame matched. Each simulation aligns its lanes for about 115 idle periods before its 2,500 events, which costs about 4 % of a chunk.

A chunk ran at 1.4 to 2.1 events per second, depending on the load of the machine, so twenty thousand events would take about three hours on one core. The machine was shared, so the chunks ran three at a time beside the netlist runs. Two complete runs were made:

| Run | Source | Chunks at once | Wall time |
| --- | ------ | -------------- | --------- |
| A | clone of commit 02776af, with the new scripts and model files copied in | 3 | 4,046 s |
| B | clone of commit a4c6972, the same way | 3 | 4,607 s |

Each was `python3 tb/top/full_length.py build/tests/top/verilator/Vtop_tb build/full-length/cases --out build/full-length/runs --jobs 3` on the `make tests-top` build of its clone, and the summary was written again with `--summary-only` after the chunk timings were added to the logs.

A third, shorter run C was made on a clone of commit d122bc1, the last commit at the time, with `make tests-top-full-length FULL_LENGTH_EVENTS=1000 FULL_LENGTH_CHUNKS=2 FULL_LENGTH_JOBS=3`. Its inputs are the first 1,000 events of each mix, the same events as in runs A and B. It took 705 s for its four chunks. The nominal events all match again, and the 12 busy events that differ are exactly those of the first 1,000 in run B. Between a4c6972 and d122bc1 the datapath changed in rtl/fit/fit_duplicates.v and rtl/link/layer_merge.v, and the other 18,000 events were not run on d122bc1.

Run B, chunk by chunk. Run A had the same good and bad frame counts in every chunk.

| Chunk      | Events | Frames good / bad | Wall time, s | Events per second | Result |
| ---------- | ------ | ----------------- | ------------ | ----------------- | ------ |
| busy/00    | 2500   | 2482 / 22         | 1370         | 1.82              | FAIL   |
| busy/01    | 2500   | 2486 / 18         | 1375         | 1.82              | FAIL   |
| busy/02    | 2500   | 2472 / 32         | 1360         | 1.84              | FAIL   |
| busy/03    | 2500   | 2480 / 24         | 1455         | 1.72              | FAIL   |
| nominal/00 | 2500   | 2504 / 0          | 1490         | 1.68              | pass   |
| nominal/01 | 2500   | 2504 / 0          | 1450         | 1.72              | pass   |
| nominal/02 | 2500   | 2504 / 0          | 1791         | 1.40              | pass   |
| nominal/03 | 2500   | 2504 / 0          | 1776         | 1.41              | pass   |

### Rates beside runs/rates.md

The rates are the model's own figures for the events whose frames the design matched word for word, so they hold for the design on those events. runs/rates.md has 2,000 events per sample with other seeds.

Run B (run A gives the same table):

| Figure                         | nominal, runs/rates.md | nominal, full length | busy, runs/rates.md | busy, full length |
| ------------------------------ | ---------------------- | -------------------- | ------------------- | ----------------- |
| events                         | 2000                   | 10000 of 10000       | 2000                | 9904 of 10000     |
| fired roads (mean / max)       | 14.4 / 87              | 14.9 / 108           | 121.0 / 418         | 120.9 / 391       |
| kept roads (mean)              | 14.4                   | 14.9                 | 63.4                | 63.3              |
| combinations (mean / max)      | 22.9 / 260             | 24.7 / 662           | 183.4 / 1512        | 184.6 / 2763      |
| output tracks (mean / max)     | 1.43 / 5               | 1.46 / 6             | 4.22 / 8            | 4.19 / 9          |
| efficiency                     | 0.9430                 | 0.9420               | 0.8456              | 0.8494            |
| fake tracks per event          | 0.001                  | 0.000                | 0.002               | 0.002             |
| fake fraction of output tracks | 0.0007                 | 0.0001               | 0.0004              | 0.0005            |
| duplicates per event           | 0.000                  | 0.000                | 0.001               | 0.000             |
| road truncation rate           | 0.0015                 | 0.0023               | 0.9340              | 0.9317            |
| combination truncation rate    | 0.0005                 | 0.0016               | 0.1295              | 0.1320            |
| track truncation rate          | 0.0000                 | 0.0000               | 0.0000              | 0.0000            |

### Event period, latency and counters

Every frame kept its slot (the testbench's "every frame keeps its slot, one per period" and "frames start LATENCY link cycles after their boundary" passed in every chunk of both runs), so the event period is 5 µs (625 link cycles) throughout. The frames start 813.02 link cycles after the boundary at which the trailer ended, against LATENCY 813, which is 6.504 µs. The counters are read at the end of each chunk and summed. EVENTS also counts five events per chunk from the lead and tail periods.

| Figure                          | nominal | busy   |
| ------------------------------- | ------- | ------ |
| LATENCY, link cycles            | 813     | 813    |
| first frame offset, link cycles | 813.02  | 813.02 |
| latency, us                     | 6.504   | 6.504  |
| EVENTS                          | 10020   | 10020  |
| ROAD_OVERFLOWS                  | 23      | 9319   |
| COMBINATION_OVERFLOWS           | 16      | 1310   |
| TRACK_OVERFLOWS                 | 0       | 0      |
| LATE_FRAMES                     | 0       | 0      |
| road_ovf frames expected        | 23      | 9319   |
| comb_ovf frames expected        | 16      | 1309   |
| track_ovf frames expected       | 0       | 0      |
| events with a differing frame   | 0       | 96     |

### Differences from the model

Both runs have the same 96 busy events whose frames differ, so the duplicate removal and match unit changes between 02776af and a4c6972 did not touch them. No nominal frame differs in either run. Every difference that the testbench printed fits one extra combination in the design. Below the cap the header's combinations field is one higher. Where the extra combination passes the cut and survives duplicate removal, the frame carries one track more. In the two events past the cap (5178, 5a91) the count stays at 256 and a track is added, and in event 6d4d, which has exactly 256 combinations in the model, the design sets comb_ovf:

```
    event 20487 word 0: got 5007188000404000, expected 5007188000403f80
    event 23082 word 0: got 5a2a148000403300, expected 5a2a108000403280
    event 23082 word 1: got 52ef66067f6505bd, expected 45ffed42907402bd
top_tb: event 23082 frame has 7 words, expected 6
```

The differing frames of run B by kind:

| Difference                                     | Events | First events                  |
| ---------------------------------------------- | ------ | ----------------------------- |
| combinations +1                                | 87     | 5007 500d 5038 5082 5087 508b |
| tracks +1, combinations +1, track words differ | 5      | 5a2a 5ba0 65d4 691e 6a41      |
| tracks +1, track words differ                  | 2      | 5178 5a91                     |
| words not printed by the testbench             | 1      | 6cf4                          |
| flags 8 to 18                                  | 1      | 6d4d                          |

The counters agree: COMBINATION_OVERFLOWS is 1,310 against 1,309 frames with comb_ovf in the model. The track-count change in event 5a2a (23082) makes a track whose word no model combination gives. Refitting each of that event's 101 combinations with every one of the 128 constant sets, and adding any single stub of the six events before it, does not give it either, so the extra combination holds stubs that the model never combines. In the first three busy chunks of run A, 68 of the 71 differing events had road overflow, against 93 % of the other events, so the road cap is not the trigger. The cause was not found. The stub path's combination count (`comb_number` in rtl/stub/stub_path.v) is where the header value comes from.

The testbench prints at most 40 differing words per run, so in a chunk with many differences the later events are not named. full_length.py finds them from the period lines, where the bad count rises, with the offset between frame count and event number taken from the first named event, and checks that every named event falls on a rise. In run A one busy event (6cf4) was found this way.

### Run D: after the stub-path and link fixes

The cause of the extra combination was found later: after an event reaches the 256-combination cap, a road looked up six cycles before the cap returned in the cycle after the walk was cleared and went out as combination 0 of the next event. Commit 5fad03c drops such a lookup result in rtl/stub/stub_path.v. Run D was `make tests-top-full-length FULL_LENGTH_JOBS=3` in a clean clone of commit 0e4595c, which also carries the link, framer and register changes that followed. It took 2,150 s for the eight chunks, three at a time, beside a full-size run, the CI run and the long top-level runs.

| Chunk | Events | Frames good / bad | Wall time, s | Result |
| ----- | ------ | ----------------- | ------------ | ------ |
| busy/00 to busy/03 | 4 × 2500 | 2504 / 0 each | 705 to 725 | pass |
| nominal/00 to nominal/03 | 4 × 2500 | 2504 / 0 each | 710 to 725 | pass |

Every frame of the 20,000 events matches the model, with LATENCY 813, the first frame 813.02 link cycles after its boundary, LATE_FRAMES 0, and ROAD_OVERFLOWS (23 and 9,319) and COMBINATION_OVERFLOWS (16 and 1,309) equal to the frames with the flag in the model. The busy efficiency over all 10,000 events is 0.8496 and the nominal 0.9420. The last commit, d981479, adds a register to the tick path of the layer merge and was not run at full length.

### Run E: design 1.2

Run E was `make tests-top-full-length FULL_LENGTH_JOBS=3` in a clean clone of commit 3d256b8, whose RTL is design 1.2 (the framer's busy flag and the left side's early tick of commit 889a3ed). Its testbench is the one before the whole-frame check. It took 2,010 s for the eight chunks, three at a time, beside full run 12, the long top-level runs, coverage run 4 and the netlist smoke test.

| Chunk | Events | Frames good / bad | Wall time, s | Result |
| ----- | ------ | ----------------- | ------------ | ------ |
| busy/00 to busy/03 | 4 × 2500 | 2504 / 0 each | 665 to 680 | pass |
| nominal/00 to nominal/03 | 4 × 2500 | 2504 / 0 each | 660 to 670 | pass |

Every frame matches the model again, with the same figures as run D: the first frame 813.02 link cycles after its boundary, LATE_FRAMES 0, ROAD_OVERFLOWS 23 and 9,319, COMBINATION_OVERFLOWS 16 and 1,309, efficiency 0.9420 nominal and 0.8496 busy. The planted copy with one flipped track word failed as it must (`bad events [20480]`).

### Run F: design 1.2 with the whole-frame check

Run F was `make tests-top-full-length FULL_LENGTH_JOBS=8` in a clean clone of commit 83c4fce, on a newly installed machine (Debian 13, Yosys 0.69, Verilator 5.046, nextpnr-ecp5 0.11.1). Its testbench checks that every frame on the track lanes is whole, K27.7 to K28.5, besides the checks of run E. It took 2,038 s in all: writing the cases, the planted copy, and 1,456 s for the eight chunks, eight at a time, beside full run 13.

| Chunk | Events | Frames good / bad | Wall time, s | Result |
| ----- | ------ | ----------------- | ------------ | ------ |
| busy/00 to busy/03 | 4 × 2500 | 2504 / 0 each | 1,400 to 1,455 | pass |
| nominal/00 to nominal/03 | 4 × 2500 | 2504 / 0 each | 1,380 to 1,415 | pass |

Every frame of the 20,000 events matches the model, and every chunk passed "every frame on the track lanes is whole, K27.7 to K28.5", "no event is framed twice" and "no frame carries the late flag". The first frame starts 813.02 link cycles after its boundary, LATE_FRAMES is 0, ROAD_OVERFLOWS 23 and 9,319 and COMBINATION_OVERFLOWS 16 and 1,309, equal to the frames with the flag in the model, and the efficiency is 0.9420 nominal and 0.8496 busy. The planted copy with one flipped track word failed as it must:

```
full_length: planted fault caught: 1 checks failed, bad events [20480]
full_length: every frame of every chunk matches the model
```

## Netlist smoke test

tb/top/netlist_smoke.sh synthesizes the design as `make synth` does, with PHY_RESET_CYCLES set to 250 by `chparam` because the testbench shortens the PHY reset that way, and runs ci_short on the netlist through the RGMII pins. The cells and their models are listed in tb/top/README.rst. `make netlist-smoke` on a clone of commit d122bc1 (with the new files copied in) passed in 2,821 s. Its netlist has these cells:

```
  TRELLIS_FF         44458  Yosys common_sim.vh
  LUT4               31392  Yosys common_sim.vh
  CCU2C               4505  Yosys ccu2c_sim.vh
  TRELLIS_DPR16X4     1241  Yosys common_sim.vh
  DP16KD               140  tb/top/netlist_dp16kd.v
  MULT18X18D            80  tb/fit/MULT18X18D.v
netlist_cells: 81953 cells of 22 types, each with a model
```

All 140 DP16KD are in the 36-bit pseudo dual-port mode, 126 instantiated by the RTL and 14 mapped by Yosys. The run passed every check, with the same link clock phase, lane taps and first frame offset as the RTL run:

```
        576705676669 top_tb: first frame starts 813.02 link cycles after its boundary, LATENCY 813
top_tb: 8 frames received, 8 good, 0 bad, 4 outside the case, 12 words compared
16 passed, 0 failed
netlist_smoke: PASS, the netlist matches the model on tests/cases/ci_short (2821 s)
```

| Source | Synthesis | Verilator and C++ | ci_short | Result |
| ------ | --------- | ----------------- | -------- | ------ |
| working tree at 03:16 (02776af and uncommitted RTL) | 731 s | about 14 min, by hand | 667 s | pass |
| working tree at 04:08, planted LSB fault | 613 s | 776 s | 899 s | pass (fault without effect) |
| clone of a4c6972, planted bank fault | 679 s | 909 s | about 1,190 s | fail on event 0100, as planted |
| clone of d122bc1 (`make netlist-smoke`) | 936 s | 960 s | 925 s | pass |
| clone of e4521ce, design 1.2 (`make netlist-smoke`) | 225 s | 320 s | 377 s | pass, 19 of 19 checks |

The times are wall times on a machine that was running other jobs. The step times come from the script's progress lines, for example:

```
netlist_smoke: building the netlist testbench (936 s)
netlist_smoke: running tests/cases/ci_short (1896 s)
```

Three problems had to be solved on the way. Verilator does not build Yosys' TRELLIS_IO, because it compares T with z ("Unsupported: tristate in top-level IO: 'T'"), so a build copy of common_sim.vh leaves it out and tb/top/netlist_trellis_io.v stands in. Yosys' cells_sim.v has only an empty DP16KD, and the project's model in tb/fit covers the fit unit's use alone, so tb/top/netlist_dp16kd.v was written. With `-j 1` Verilator puts all fast-path code of the netlist in one 110 MB unit, which was still compiling at -Os after 6 minutes when it was stopped, and the script now compiles at -O0.

Synthesis alone takes over 10 minutes, more than the 4 minutes that CI can spare, so the test is `make netlist-smoke` outside CI. It cannot reuse the JSON of `make ci-synth`, because that netlist keeps the 10 ms PHY reset.

### Planted fault

`make netlist-smoke-planted` copies rtl/ and plants a fault in match_bank_init.vh, the EBR contents of the pattern bank that only synthesis reads. The first choice flipped the Gray-code LSBs of layers 0 and 1 of pattern 160, the first road of ci_short event 0100. The run passed (`netlist_planted: FAIL the planted bank fault was not caught (exit code 0)`): layer 0 has its don't-care bit set, so its LSB does not matter, and the road still fires on five layers with the same frame. The second choice flips bit 4 of the Gray codes of layers 2 and 3, so that the road no longer fires, and the model gives a different frame for it (roads 15 to 14). On a copy of rtl/ at commit a4c6972 the netlist run then fails on that frame, about 46 minutes after the start:

```
    event 256 word 0: got 01000800000e0a80, expected 01000800000f0b80
top_tb: 8 frames received, 7 good, 1 bad, 4 outside the case, 12 words compared
  FAIL every frame matches the model, CRC and slot
netlist_planted: caught, event 256 word 0: got 01000800000e0a80, expected 01000800000f0b80
```

## Not run or not checked

* Runs A and B are from clones of commits 02776af and a4c6972, and run C on d122bc1 ran 1,000 events of each mix only. Those clones had the new scripts and model files copied in, because they were not committed yet.
* Only ci_short was run on the netlist. The reset scenarios force the register bus, which the wrapper cannot pass into the netlist.
* The DP16KD model's modes other than 36-bit pseudo dual port, and its collision behaviour, were not run.
* In runs A and B the rates leave out the events whose frames differ, so their busy efficiency is that of the events that match.
* Run D ran on commit 0e4595c, not on d981479. Run E ran on design 1.2 with the testbench of 3d256b8, before the check that every frame on the track lanes is whole; run F, on 83c4fce, has that check.
