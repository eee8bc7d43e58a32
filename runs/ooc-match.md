# Out-of-context timing of the match unit

The match unit must reach 200 MHz alone, a third over the 150 MHz core clock.
Every run below is `flow/ooc.sh` (synth_ecp5 -nowidelut, nextpnr-ecp5
--out-of-context --placer static, seed 1 unless the table names another) on the
LFE5U-85F-8BG381. One engine
is timed as `make match-ooc-engine`. The whole unit was timed as
`make match-ooc MATCH_SEED=N` up to U9. From U10 on, `make -j4 match-ooc`
synthesizes once and places seeds 1 to 4 side by side in build/match/ooc.
Both time `tb/match/match_unit_ooc.v`, a top around the unit. Up to U6 that top read a random bank written by
`tb/match/match_cases.py`. The EBR contents do not change the timing, and from
459ba07 on synthesis takes them from the model's bank.

## Figures

| Run | Commit | Top | Fmax (MHz) | LUT4 | FF | RAMW | EBR | Result |
|---|---|---|---|---|---|---|---|---|
| E1 | f0910d8 | match_engine | 195.05 | 516 | 597 | 48 | 3 | fail |
| E2 | 459ba07 | match_engine | 222.07 | 518 | 489 | 48 | 3 | pass |
| E3 | 7638bd1 | match_engine | 208.86 | 514 | 498 | 48 | 3 | pass |
| E4 | ecc8e43 | match_engine | 290.78 | 538 | 693 | 48 | 3 | pass |
| U1 | f0910d8 (wrapper from 1bc1df9) | match_unit_ooc | 123.69 | 14,885 | 11,559 | 788 | 48 | fail |
| U2 | 6e744ea | match_unit_ooc | 128.22 | 12,650 | 11,560 | 788 | 48 | fail |
| U3 | e88b879 | match_unit_ooc | 150.72 | 12,905 | 13,328 | 788 | 48 | fail |
| U4 | a98bcd5 | match_unit_ooc | 166.67 | 12,884 | 13,399 | 788 | 48 | fail |
| U5 | 7638bd1 | match_unit_ooc | 165.43 | 12,887 | 13,401 | 788 | 48 | fail |
| U6 | ecc8e43 | match_unit_ooc | 177.37 | 13,264 | 16,473 | 788 | 48 | fail |
| U7 seed 1 | b2f6f5d | match_unit_ooc | 202.55 | 13,276 | 16,474 | 788 | 48 | pass |
| U7 seed 2 | b2f6f5d | match_unit_ooc | 201.49 | 13,276 | 16,474 | 788 | 48 | pass |
| U7 seed 3 | b2f6f5d | match_unit_ooc | 206.83 | 13,276 | 16,474 | 788 | 48 | pass |
| U7 seed 4 | b2f6f5d | match_unit_ooc | 196.73 | 13,276 | 16,474 | 788 | 48 | fail |
| U8 seed 1 | 8a48c77 | match_unit_ooc | 195.05 | 13,264 | 16,469 | 788 | 48 | fail |
| U8 seed 4 | 8a48c77 | match_unit_ooc | 197.04 | 13,264 | 16,469 | 788 | 48 | fail |
| U9 seed 1 | ff34a57 | match_unit_ooc | 202.55 | 13,276 | 16,474 | 788 | 48 | pass |
| U10 seed 1 | working tree | match_unit_ooc | 194.86 | 13,268 | 16,488 | 788 | 48 | fail |
| U10 seed 2 | working tree | match_unit_ooc | 213.40 | 13,268 | 16,488 | 788 | 48 | pass |
| U10 seed 3 | working tree | match_unit_ooc | 211.55 | 13,268 | 16,488 | 788 | 48 | pass |
| U10 seed 4 | working tree | match_unit_ooc | 204.71 | 13,268 | 16,488 | 788 | 48 | pass |
| U11 seed 1 | working tree | match_unit_ooc | 209.51 | 13,277 | 16,491 | 788 | 48 | pass |
| U11 seed 2 | working tree | match_unit_ooc | 223.66 | 13,277 | 16,491 | 788 | 48 | pass |
| U11 seed 3 | working tree | match_unit_ooc | 206.31 | 13,277 | 16,491 | 788 | 48 | pass |
| U11 seed 4 | working tree | match_unit_ooc | 208.38 | 13,277 | 16,491 | 788 | 48 | pass |
| U12 seed 1 | working tree | match_unit_ooc | 219.01 | 13,275 | 16,491 | 788 | 48 | pass |
| U12 seed 2 | working tree | match_unit_ooc | 214.55 | 13,275 | 16,491 | 788 | 48 | pass |
| U12 seed 3 | working tree | match_unit_ooc | 221.14 | 13,275 | 16,491 | 788 | 48 | pass |
| U12 seed 4 | working tree | match_unit_ooc | 219.20 | 13,275 | 16,491 | 788 | 48 | pass |
| U18 seed 1 | working tree | match_unit_ooc | 213.77 | 10,594 | 10,233 | 836 | 48 | pass |
| U18 seed 2 | working tree | match_unit_ooc | 204.54 | 10,594 | 10,233 | 836 | 48 | pass |
| U18 seed 3 | working tree | match_unit_ooc | 216.68 | 10,594 | 10,233 | 836 | 48 | pass |
| U18 seed 4 | working tree | match_unit_ooc | 213.04 | 10,594 | 10,233 | 836 | 48 | pass |

LUT4 is nextpnr's TRELLIS_COMB count, which includes the carry cells, and FF
its TRELLIS_FF count. RAMW counts the write slices of the TRELLIS_DPR16X4, one
per 16×4 RAM. E1 was first run on the working copy with an inferred EBR whose
read-write collision logic Yosys emulated in LUTs (183.05 MHz). Marking the
memory `no_rw_check` removed that logic and gave E1.

## One engine

E1 failed on the EBR read port:

```
clk-to-q  4.26  4.26 Source bank.0.2.DOB9
routing   0.86  5.13 Net bank_word[99] (64,46) -> (64,48)
```

Without its output register the EBR needs 4.26 ns from the clock to its data,
which leaves 0.74 ns for the route to the next register, and no placement
gives a route that short. Yosys does not infer REGMODE OUTREG, and clocking the
read on the falling edge only turns the path into a half-cycle one. The fix
(459ba07) instantiates DP16KD in 36-bit pseudo dual-port mode with the output
register on both halves. The register replaces the fabric register that
followed the RAM, so the latency is unchanged. The contents come from
`rtl/match/match_bank_init.vh`, written from the model's engine files, because
INITVAL parameters cannot be read from a file in Verilog-2005. In E2 the path
from the EBR starts with 0.72 ns, and the worst path is the bitmap lookup
itself (EBR output, DPR16X4 read, two LUT levels to the pair register, 4.50 ns).

## Whole unit

U1 failed on the sequencer's clock enable of the 96 broadcast data registers.
The enable came out of the event queue logic and was routed to registers spread
over 41 columns (3.12 ns in one net). U2 removed the enable and replicated the
hit, clear and load-select registers per bitmap quarter, and its worst path
became the 16:1 broadcast multiplexer (6 LUT levels, 3.29 ns across the die).

The netlist of U2 showed why the replication had no effect. Yosys merges
registers with the same input even when the register carries a keep
attribute: 4 load-select registers were left of 24, one clear register of 24,
and one set of broadcast registers served all four groups. A keep attribute on
the always block marks the register cell itself, which opt_merge leaves alone,
and every copy needs its own always block. U3 (e88b879) does this for the
quarter, group and engine copies, and replaces the multiplexer with a snapshot
that turns like a ring, so that the broadcast always takes the same word. The
worst path of U3 was the road pull loop:

```
clk-to-q  0.40  0.40 Source unit.remaining_TRELLIS_FF_Q.Q
logic     0.35  2.31 ... CCU2_COMB0.FCO   (two's complement of the remaining lanes)
...
setup     0.29  6.64 Source unit.pull_select_TRELLIS_FF_Q_3.LSR
2.44 ns logic, 4.19 ns routing
```

The lowest remaining lane was isolated with a carry chain and then encoded to
a 5-bit select in the same cycle. U4 (a98bcd5) sends the select one-hot to the
groups and encodes the road index a cycle later, outside the loop, and gets
the kept count and the room left from one subtraction. Its worst path ran from
the fired count through that subtraction and the kept count into the slot
queue's counter (6.00 ns, 2.49 ns of it logic):

```
clk-to-q  0.40  0.40 Source unit.fired_sum_TRELLIS_FF_Q_1.Q
logic     0.29  2.23 Source unit.room_..._CCU2C_S0$CCU2_COMB1.F
logic     0.18  3.02 Source unit.kept_LUT4_Z_5.F
logic     0.18  3.66 Source unit.slot_push_LUT4_Z_D_LUT4_Z.F
logic     0.33  5.88 Source unit.slot_count_..._CCU2C_S0$CCU2_COMB0.F
```

A slot is needed exactly when a road fired and room is left, so U5 (7638bd1)
takes the push from a registered any-fired flag and a room-full flag. That
path left the top of the list, and U5 failed in an engine instead:

```
clk-to-q  0.74  0.74 Source unit.group[0].unit.engine[1].unit.bank.part[1].ebr.DOA14
routing   2.38  3.12 Net unit.group[0].unit.engine[1].unit.word1[50] (51,46) -> (45,32)
logic     0.18  3.30 Source ...lookup[5].copy.bits.0.1$DPRAM_COMB0.F
logic     0.18  4.08 Source ...lookup[5].copy.bits.0.0_DO_LUT4_C.F
logic     0.18  4.90 Source ...lookup[5].copy.bits.0.3_DO_2_LUT4_B_Z_LUT4_Z_1.F
setup           6.05 ... pair_TRELLIS_FF_Q_5
```

The twelve lookup copies of an engine (48 DPR16X4) do not fit beside its
three EBR, so the pattern word crosses 14 rows before the RAM read and the
two LUT levels that pick the pair. An extra stage here would have cost a cycle
of the budget, which has one to spare. U6 (ecc8e43) instead feeds the EBR read
address straight from the group's register, a route with no logic, and spends
the cycle this frees on the lookup: the first stage reads the copy and picks
the pair of each quarter by g[1], the second picks the quarter by g[7:6]. The
engine latency from the group register to the fired bits is unchanged, and so
is the budget (547 cycles). E4 times the engine with its read address on a
port, which flatters it.

U6 moved the worst path into the root. The decision whether a close may take
the snapshot was made a cycle ahead from the next state of the event queue
and the snapshot, three LUT levels deep, and then routed to the 24 quarter
registers across 36 rows:

```
clk-to-q  0.40  0.40 Source unit.event_count_TRELLIS_FF_Q_1.Q
logic     0.18  1.28 Source unit.event_push_LUT4_Z.F
logic     0.18  2.46 Source unit.event_count_next_LUT4_Z.F
logic     0.18  3.38 Source close_valid_LUT4_C_Z_LUT4_A.F
routing   2.26  5.64 Net close_valid_LUT4_C_Z_LUT4_A_Z (63,43) -> (63,79)
```

U7 (b2f6f5d) keeps that decision in one register, so each quarter register
sees one LUT after it. The register cannot see a close of the cycle before,
so such a close now makes the next one too busy. This only happens at rates
far above one event per 750 cycles, and the planted case tests it.

U7 met 200 MHz on seeds 1 to 3 and missed it on seed 4. The worst paths are
all in the root, with little slack:

```
seed 1: hold -> issue_sweep -> issue_slot -> slot queue count (4.94 ns, 1.85 ns logic)
seed 2: group fired counts -> sum of the four counts (4.96 ns, 1.96 ns logic)
seed 3: event queue count -> next count -> empty copies (4.84 ns, 1.12 ns logic)
seed 4: hold -> issue_sweep -> issue_slot -> slot queue count (5.08 ns, 1.85 ns logic)
```

U8 (8a48c77) took the slot queue's empty flag from its pointers, so that no
counter with a carry chain followed the issue decision, and decoded the event
queue's next empty and full flags from the present count. Both paths left the
top of the list, but seeds 1 and 4 then failed on others of the same length:

```
seed 1: load count -> last load -> snapshot busy -> snapshot free flag (5.13 ns, 2.62 ns in one net)
seed 4: remaining lanes -> lowest lane (carry chain) -> next remaining (5.07 ns)
```

The root's control paths now all sit near 5 ns, and which one leads depends
on the placement. U8 was taken back (ff34a57), so the committed unit is that
of U7, which meets 200 MHz on the committed seed 1 and on seeds 2 and 3. U9
repeats seed 1 on ff34a57 and gives the same 202.55 MHz. The margin
is about 1% on the passing seeds and seed 4 misses by 1.6%. More margin needs
the root's control placed closer together (one net of seed 1 in U8 runs from
(81,25) to (53,45) in 2.62 ns) or one more pipeline stage in the sequencer,
and the cycle budget has one cycle left for that.

## Root control in registers

U7 was repeated on seeds 1 to 4 at the start of this work and gave the same
figures and paths as above. Rather than move one path at a time, as U8 did,
U10 takes every root control path named in U7 and U8 out of the logic
between two registers:

| Path in U7 or U8 | Change in U10 |
|---|---|
| hold → issue → slot queue counter | `state` becomes three one-hot registers, `hold == 0` and `slot_count != 0` are registers (`hold_zero`, `slot_ready`), so the issue decision is one LUT |
| event queue counter → next count → empty copies | the occupancy is a thermometer code, so the next empty and full flags are one LUT of the present code and the push and pop |
| load count → last load → snapshot busy → free flag | `last_load` is a register, set from a load count of 14 |
| sweep tags and queue tests in the end decision | `sweep_tags == 0` is a register (`tags_clear`) |
| group counts → four-way sum | the sum is two pairs then one add, and each group sends an any-fired flag, so the root ORs 4 bits instead of 32 |
| remaining lanes → lowest lane (32-bit carry chain) → next remaining | each group's 8 lanes are searched alone, the lowest group with lanes left is taken from 4 registered flags, and `pulls != 0` is a register (`pulling`) |

Every change keeps the unit cycle for cycle, so the latency and the budget of
547 cycles are unchanged. The unit's testbench passes bit for bit against the
model (see below), and on the planted case each of the 58 events ends the same
number of cycles after its close as with the RTL of U7. U10 met 200 MHz on seeds 2 to 4 and missed on seed 1,
where the start decision read the head entry's dropped flag out of the event
queue's LUT RAM, placed 41 columns away:

```
clk-to-q  0.40  0.40 Source unit.event_head_..._TRELLIS_FF_Q.Q
logic     0.18  1.44 Source unit.event_queue.0.7$DPRAM_COMB2.F
routing   2.13  3.58 Net unit.event_queue.0.7_DO[0] (57,20) -> (98,23)
logic     0.18  3.76 Source unit.loading_LUT4_C_D_LUT4_Z.F
setup           5.13 Source unit.sweeping_TRELLIS_FF_Q.DI
```

U11 keeps the four dropped flags in flip-flops beside the queue and the head
entry's flag in its own register, updated at each push into an empty queue
and at each pop from the entry behind the head (or from the close being pushed
when that entry is the one written). The event descriptor stays in LUT RAM,
because it only goes into the end marker's register.

U11 meets 200 MHz on all four seeds, and no root path is the worst on any of
them. Its synthesis warned of two drivers of one integer, the loop index that
the pull logic's combinational and clocked blocks shared. U12 gives the
clocked block its own index. The logic is the same, but the netlist has 2
LUT4 fewer, so the placement differs. U12 is the unit as it stands, run with
`make -j4 match-ooc` on the working tree over 239aad1.

The worst paths of U11 were the engine's majority (seeds 1, 3 and 4) and a
group's fired count (seed 2):

```
seed 1: pair -> match -> majority -> fired (4.77 ns, 1.12 ns logic, 1.35 ns in one net)
seed 2: engine fired -> group count (4.47 ns, 1.53 ns from the engine to the group)
seed 3: pair -> match -> majority -> fired (4.85 ns)
seed 4: word3 -> match -> majority -> fired (4.80 ns)
```

U12 has the same kinds of worst path, 4.52 to 4.66 ns:

```
seed 1: word3 -> match -> majority -> fired (4.57 ns, 3.45 ns routing)
seed 2: fired sum -> room left (carry chain) -> room full flag (4.66 ns, 1.62 ns logic)
seed 3: word3 -> match -> majority -> fired (4.52 ns)
seed 4: engine fired -> group count (4.56 ns)
```

| Seed | U7 (MHz) | U12 (MHz) | U12 worst path |
|---|---|---|---|
| 1 | 202.55 | 219.01 | engine majority |
| 2 | 201.49 | 214.55 | collector room flag |
| 3 | 206.83 | 221.14 | engine majority |
| 4 | 196.73 | 219.20 | group fired count |

The margin is now 7 to 10%. The engines set most of it, because their lookup
copies and pattern RAM spread each engine's logic over 10 to 20 rows, and the
U11 figures (3 to 12%) show how much the placement alone moves it. The spare
cycle of the budget was not used.

`make match-test` passes on the U12 RTL: lint, the include check, the planted
case (22 checks, the corrupted expected file is caught) and 16 events on the
model's bank, every event within the 548-cycle limit. `make match-synth`
gives 8,432 LUT4, 36 CCU2C, 788 DPR16X4, 16,491 FF and 48 DP16KD (11,656
LUT4 equivalents), and its INITVAL check passes on all 48 EBR. The top-level
testbench on ci_short passes its 13 checks on 239aad1 with this unit and the
new layer FIFO. `make match-ooc` was seen to fail, with exit status 2, when
one seed's result is the U7 figure of seed 4. The testbench's event queue
bound now reads the thermometer code (`event_fill[3]`).

## Flip-flops of the unit

Every unit in place filled 65 % of the flip-flops and 71 % of the LUTs and
did not finish routing (full run 5), and the match unit alone held 16,539
flip-flops against 11,604 LUT4 equivalents (runs/resources.md). `make
match-flops` synthesizes the unit alone with `synth_ecp5 -nowidelut` and
`tb/match/flop_groups.py` sorts every TRELLIS_FF by the name of the register
it belongs to. The script fails when a flip-flop drives no named net or falls
in no group, and it was seen to fail on a netlist with one unknown register.

| Group | U12 | U18 | Change |
|---|---|---|---|
| Hit bitmap, fill side | 1,776 | 324 | bitmap in LUT RAM |
| Hit bitmap, snapshot side | 1,569 | 136 | bitmap in LUT RAM |
| Broadcast command and load word | 108 | 204 | one 96-bit load word added |
| Group broadcast stage | 428 | 428 | |
| Engine load data copies | 1,536 | 0 | group register feeds the copies |
| Engine load strobes and addresses | 160 | 160 | |
| Bank write path | 1,385 | 353 | group register feeds the EBR |
| Engine pattern word pipeline | 3,472 | 3,472 | |
| Engine lookup stages | 1,920 | 1,920 | |
| Fired vectors and counts | 123 | 123 | |
| Engine readout latches | 1,920 | 1,920 | |
| Road bus | 1,264 | 364 | group registers the engines' select |
| Ranking and readout slots | 92 | 92 | |
| Road pull and field alignment | 545 | 545 | |
| Sequencer and event queue | 73 | 72 | |
| Road outputs | 120 | 120 | |
| Total | 16,491 | 10,233 | |

The bitmap was two registers of 1,536 bits (fill and the snapshot ring) with
a LUT in front of every bit, fed by 24 quarter copies of the input registers.
It is now two LUT RAM banks of 16 × 16 bits per layer (48 TRELLIS_DPR16X4 in
all). A hit reads its row, sets its bit and writes the row back in the same
cycle. The banks swap at a close that takes the snapshot, and the load reads
the snapshot bank at tap_index, whose row w is broadcast word w. Because a
LUT RAM cannot be cleared in one cycle, each layer keeps 16 row flags for the
fill bank and 16 for the snapshot in flip-flops, and a row without its flag
reads as zero. The snapshot's flags turn with the tap, so the broadcast needs
no multiplexer. This also removed about 3,000 LUT4, one per bitmap bit for
the fill and one for the snapshot.

Each engine registered the 96-bit load word, its 54-bit bank write data, the
write address and the lane enables once more after the group's registers,
and registered its 60-bit road word before the group merged four of them.
The group's registers now drive the lookup copies, the EBR write port and
the road merge directly. The unit holds the load word one more cycle (96
flip-flops), so the copies are written in the same cycle as before, and adds
one 60-bit stage after the merge, so `road_data` keeps its timing. A bank
write now lands 3 cycles after the request instead of 4. The engines' write
strobes and addresses stay per lane, because each drives 24 RAM write ports.

The engine's word pipeline, lookup stages and readout latch stay. The latch
must load at the slot's fourth cycle, with the match mask, and it must not
change before the last pull of the previous slot, which already reads it
with no cycle to spare. A latch loaded earlier from the EBR output would need
two more hold cycles per slot. The lookup stages are the split that U6 made
for timing, and the twelve lookup copies are the design.

| Run | FF | LUT4 (synthesis) | DPR16X4 | LUT4 equivalent | TRELLIS_COMB | Fmax seeds 1 to 4 (MHz) |
|---|---|---|---|---|---|---|
| U12 | 16,491 | 8,432 | 788 | 11,656 | 13,275 | 219.01, 214.55, 221.14, 219.20 |
| U18 | 10,233 | 5,461 | 836 | 8,877 | 10,594 | 213.77, 204.54, 216.68, 213.04 |

The synthesis columns come from `make match-synth` and `make match-flops`
(Yosys 0.69), TRELLIS_COMB and Fmax from `make -j4 match-ooc
MATCH_BUILD=build/match-trim`, all on the working tree over 703a3a4.

U13 to U17 missed 200 MHz, U13 to U16 on the bitmap's read-modify-write,
which is the only new logic path:

| Run | Change | Fmax seeds 1 to 4 (MHz) | Worst path |
|---|---|---|---|
| U13 | flags per bank, looked up with a 16:1 multiplexer | 174.34, 183.86, 184.77, 175.90 | flag lookup, mask and write data, 5 LUT levels |
| U14 | row and bit registered one-hot, fill and snapshot flags | 189.11, 197.04, 192.23, 185.56 | flag lookup and write data, 4 LUT levels |
| U15 | U14, flag lookup split in two kept halves | 206.19, 207.30, 202.02, 198.61 | flag lookup (seeds 2, 4), road merge (seeds 1, 3) |
| U16 | U15, every lookup term and the engines' road select kept | 179.31, 195.54, 184.88, 195.62 | close to the snapshot swap (seed 1), flag lookup |
| U17 | U16, lookup and merge as LUT4 cells, free flag per layer | 211.24, 205.63, 210.30, 197.43 | engine vote (seed 4) |

In U14 and U15 abc built the last OR of the flag lookup once and shared it
among the 32 write data bits, so the write data stayed four LUT levels deep
however the lookup was split:

```
seed 4, U15
clk-to-q  0.40  0.40 Source unit.layer[5].row_hit_TRELLIS_FF_Q_14.Q
logic     0.18  1.42 Source unit.layer[5].old_low_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
logic     0.18  3.19 Source unit.layer[5].old_low_LUT4_Z.F
logic     0.18  4.12 Source unit.layer[5].fill0.write_data_LUT4_Z_13.F
setup     0.00  5.03 Source unit.layer[5].fill0.bits.0.3$DPRAM_COMB1.WD
```

Keep attributes did not stop it (U16), and the road merge across four
engines came out of abc three LUT levels deep in U15:

```
seed 1, U15
clk-to-q  0.40  0.40 Source unit.group[3].unit.group_pull_lanes_TRELLIS_FF_Q_3.Q
routing   1.61  3.20 Net unit.group[3].unit.engine[3].unit.latch_mask_LUT4_B_Z[1] (64,53) -> (50,57)
setup     0.00  4.85 Source unit.group[3].unit.road_TRELLIS_FF_Q_22.DI
```

U16 also showed the swap decision driving all six layers from one register:

```
seed 1, U16
clk-to-q  0.40  0.40 Source unit.snapshot_free_TRELLIS_FF_Q.Q
routing   2.29  4.41 Net unit.take (73,56) -> (96,32)
setup     0.29  5.58 Source unit.layer[4].held_TRELLIS_FF_Q_13.LSR
```

U17 instantiates the flag lookup and the merge as LUT4 cells under
`SYNTHESIS` (two levels for the lookup, one for the merge, with a behavioural
equivalent for simulation) and gives each layer its own copy of the free
flag, from which it decides the swap. Its bitmap paths took 4.76 to 4.86 ns,
and seed 4 failed in an engine on the path that was already the worst in
U11 and U12, where abc chained the 5-of-6 vote three levels deep after the
match:

```
seed 4, U17
clk-to-q  0.40  0.40 Source unit.group[1].unit.engine[1].unit.pair_TRELLIS_FF_Q_12.Q
logic     0.18  1.83 Source unit.group[1].unit.engine[1].unit.match_LUT4_Z.F
logic     0.18  4.95 Source unit.group[1].unit.engine[1].unit.fired_TRELLIS_FF_Q_DI_LUT4_Z.F
setup     0.00  5.07 Source unit.group[1].unit.engine[1].unit.fired_TRELLIS_FF_Q.DI
```

U18 instantiates the vote as LUT4 cells too: one half all matching, or at
least two of three, in the first level and the 5-of-6 decision in the second.
It meets 200 MHz on all four seeds, with 204.54 MHz (2 % margin) on seed 2,
against 214.55 MHz at worst for U12. Its worst paths are the bitmap write
(seeds 1 and 3, 4.61 to 4.68 ns), the free flag copies (seed 2, 4.89 ns, 1.78
ns in one net to the farthest layer) and a group's fired count (seed 4, 4.69
ns, unchanged logic).

## Tests of the trimmed unit

`make match-test MATCH_BUILD=build/match-trim` passes on the U18 RTL: lint,
the include check, the planted case (22 events, and the corrupted expected
file is caught), the planted case on the synthesis branches (22 events) and
16 events on the model's bank, with every event within 548 cycles (worst
547). `make match-flops` passes, with 48 INITVAL blocks matching the bank.
The planted case has one new scenario, hits followed by a one-cycle reset and
a close in the first cycle after it, which must find no hits because the
reset cleared the fill bank. The U12 RTL passes it too. The same planted
stimulus was run on the U12 RTL and on U15 to U18, and each of its 22 events
ended the same number of cycles after its close with both (U13 and U14 were
compared the same way on the case without the new scenario). Only the
`road_end` cycles and the road words were compared, not every port in every
cycle. `make match-sim-cells` (new, part of `make match-test`) runs the
planted case on the synthesis branches with Yosys' ECP5 LUT4 model, and it
was seen to fail (18 passed, 4 failed) with the merge's INIT changed from
FFE0 to FFA0.

## Not checked

One full-size run of seed 1 (`make synth pnr SEED=1` on 239aad1 with U12 and
the new layer FIFO) reached 146.37 MHz on clk_core, limited as in full run 4
by the stub path's hit queue (6.83 ns), and no match path was among the five
worst paths of its report. Its hold check and its 470 crossing checks passed.
The other seeds of the full flow were not run. The out-of-context runs report
no hold times. The synthesized DP16KD port mapping (byte enables, address
bits, output register) is checked only through its INITVAL contents, because
the testbench simulates the behavioural model of `match_bank_ram.v`, and no
gate-level simulation was run.

The trimmed unit (U18) was not placed and routed in the whole design, so its
effect on the full run's congestion and routing time is not known, and the
out-of-context runs report no hold times. `make match-sim-cells` simulates
the instantiated LUT4 cells in Yosys' model but the behavioural EBR in place
of the DP16KD, and no simulation of the synthesized netlist was run. Each of
U13 to U18 was placed and routed once on seeds 1 to 4.
