# Out-of-context timing of the link unit

The fabric parts of the link unit are timed alone at 167 MHz, a third over
the 125 MHz link clocks. The lane PHY (DELAYF, IDDRX2F), the output
serializers (ODDRX2F) and the side clocking are left out because they need
I/O sites. Each FIFO keeps its two clocks apart, so the core side of the
layer FIFO and of the track buffer is reported as its own clock.

| Part | Top | Files |
|---|---|---|
| Lane receiver (aligner, decoder, frame checks) | `lane_receiver` | lane_receiver.v, lane_aligner.v, decode_8b10b.v |
| Eye scan of one side, seven lanes | `lane_scan` | lane_scan.v |
| Lane merge and layer FIFO | `layer_merge` | layer_merge.v, link_fifo.v |
| Track buffer and framer | `track_framer` | track_framer.v, encode_prepare.v, encode_finish.v |

You repeat the receiver and scan runs with `make -j4 link-ooc-lanes`, which
places both parts on seeds 1 to 4 at 167 MHz in build/link-ooc, and the
framer with `make link-ooc LINK_SEED=1`, which calls `flow/ooc.sh`. The
merge runs are in the section on the core side below.

## Result

The merge was run at commit 7e5c550, the framer at e493ea5 (frame counters,
registered word kind) and the receiver at f351e16 (frame-done event fix,
comma taken from the symbol); seeds 1 and 2. The merge
and the framer did not change after their runs. Every clock meets 167 MHz on
both seeds.

| Part | LUT4 (TRELLIS_COMB) | FF | LUT RAM | EBR | Clock | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| lane_receiver | 782 | 327 | 0 | 0 | link | 184.20 MHz | 178.83 MHz |
| layer_merge | 822 | 311 | 18 | 1 | link | 189.21 MHz | 186.50 MHz |
| | | | | | core | 189.04 MHz | 196.81 MHz |
| track_framer | 1326 | 909 | 0 | 2 | link | 177.02 MHz | 179.95 MHz |
| | | | | | core | 287.44 MHz | 285.88 MHz |

The worst path left in the receiver (seed 1, 5.43 ns) runs from the dwell
timer through the end-of-range test to the clock enable of the best-run
register. In the
framer it was the lane byte counter into the lane shift register (5.77 ns)
before the frame counters were added.
The core side of the layer FIFO is limited by the block RAM's own output,
4.26 ns clock-to-output into the fabric output register:

```
Info:   clk-to-q  4.26  4.26 Source fifo.memory.0.0.DOB14
Info:   setup     0.00  5.20 Source fifo.read_data
```

## Against the specification's estimate

The specification budgets the stub link receiver and aligner at 6 × 700 LUTs
and 6 EBR. One layer as built is two lane receivers and one merge, about
2 × 782 + 822 = 2,386 LUT4, so six layers come to about 14,300 LUT4, plus
about 780 for the sync lane's receiver and period counter. That is 3.4 times
the estimate. The EBR count matches: one per layer. The track link is part
of the specification's duplicate removal and track link (2,000 LUTs, 2 EBR);
its framer and buffer alone take 1,326 LUT4 and the 2 EBR.

Most of a lane receiver is the frame parser (about 260 LUT4 with its CRC-16
and event-number compares), the eye scan and tracking state machine, the
8b/10b decoder (about 120 cells) and the gearbox. The excess is listed as a
known issue; nothing was cut to meet the estimate.

## What failed and what was changed

The first runs missed the target. Each fix removed the cause named in the
critical path rather than changing settings.

| Part | Cause in the critical path | Fix | Before | After |
|---|---|---|---|---|
| lane_receiver | comma search, symbol select and 6b table in one cycle | comma search registered with its bits | 113.80 | 147.89 |
| lane_receiver | two symbol selects, one per alignment case | one select index, then one 4:1 select | 147.89 | 154.97 |
| lane_receiver | comma phase as an adder after the search | phase worked out per window from the bit counter, then selected | 154.97 | 153.78 |
| lane_receiver | run length compare in the eye scan | compare registered, lengths change once per dwell | 153.78 | 162.58 |
| lane_receiver | eye centre arithmetic into the tap compare | centre registered | 159.52 | 155.74 |
| lane_receiver | deadline compare of 16-bit event numbers in the frame abort | compare registered, the deadline holds for most of a period | 155.74 | 163.32 |
| lane_receiver | symbol register moved behind the decoder's 6b ROM by synthesis | a second symbol register ahead of the decoder; symbols are two cycles apart, so the disparity loop still closes | 163.32 | 174.19 |
| lane_receiver | comma flag through the decoder's disparity logic (seed 1, after the frame-done fix) | comma taken from the two K28.5 codes of the held symbol | 167.28 | 184.20 |
| layer_merge | 16-bit subtract to find the open events | equality with the merged event and the next one, kept in registers | 165.76 | 182.72 |
| layer_merge (core) | block RAM output straight to the reader | fabric output register behind the RAM register | 156.01 | 192.42 |
| layer_merge | full flag from a Gray compare into the write enable | registered full, two words early | 167.59 | 189.21 |
| track_framer | 64-bit CRC-32 in one cycle, and a multiplier for the lead modulo | CRC input registered, modulo by constants | 62.27 | 83.09 |
| track_framer | 64-bit CRC-32 step | CRC 16 bits a cycle over four cycles, the fetch waits for it | 83.09 | 114.47 |
| track_framer | frame event arithmetic into the slot search | period position taken from the period counter, event registered | 114.47 | 121.43 |
| track_framer | trailer index adder in the word select | trailer index registered | 121.43 | 143.00 |
| track_framer | period position compare into the fetch start | prepare registered one cycle ahead | 143.00 | 144.09 |
| track_framer | 8b/10b encoder after the character select | encoder split into a table part and a disparity part, one cycle apart | 144.09 | 155.21 |
| track_framer | block RAM output into the word select | second register behind the RAM, fetch takes three cycles | 155.21 | 161.11 |
| track_framer | found flags compared in the prepare cycle | found flags registered from the event two cycles ahead | 161.11 | 173.25 |
| track_framer | trailer index compare into the 64-bit word select (seed 2, after the frame counters) | header and trailer flags registered, the index settles two cycles early | 162.10 | 179.95 |

Figures are seed 1, in MHz. Between the scan compare and the centre fix the
receiver read 159.52 MHz after a change that had no effect on the path (a
keep attribute on the decoder input), which shows the placement spread of
about 5 %.

One attempt made things worse and was reverted: giving the 6b decode table a
non-constant default, so that synthesis kept it as logic instead of a ROM,
brought the receiver down to 121.12 MHz.

## Core side of the layer FIFO at 200 MHz

The core side of the layer FIFO is a core unit, so it must reach 200 MHz
like the others while the link side keeps its 167 MHz. `make -j4
link-ooc-core` runs the merge and the FIFO (`layer_merge`, `link_fifo`) on
seeds 1 to 4 with `clk_core` at 200 MHz and `clk_link` at 167 MHz, given to
nextpnr by a pre-pack script, and writes into build/link-ooc. The runs below
take layer_merge.v as committed in 239aad1 and link_fifo.v from the working
tree.

Before the change the core clock missed on every seed. Seeds 2, 3 and 4 failed
on the read port of the block RAM, which Yosys infers without its output
register, and seed 1 on the empty test in front of the RAM read enable:

```
seed 4:  clk-to-q  4.26  4.26 Source fifo.memory.0.0.DOB10
         setup     0.00  5.24 Source fifo.read_data_TRELLIS_FF_Q_28.M
seed 1:  clk-to-q  0.40  0.40 Source fifo.read_gray_TRELLIS_FF_Q.Q
         (Gray pointer compare, 4 LUTs, fetch, CEB)
         setup     0.26  5.44 Source fifo.memory.0.0.CEB
```

The FIFO now instantiates the DP16KD in its 36-bit mode with the output
register, as the match unit's pattern RAM does, and keeps the fabric register
behind it, so the crossing rule on `fifo.read_data` in
constraints/crossings.txt still names the first core-side flip-flop after the
RAM. In this mode every read pin, both output halves included, is clocked by
CLKB, which is how nextpnr times it. The read side is a three-stage pipeline
(RAM array, RAM output register, fabric register), each stage with its own
valid flag, so a stalled reader never loses a word. The not-empty test is a
register. Both outcomes of the pointer compare are formed a cycle ahead from
the synchronized write pointer (`write_gray_sync1`), and the fetch only picks
one. The synchronizers and the Gray pointers are unchanged.

| Seed | clk_core before | clk_core after | clk_link after |
|---|---|---|---|
| 1 | 183.92 | 254.32 | 182.55 |
| 2 | 197.24 | 238.44 | 188.08 |
| 3 | 197.01 | 234.25 | 187.16 |
| 4 | 190.77 | 255.62 | 180.31 |

Figures are in MHz. The "before" runs constrained both clocks at 200 MHz.
The part uses 897 TRELLIS_COMB, 337 FF, 27 LUT RAM and one EBR, against 881,
316, 27 and 1 before. The worst core path left is the registered compare
itself (seed 2, 4.19 ns):

```
clk-to-q  0.40  0.40 Source fifo.write_gray_sync1_TRELLIS_FF_Q_1.Q
logic     0.18  3.24 Source fifo.stored_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1.F
setup     0.00  4.19 Source fifo.stored_TRELLIS_FF_Q.DI
1.29 ns logic, 2.90 ns routing
```

A word now reaches the FIFO output two core cycles later than before, one for
the registered compare and one for the RAM output register. In simulation a
single word written into an empty FIFO leaves it 7 core cycles after the
write, against 5 before. The specification
budgets the FIFO crossing at about 4 core cycles, so it now takes about 6
(13 ns more at 150 MHz).

`make link-fifo` (part of `make link-test`) runs 20,000 words from a 125 MHz
writer to a 152.6 MHz reader through a slow reader, a reader on every cycle
and random rates on both sides, once with the behavioural RAM and once with
the DP16KD instance and a model of the 36-bit mode in the testbench. Both
pass all 5 checks, including that a reader on every core cycle keeps a writer
on every link cycle from filling the FIFO. With OCEB tied high in a copy of
the FIFO the word check fails, as it must. On 239aad1 with the new FIFO,
`make link-test` passes (lint 5, primitives 13, code table 3, link testbench
18, FIFO 5 and 5 checks), and the top-level testbench on ci_short passes its
13 checks, every frame starting LATENCY link cycles after its boundary.
`make link-ooc-core` was seen to fail, with exit status 2, on the results of
the FIFO before the change.

## Shared eye scan and two-bit event tags

The whole design did not route at 71 % of the LUTs, and the stub link
receivers with the sync link were 14,092 LUT4 equivalents against 4,200
(runs/resources.md). Two causes were repeated work. Every lane had its own
eye search (dwell timer, run and best-run registers, centre arithmetic, about
200 LUT4 equivalents each, thirteen copies), and every lane and the merge
compared 16-bit event numbers for each header and frame end (eight compares
in the merge, two per lane).

The search is now one `lane_scan` per side. It steps the DELAYF of every
lane that asks for a pass together, keeps the run records of its lanes in a
16 × 32 LUT RAM with one update datapath, and sets the lanes one after
another, the sync lane first. Each lane keeps its DELAYF, its tap, its dwell
counts and a three-state hunt and track controller. The comma timeout uses
an interval pulse of the scan unit instead of a 12-bit timer per lane. The
event of a lane frame is now a two-bit tag, because the skew window leaves
at most three events in flight. The merge forms the header window and the
expected event number once per layer, and the lanes check the number bytes
against it. The stub word is the byte shift register itself, since only bit
32 of an end marker is read. The start-up and retrain bounds are derived in
the specification (Start-up and retrain times).

Cell counts are Yosys 0.69 `synth_ecp5 -nowidelut` on flat netlists of
`layer_link`, `sync_link` and `lane_scan`, charged by
`tb/match/unit_resources.py --link`. "Before" is commit 703a3a4, "after" the
working tree on top of it.

| Part | LUT4 eq. before | LUT4 eq. after | FF before | FF after |
|---|---|---|---|---|
| One layer (two lanes, merge, FIFO) | 2,106 | 1,320 | 999 | 733 |
| Sync link | 639 | 445 | 325 | 250 |
| Eye scan, left (six lanes) | | 374 | | 118 |
| Eye scan, right (seven lanes) | | 400 | | 123 |
| Six layers, sync link and scans | 13,275 | 9,139 | 6,319 | 4,889 |

Per layer, the eye search and tap control fell from 405 to 36, the alignment
monitor from 83 to 30, the frame parser from 472 to 222 and the lane merge
from 369 to 187. The scan unit's run records take 108 of its LUT4
equivalents, its sequencer and timer about 110. The link is still 2.2 times
the requirements' 4,200 LUTs: the decoder (239 per layer), the queues, FIFO
and hand-over (299 per layer) and the comma search and gearbox (130 per
layer) were not changed.

Out of context, `make -j4 link-ooc-lanes` and `make -j4 link-ooc-core`, with
LINK_OOC set to a private folder, on the same working tree:

| Part | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|---|
| lane_receiver before | link | 184.20 | 178.83 | 194.51 | 189.29 | 782 | 327 |
| lane_receiver after | link | 177.21 | 192.57 | 182.95 | 195.81 | 373 | 201 |
| lane_scan, seven lanes | link | 192.68 | 203.46 | 196.43 | 197.94 | 450 | 123 |
| layer_merge before | core | 254.32 | 238.44 | 234.25 | 255.62 | 897 | 337 |
| | link | 182.55 | 188.08 | 187.16 | 180.31 | | |
| layer_merge after | core | 263.44 | 259.47 | 256.48 | 259.13 | 736 | 323 |
| | link | 182.82 | 176.40 | 186.67 | 198.10 | | |

Figures are in MHz against 167 (link) and 200 (core). Every clock meets its
target on every seed. The worst receiver path is now the decoded character
into the CRC enable, and the scan unit's is its dwell timer into the LOADN
register (seed 1):

```
lane_receiver  clk-to-q 0.40  Source aligner.char_data_TRELLIS_FF_Q_2.Q
               setup    0.00  5.64 Source crc_TRELLIS_FF_Q_9.CE
               1.48 ns logic, 4.17 ns routing
lane_scan      clk-to-q 0.40  Source timer_TRELLIS_FF_Q_1.Q
               setup    0.00  5.19 Source load_n_TRELLIS_FF_Q_1.DI
               1.97 ns logic, 3.22 ns routing
```

`make link-test` passes with the scan units in place (lint 6, primitives,
code table 3, link testbench 21, FIFO 5 and 5). The link testbench adds three
cases: lane 5 never finds an eye while every other lane is aligned within one
pass and a hunt of the link reset, lanes 2 and 9 (two layers, both sides) are
lost at once, and every live lane of the left side is lost at once, each for
two periods of random bits. Each lost lane must be aligned again within two
passes and a hunt after its signal returns. With the testbench's short scan
(dwell 128, step 8) the bounds are 41.0 µs for start-up and 72.3 µs (left) or
77.0 µs (right) for a retrain. The last live lane was aligned 28.3 µs after
the link reset, and the lost lanes 12.9 to 30.0 µs after their signal
returned. With the scan unit changed to take only the lowest asking lane into
a pass, the start-up check and the two-lane check fail and the left lanes come
back 93 to 116 µs after their signal (that run was stopped before its last
verdict). `make link-full-scan` (dwell 1,024, step 2) passes its 6 checks,
with the last live lane aligned 545.1 µs after the link reset against the
specification's 558.2 µs.

On the top level, in a copy of the working tree with Verilator, the
testbench on ci_short passes its 16 checks with the lanes aligned 547 µs
after the link domains leave reset, and the four-state run passes. The three
scenarios of `tb/top/long.sh` with lane 7 dead from power-up pass 17 checks
each: dead_lane (every live lane aligned 547 µs after the link reset, bound
565 µs), two_lanes (lanes 6 and 9 aligned again 1,041 µs after the loss) and
side_right (lanes 6 and 8 to 11 and the sync lane aligned again 1,041 µs after
the loss), against 1,120 µs. The rest of `make tests-top-long` was not run.

In the whole design synthesized with `-noflatten` (`make match-resources`
on a copy of the working tree, which also held other units' changes in
progress), the six layer links are 8,196 LUT4 equivalents and 4,290 FF, the
sync link 433 and 241, and the two scan units 380 and 409 with 118 and 123
FF. The link is 9,418 LUT4 equivalents and 4,772 FF there, against 14,092
and 6,202 in runs/resources.md. `unit_resources.py` does not list the scan
units yet, so it counts them with the top level. The full design was not
placed or routed with this change.

## After the link fault mends

The lane receiver (one end marker per header, a code error ending the stubs),
the sync link (boundary counted once its number has arrived), the layer merge
(once-per-event lane check, close held to mid-period, tick and phase through a
register) and the framer (record of the last framed event, lane start decoded
a cycle ahead) were placed alone again, each at its third-over target, with
`make link-ooc-core link-ooc-lanes` on the tree of commit d981479 and
`flow/ooc.sh` for the framer on the tree of commit 0e4595c.

| Part, clock | Target | Before, MHz | After, MHz |
|---|---|---|---|
| layer link core side, clk_link | 167 | 161.16 to 166.50 | 167.64, 173.16, 171.17, 168.86 |
| layer link core side, clk_core | 200 | 256.48 to 263.44 | 235.18 to 249.07 |
| lane receiver with aligner | 167 | 177.2, 192.6, 183.0, 195.8 | 176.24, 196.62, 185.36, 184.23 |
| eye scan | 167 | 192.68 to 203.46 | 192.68, 203.46, 196.43, 197.94 |
| framer, clk_link | 167 | 179.4, 183.0, 178.5, 164.6 | 177.87, 170.65, 187.23, 169.61 |

The framer's first version of the mend reached only 149.8 to 168.5 MHz, on the
lanes' start and byte-count decode into the shift register's reset. Decoding
the start a cycle ahead and keeping a flag for bytes left brought it above
the target on every seed. The layer link's clk_link figures before the mend
are of the same flow on commit 5fad03c; it now clears the target on all four
seeds by 0.6 to 6.2 MHz. The sync link was placed only with a stand-in for its
pad, at 177.8 to 187.9 MHz against 173.2 to 189.8 before.

## After the frame and first-event mends

The framer now holds back a prepare point that falls inside a frame still
being prepared, fetched or sent, through one registered busy flag. It was
placed alone again with `flow/ooc.sh link_framer track_framer 167 SEED` on
the tree of commit 889a3ed, seeds 1 to 4 side by side.

| Part, clock | Target | Before (0e4595c), MHz | After (889a3ed), MHz |
|---|---|---|---|
| framer, clk_link | 167 | 177.87, 170.65, 187.23, 169.61 | 179.95, 171.88, 180.80, 174.92 |
| framer, clk_core | 167 | | 270.49, 283.61, 269.32, 283.37 |

The unit takes 1,478 LUT4 and 1,027 flip-flops. The sync link's second tick,
sent four cycles before each boundary, is one compare and a 16-bit increment
in clk_link_right and was not placed alone.

## Not covered

The sync lane's period counter and the period crossing were not timed alone;
they sit with the PHY primitives in `sync_link` and are small. Hold, the
I/O paths into IDDRX2F and out of ODDRX2F, and the crossing delays between
link_left and link_right are not analysed out of context. The DP16KD
mapping of the layer FIFO is checked in simulation against the testbench's
own model of the 36-bit mode, not against a gate-level netlist, and the model
in tb/stub clocks the lower output half by CLKA, so it cannot stand in for
it. One full-size run of seed 1 on 239aad1 with the new FIFO passed its 470
crossing checks, 174 of them on `fifo.read_data` (2.1 ns against 13.3 ns),
and its hold check. Its clk_core reached 146.37 MHz on a stub path, and the
link clocks 141.60 and 144.99 MHz.

The six-lane scan unit of the left side was not placed alone; it differs
from the seven-lane one only in the width of its lane vectors. The paths
between the scan unit and the lanes (tap bus, LOADN and MOVE, status) are
inside one link clock and were timed only as the ports of each part. The
layer FIFO's crossings are unchanged, and no full-size run was made with the
shared scan. A pass that starts while a lane's signal is still disturbed can
set that lane near the edge of its eye, because the taps scanned during the
disturbance read bad. The lane may then lose alignment again and take
another 2P + H. The per-lane search of 703a3a4 behaved the same.
