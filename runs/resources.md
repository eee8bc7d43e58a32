# Resources per unit

The figures below come from Yosys 0.69 (`synth_ecp5 -nowidelut`) on commit
239aad1 with the match unit and layer FIFO of the working tree that also gave
U12 in runs/ooc-match.md and the 200 MHz core side in runs/ooc-link.md. You
repeat them with `make match-resources`, which writes build/match-res and
runs `tb/match/unit_resources.py`.

A LUT4 equivalent counts a LUT4 as one, a CCU2C carry cell as two and a
TRELLIS_DPR16X4 as four, the way nextpnr packs them into slices. The
requirements' table gives LUTs per unit, so that is the column to compare.

## Units of the whole design

The whole design is synthesized with `-noflatten`, so every unit keeps its
own cells and no logic is shared across a unit's boundary. That costs a few
percent over the flat netlist of the full flow: each layer link is 2,240 to
2,250 LUT4 equivalents here and 2,106 when synthesized flat.

| Unit as built | LUT4 | CCU2C | LUT4 equivalent | FF | EBR | MULT18X18D | DPR16X4 |
|---|---|---|---|---|---|---|---|
| Stub link receivers (6 layers) | 10,254 | 1,284 | 13,470 | 5,886 | 6 | 0 | 162 |
| Sync link | 514 | 65 | 644 | 316 | 0 | 0 | 0 |
| Stub path | 3,412 | 686 | 5,232 | 4,203 | 20 | 0 | 112 |
| Match unit with engines | 8,382 | 36 | 11,606 | 16,539 | 48 | 0 | 788 |
| Fit unit without duplicate removal | 1,365 | 1,268 | 4,197 | 6,485 | 46 | 80 | 74 |
| Duplicate removal | 5,072 | 557 | 6,186 | 5,579 | 0 | 0 | 0 |
| Track link | 998 | 138 | 1,274 | 929 | 2 | 0 | 0 |
| Register file | 2,040 | 616 | 3,272 | 2,071 | 0 | 0 | 0 |
| Clocks, resets and top level | 37 | 9 | 55 | 128 | 0 | 0 | 0 |
| Whole design | 32,074 | 4,659 | 45,936 | 42,136 | 122 | 80 | 1,136 |

The units do not cut the design where the requirements' table does, so the
comparison below groups them.

| Requirements' rows | LUTs | EBR | Multipliers | Built | LUT4 equivalent | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| Stub link receiver and aligner (6) | 4,200 | 6 | 0 | layer links and sync link | 14,114 | 6 | 0 |
| Superstrip converter and stub store (6), road collector and combination builder | 7,100 | 16 | 0 | stub path | 5,232 | 20 | 0 |
| Hit bitmap builder and distribution, pattern match engine (16) | 27,000 | 48 | 0 | match unit | 11,606 | 48 | 0 |
| Linearized χ² fitter (4) | 8,000 | 32 | 96 | fit unit without duplicate removal | 4,197 | 46 | 80 |
| Duplicate removal and track link | 2,000 | 2 | 0 | duplicate removal and track link | 7,460 | 2 | 0 |
| Ethernet host port and flash loader | 3,000 | 6 | 0 | register file only | 3,272 | 0 | 0 |
| Spy capture and SDRAM controller | 2,500 | 12 | 0 | not built | 0 | 0 | 0 |
| Total | 53,800 | 122 | 96 | | 45,936 | 122 | 80 |

The road collector is split between the match unit (ranking and the 64 cap)
and the stub path (road FIFO and combination builder). The fit unit row holds
the four fitters, the constant RAMs and the writer to the track buffer. Three
rows are over their estimate: the link receivers by 3.4 times, the duplicate
removal and track link by 3.7 times, and the register file alone is over
the 3,000 LUTs of the host port row. The match unit is at 43% of its row.

## Where the link receivers' LUTs go

One layer link (two lanes, lane merge and layer FIFO) and the sync link were
synthesized flat. Every LUT4, CCU2C and LUT RAM is charged to the registers
its output reaches, shared equally when it reaches several, and the registers
are grouped by function from their names. The decoder's tables are charged
to the decode because synthesis moves the held symbol register behind them.

| Function (one layer, two lanes) | LUT4 equivalent | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|
| DELAYF eye search and tap control | 405 | 273 | 66 | 0 | 166 | 0 |
| Alignment monitor (error score, comma timeout) | 83 | 59 | 12 | 0 | 34 | 0 |
| Comma search and bit phase | 62 | 62 | 0 | 0 | 54 | 0 |
| Gearbox (IDDRX2F words to symbols) | 78 | 78 | 0 | 0 | 74 | 0 |
| 8b/10b decode and disparity | 241 | 241 | 0 | 0 | 48 | 0 |
| Frame CRC-16 | 52 | 48 | 2 | 0 | 32 | 0 |
| Frame parser, event checks and stub words | 472 | 404 | 34 | 0 | 246 | 0 |
| Lane PHY (DELAYF, IDDRX2F) | 0 | 0 | 0 | 0 | 8 | 0 |
| Period position counter | 24 | 14 | 5 | 0 | 27 | 0 |
| Lane queues | 102 | 10 | 10 | 18 | 20 | 0 |
| Lane merge and event close | 369 | 329 | 20 | 0 | 106 | 0 |
| Layer FIFO (link_fifo) | 98 | 60 | 19 | 0 | 148 | 1 |
| Core-side hand-over (cut word, two entries) | 97 | 45 | 8 | 9 | 23 | 0 |
| Other (outputs, unmatched registers) | 23 | 19 | 2 | 0 | 13 | 0 |
| Total | 2,106 | 1,642 | 178 | 27 | 999 | 1 |

| Function (sync link) | LUT4 equivalent | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|
| DELAYF eye search and tap control | 203 | 137 | 33 | 0 | 83 | 0 |
| Alignment monitor (error score, comma timeout) | 42 | 30 | 6 | 0 | 17 | 0 |
| Comma search and bit phase | 32 | 32 | 0 | 0 | 27 | 0 |
| Gearbox (IDDRX2F words to symbols) | 39 | 39 | 0 | 0 | 37 | 0 |
| 8b/10b decode and disparity | 120 | 120 | 0 | 0 | 24 | 0 |
| Lane PHY (DELAYF, IDDRX2F) | 0 | 0 | 0 | 0 | 4 | 0 |
| Boundary, event number and period counter | 169 | 133 | 18 | 0 | 96 | 0 |
| Error counters in Gray code | 32 | 16 | 8 | 0 | 32 | 0 |
| Command crossing | 2 | 2 | 0 | 0 | 5 | 0 |
| Total | 639 | 509 | 65 | 0 | 325 | 0 |

A lane receiver alone takes about 700 LUT4 equivalents, which is the whole
estimate for a layer, and a layer has two of them besides its merge and FIFO
(about 710). The large parts and what drives them:

* Frame parser (236 per lane). Each lane compares 16-bit event numbers with
  the period's current event and with the deadline event, assembles 24 bits of
  stub bytes into a 33-bit stub word by byte index, and checks the stub count
  and the trailer's count and CRC. Most of its flip-flops are the stub word and
  the event numbers.
* Eye search and tap control (about 200 per lane and 203 in the sync link).
  Every lane has its own 11-bit dwell timer compared with four constants,
  7-bit run and best-run start and length registers with their increments and
  compares, the centre arithmetic, the tap counter compared with the centre
  and a seven-state controller. The seven copies do the same work.
* Lane merge and event close (369 per layer). Headers and frame ends of both
  lanes are checked against the event being merged and the next one, which is
  eight 16-bit compares, and the per-parity lane flags, the 33-bit FIFO word
  select between the two lane queues and the end word, and the next-event
  adder follow.
* 8b/10b decode (120 per lane). The 5b/6b and 3b/4b tables with their code
  and disparity checks, as expected for a full decoder.
* Queues, FIFO and hand-over (about 300 per layer). The lane queues and the
  two hand-over entries are LUT RAM (27 DPR16X4, 108 LUT4 equivalents), and
  the FIFO's pointers, synchronizers and full flag take the rest.

Nothing was removed to meet the estimate, and no clear waste was found in the
merge or the FIFO. The largest saving that keeps every function would be one
eye search per layer shared by its two lanes in turn, about 200 LUT4
equivalents per layer and 1,200 in all, at the price of a longer scan when
both lanes train at once. That change is in lane_aligner.v and was not made.

## Not checked

The counts are Yosys cell counts before placement. nextpnr's TRELLIS_COMB
count of the full flow also holds route-through and constant cells, so it
differs by a few percent. The charge of a LUT to the registers it reaches is
an attribution, not a measurement: logic shared by two functions is split
equally between them. Units still being built in other trees (host port,
flash loader, spy capture) are not in these figures.

## Whole design with every unit

The same synthesis on commit 19a7735, with the one-combination-per-cycle
stub path, the pipelined duplicate removal, the host port, the flash unit and
the spy in place (`make match-resources MATCH_RES=build/res-final`, which now
also lists the arbiter, the host port, the flash unit, the spy and the clocks):

| Unit | LUT4 | CCU2C | LUT4 equivalent | FF | EBR | MULT18X18D | DPR16X4 | Requirements' row |
|---|---|---|---|---|---|---|---|---|
| Stub link receivers (6 layers) | 10,227 | 1,284 | 13,443 | 5,886 | 6 | 0 | 162 | 4,200 LUTs, 6 EBR (with the sync link) |
| Sync link | 519 | 65 | 649 | 316 | 0 | 0 | 0 |  |
| Stub path | 4,730 | 537 | 6,276 | 6,152 | 26 | 0 | 118 | 3,600 LUTs, 12 EBR, and part of 3,500 LUTs, 4 EBR |
| Match unit with engines | 8,380 | 36 | 11,604 | 16,539 | 48 | 0 | 788 | 3,000 + 24,000 LUTs, 48 EBR |
| Fit unit without duplicate removal | 1,550 | 1,305 | 4,456 | 9,240 | 46 | 80 | 74 | 8,000 LUTs, 32 EBR, 96 multipliers |
| Duplicate removal | 6,875 | 626 | 8,239 | 7,173 | 0 | 0 | 28 | 2,000 LUTs, 2 EBR (with the track link) |
| Track link | 1,002 | 138 | 1,278 | 995 | 2 | 0 | 0 |  |
| Register file | 2,044 | 637 | 3,318 | 2,071 | 0 | 0 | 0 |  |
| Bus arbiter | 69 | 0 | 69 | 131 | 0 | 0 | 0 |  |
| Ethernet host port | 2,258 | 537 | 3,344 | 1,881 | 2 | 0 | 3 | 3,000 LUTs, 6 EBR (with the flash unit) |
| Flash unit | 1,901 | 171 | 2,243 | 1,544 | 1 | 0 | 0 |  |
| Spy capture and SDRAM controller | 2,966 | 428 | 3,838 | 3,115 | 8 | 0 | 4 | 2,500 LUTs, 12 EBR |
| Clocks and resets | 96 | 43 | 182 | 123 | 0 | 0 | 0 |  |
| Clocks, resets and top level | 4 | 0 | 4 | 71 | 0 | 0 | 0 |  |
| Whole design | 42,621 | 5,807 | 58,943 | 55,237 | 139 | 80 | 1,177 | 53,800 LUTs, 122 EBR, 96 multipliers |

The design is 58,943 LUT4 equivalents against the requirements' 53,800, with
139 EBR of 208 and 80 multipliers. The flat netlist of the full flow had
41,821 LUT4, 5,478 CCU2C, 1,177 DPR16X4, 54,559 flip-flops and 139 EBR at
commit af3f897 (full run 5). Against the estimates, the link receivers with the sync
link are 3.4 times theirs, the duplicate removal 4.1 times, the host port and flash unit
together 1.9 times and the spy 1.5 times, while the match unit is at 43% of
its 27,000. The link's LUTs go as the table of one layer above shows: the
frame parser, the per-lane eye search and the lane merge are each near 400
LUT4 equivalents per layer, the 8b/10b decode 241.

## Host side after the removals

The synthesis of `make match-resources` was repeated on the working tree on
top of commit 703a3a4 with the shared CRC-32 and the new register file, and
`tb/match/unit_resources.py --design` read the netlist. Other units changed in
that tree at the same time, so only the host-side rows are compared. "Before"
is the table above, which the same synthesis reproduces exactly on the tree
without these changes.

| Unit | LUT4 eq. before | FF before | EBR before | LUT4 eq. after | FF after | EBR after |
|---|---|---|---|---|---|---|
| Register file | 3,318 | 2,071 | 0 | 1,831 | 1,304 | 1 |
| Ethernet host port | 3,344 | 1,881 | 2 | 3,340 | 1,881 | 2 |
| Flash unit | 2,243 | 1,544 | 1 | 2,285 | 1,563 | 1 |
| Spy capture and SDRAM controller | 3,838 | 3,115 | 8 | 3,820 | 3,115 | 8 |
| Host side | 12,743 | 8,611 | 11 | 11,276 | 7,863 | 12 |

The flash unit grew from edits to its own RTL made in the same tree, not from
the CRC, and the spy's RTL is unchanged, so its 18 LUT4 are a difference in
mapping. The host port and flash unit together are 5,625 LUT4 equivalents
against the 3,000 of their row, and the spy 3,820 against 2,500. Both rows are
still over.

### Register file

The register file was also synthesized flat and alone (`synth_ecp5 -nowidelut
-top register_file` after `chparam -set OPERATIONAL 1`). Each cell was charged
with the `charge` function of `tb/match/unit_resources.py`, and the registers
were grouped by name.

| Function | LUT4 eq. before | LUT4 | CCU2C | FF | LUT4 eq. after | LUT4 | CCU2C | FF | EBR after |
|---|---|---|---|---|---|---|---|---|---|
| Event counters (33 adders before, pending counts after) | 1,453 | 397 | 528 | 1,056 | 285 | 87 | 99 | 165 | 0 |
| Counter RAM, sweep, shared adder, cleared flags | 2 | 2 | 0 | 1 | 410 | 350 | 30 | 109 | 1 |
| Pending count added to a host read | | | | | 181 | 175 | 3 | 16 | 0 |
| Read multiplexer | 1,400 | 1,339 | 30 | 32 | 407 | 354 | 27 | 32 | 0 |
| Bus control, forwarding, reset requests | 281 | 116 | 83 | 89 | 231 | 116 | 57 | 89 | 0 |
| Memory write crossing | 99 | 89 | 5 | 342 | 118 | 94 | 12 | 342 | 0 |
| Pulse, status and tap synchronizers | 66 | 66 | 0 | 375 | 66 | 66 | 0 | 375 | 0 |
| Configuration registers and their crossings | 26 | 26 | 0 | 176 | 107 | 42 | 33 | 176 | 0 |
| Total | 3,326 | 2,034 | 646 | 2,071 | 1,806 | 1,284 | 261 | 1,304 | 1 |

The 33 event counters were the repeated work. Each was a 32-bit register with
its own saturating adder, and the read multiplexer had to reach every one of
them. The counters are now words of one EBR. A pulse adds one to the counter's
5-bit pending count, and a sweep visits one counter per host cycle, adds its
pending count with the one shared saturating adder and writes it back two
cycles after the read. A host read is looked up a cycle after its take, while
the sweep waits, and adds the counter's pending count and any sum still in
flight, so it counts every pulse that arrived before it, as the plain counters
did. One flag per counter marks it cleared, so CLEAR_COUNTERS and a
host-domain reset still act in one cycle, and a clear still wins over a pulse
and over a sum in flight. The register map and its rules are unchanged, but a
counter read now answers three host cycles later than before, because every
select on its path comes from a register and the EBR output is registered.

The register file testbench keeps its original checks and has one new one,
which sends a pulse every fourth cycle while it reads the same counter back to
back and allows a read to miss only the two pulses still in the crossing. All
109 checks pass. Without the pending count in the read, the new check and the
EVENTS check fail, and with the pending count cut to two bits 10 checks fail.

The memory write crossing holds each bank or constant word three times
(`crossing_data`, `data_held` in `write_crossing`, `data_core`) and copies it
once more into `bank_data`. That is about 140 flip-flops but no LUTs, and
`data_held` is what keeps a timed-out word stable until the core half is
flushed, so it was kept.

Alone and out of context at a 167 MHz target (`nextpnr-ecp5 --out-of-context`,
seeds 1 and 2), the register file reached 159.74 and 153.21 MHz on clk_host
before and 146.84 and 152.00 MHz after. The host clock runs at 125 MHz. The
worst paths after the change run from the sweep index or the looked-up index
through a 33-way pending-count multiplexer, 6.8 ns of which 5.2 ns is routing.
A first version that read the EBR output straight into the adder reached only
109.79 MHz (the EBR's 4.10 ns clock-to-output), and one that shared the
pending-count multiplexer between the sweep and the host read 93.43 MHz.

The top-level testbench on ci_short (`make tests-top`) fails one check with the
new register file, `frame counters agree with the frames received`. The
counters read the same values as with the old register file (EVENTS 9,
LANE_ERRORS 5 and 6). After a frame the testbench reads the 19 frame counters
in two block reads and then compares them with the frames it has seen by then.
With the old register file the second read ended at 616.51 µs with 9 frames
received, with the new one at 616.98 µs, after the next frame had arrived, so
the comparison counted a frame whose header was taken after the counters were
read:

```
611706500400 DIAG before reads: frames 9 lane0 seen 5
616978847400 DIAG after LANE_ERRORS: frames 10 lane0 seen 6
top_tb: counter mismatch, LANE_ERRORS at 000080 is 5, frames seen 6
```

(The DIAG lines come from a copy of the testbench with two added displays.)
The testbench's margin was under 0.5 µs of the 5 µs period before the change.
The check needs the frames seen before and after the reads as its bounds, in
`tb/top/top_tb.v`, which was not changed here, so `make tests-top` fails until
then.

### CRC-32 and spy

The two byte-wise CRC-32 modules are now one, `rtl/top/crc32_byte.v`. Its three
users (the receiver on the PHY's clock, the transmitter and the flash unit on
the host clock) run at the same time, so they remain three circuits, and the
change saves code, not LUTs.

Where the spy's LUT4 equivalents go, from a flat synthesis of `spy_unit`
charged the same way (before any change):

| Function | LUT4 equivalent | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|
| Core: staged tap, compares with the selected event, selection | 429 | 289 | 70 | 0 | 523 | 0 |
| Core: layer buffer pointers, room check, Gray pointers | 1,024 | 676 | 174 | 0 | 408 | 0 |
| Core: buffer write address and data | 230 | 230 | 0 | 0 | 252 | 0 |
| Record: read pointers, Gray pointers, fill flags | 393 | 332 | 31 | 0 | 306 | 0 |
| Record: frame slot table and search | 345 | 329 | 4 | 2 | 181 | 0 |
| Record: writer state, header and data multiplexer | 672 | 565 | 49 | 2 | 285 | 0 |
| Record: ring, SPY_SKIPPED and host requests | 222 | 142 | 40 | 0 | 165 | 0 |
| Host side registers and crossing | 210 | 178 | 16 | 0 | 120 | 0 |
| SDRAM controller | 254 | 180 | 37 | 0 | 197 | 0 |
| Frame store writer | 59 | 45 | 7 | 0 | 272 | 0 |
| Pin flops, buffers, other | 17 | 17 | 0 | 0 | 388 | 8 |
| Total | 3,855 | 2,983 | 428 | 4 | 3,097 | 8 |

Most of it is the six layer paths, which run in parallel because the six
layers' words arrive in the same cycle. The duplicated adders that remain (one
read-pointer adder per layer in the record writer, separate `committed + 1`
and `committed + 2` in the core) were put in for timing, as runs/ooc-spy.md
and the comments in the RTL record.

The request and acknowledge crossing of `spy_host` repeats the logic of
`write_crossing`, about 50 LUT4 equivalents of state, timer and flush count.
The two cross to different clocks (sdram and core) and are busy at the same
time, so one shared module would still be two instances. `write_crossing`
would also have to carry the 34-bit answer that `spy_record` already holds.
Sharing the module saves no LUTs, so it was not done. A shorter room check in
the core saved 114 LUT4 but gave a slower core-side placement on three of four
seeds and was taken out (runs/ooc-spy.md, "Trial of a shorter room check").

### Not checked

The sweep's write and a host read never meet on one EBR address, which the
`counter_clash` hold ensures. RTL simulation cannot show a meeting, because the
model returns the old word either way, so that hold is covered by reading the
RTL only. The pending-count bound rests on `pulse_sync` passing at most one
pulse in three cycles, and the testbench checks it at one pulse in four. The
whole design was synthesized but not placed or routed after these changes, so
the register file's timing is known out of context only. In the fallback image
(OPERATIONAL 0) the counters are removed by synthesis as before, and the
register file alone takes 289 LUT4 and 338 flip-flops against 270 and 335.

## Match unit flip-flops

The match unit was the one unit with far more flip-flops than LUTs, 16,539
against 11,604 LUT4 equivalents in the table above. `make match-flops`
synthesizes the unit alone and groups its flip-flops by register name, and
runs/ooc-match.md ("Flip-flops of the unit") gives the groups, the changes and
the timing. The hit bitmap and its snapshot moved from 3,072 flip-flops
into 48 TRELLIS_DPR16X4 with 32 row flags per layer, and the engines no
longer register the load word, the bank write or the road word again behind
their group's registers. The engines' word pipeline, lookup stages and
readout latches (7,312 flip-flops) stay.

| Match unit | LUT4 | CCU2C | DPR16X4 | LUT4 equivalent | FF | EBR |
|---|---|---|---|---|---|---|
| Alone, before (U12) | 8,432 | 36 | 788 | 11,656 | 16,491 | 48 |
| Alone, after (U18) | 5,461 | 36 | 836 | 8,877 | 10,233 | 48 |
| In the whole design, before (19a7735) | 8,380 | 36 | 788 | 11,604 | 16,539 | 48 |
| In the whole design, after | 5,480 | 36 | 836 | 8,896 | 10,281 | 48 |

"Alone" is `make match-synth` and "in the whole design" is `make
match-resources MATCH_RES=build/match-trim/res`, both on the working tree
over 703a3a4 with the U18 unit. Other units changed in that tree at the same
time, so only the match unit's row is compared here. The unit still has
1,385 more flip-flops than LUT4 equivalents, against 4,935 before. The whole
design was not placed or routed with it.

## Whole design after the removals

The synthesis of `make match-resources MATCH_RES=build/res-final` on commit
4dd44d1 (the shared eye scan, the register-file counters in block RAM, the
rebuilt duplicate removal and the trimmed match unit all in place) gives:

| Unit | LUT4 | CCU2C | LUT4 equivalent | FF | EBR | MULT18X18D | DPR16X4 | Before (19a7735) |
|---|---|---|---|---|---|---|---|---|
| Stub link receivers (6 layers) | 6,540 | 504 | 8,196 | 4,290 | 6 | 0 | 162 | 13,443 |
| Sync link | 381 | 26 | 433 | 241 | 0 | 0 | 0 | 649 |
| Stub path | 4,730 | 537 | 6,276 | 6,152 | 26 | 0 | 118 | 6,276 |
| Match unit with engines | 5,480 | 36 | 8,896 | 10,281 | 48 | 0 | 836 | 11,604 |
| Fit unit without duplicate removal | 1,568 | 1,305 | 4,474 | 9,240 | 46 | 80 | 74 | 4,456 |
| Duplicate removal | 3,159 | 556 | 4,383 | 5,359 | 0 | 0 | 28 | 8,239 |
| Track link | 1,007 | 138 | 1,283 | 995 | 2 | 0 | 0 | 1,278 |
| Register file | 1,309 | 261 | 1,831 | 1,304 | 1 | 0 | 0 | 3,318 |
| Bus arbiter | 69 | 0 | 69 | 131 | 0 | 0 | 0 | 69 |
| Ethernet host port | 2,254 | 537 | 3,340 | 1,881 | 2 | 0 | 3 | 3,344 |
| Flash unit | 1,943 | 171 | 2,285 | 1,563 | 1 | 0 | 0 | 2,243 |
| Spy capture and SDRAM controller | 2,891 | 428 | 3,763 | 3,115 | 8 | 0 | 4 | 3,838 |
| Clocks and resets | 96 | 43 | 182 | 123 | 0 | 0 | 0 | 182 |
| Eye scan units and top level | 810 | 68 | 1,010 | 320 | 0 | 0 | 16 | 4 |
| Whole design | 32,237 | 4,610 | 46,421 | 44,995 | 140 | 80 | 1,241 | 58,943 |

The eye scan units (`left_scan`, `right_scan`, about 790 LUT4 equivalents
together) sit at the top level and have no row of their own in
`tb/match/unit_resources.py`, so they are counted with it.

| Requirements' row | LUTs | Built | LUT4 equivalent | Ratio |
|---|---|---|---|---|
| Stub link receiver and aligner (6) | 4,200 | layer links, sync link, eye scan units | 9,418 | 2.2 |
| Superstrip converter and stub store, road collector and combination builder | 7,100 | stub path | 6,276 | 0.88 |
| Hit bitmap builder, pattern match engines | 27,000 | match unit | 8,896 | 0.33 |
| Linearized χ² fitter (4) | 8,000 | fit unit without duplicate removal | 4,474 | 0.56 |
| Duplicate removal and track link | 2,000 | duplicate removal, track link | 5,666 | 2.8 |
| Ethernet host port and flash loader | 3,000 | host port, flash unit, register file, arbiter | 7,525 | 2.5 |
| Spy capture and SDRAM controller | 2,500 | spy | 3,763 | 1.5 |
| Total | 53,800 | | 46,421 | 0.86 |

The whole design is now 86 % of the requirements' total. Four rows stay above
their estimates: the link receivers, the duplicate removal with the track
link, the host side with the register file (which no row names) and the spy.
The duplicate removal's compare of one candidate with 48 slots at one
candidate per cycle needs about 2,700 LUT4 equivalents on its own
(runs/ooc-fit.md), and the link's 8b/10b decoders and FIFOs about 540 per
layer, so those two rows cannot reach their estimates without cutting function.
The spy fixes of commit a47eef5 came after this synthesis.
