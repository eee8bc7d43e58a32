# Out-of-context timing of the stub path

The stub path (`stub_path` with its six `stub_layer` instances) runs on the 150 MHz core
clock, so it must reach 200 MHz alone. `make stub-ooc` synthesizes it once and places and
routes it with four seeds, two side by side, with

    yosys -p "read_verilog -DSYNTHESIS rtl/stub/*.v; synth_ecp5 -nowidelut -top stub_path"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 200 --seed SEED \
        --timing-allow-fail

and fails unless `flow/check_report.py` finds every seed at 200 MHz. Since the walk rework
it uses nextpnr's default placer. The static placer of `flow/ooc.sh` did not settle on the
reworked unit: on seeds 1 and 2 its penalty still grew after 5,500 iterations (against
about 500 before), and both runs were stopped. The runs of the rework were made on the
working tree at each step, before it was committed, two seeds at a time.

## Closing the intake and launch paths

The runs below start from the committed walk rework (c373dd4) and were made on working
trees, one synthesis and four seeds each, with the commands of `make stub-ooc` written to
separate build folders. Each step keeps the earlier ones unless the table says otherwise.

| Step | Fmax seeds 1, 2, 3, 4 (MHz) | LUT4 (COMB) | FF | Worst paths |
|---|---|---|---|---|
| c373dd4, `make stub-ooc` | 189.7, 173.2, 170.7, 179.4 | 6271 | 5575 | end word through the hold into the index, age and overrun resets and the FIFO pop (1, 2, 4); A-stage valid through retire and launch into the A-stage clock enables (3) |
| A: end word's exit registered, launch from six copies of its flags | 173.2, 183.5, 185.1, 196.3 | 6423 | 5647 | launch copy through the six-layer carry into the a_remain and a_last clock enables (1, 3); skip through the store into the index (2); a_remain compare into a_penult (4) |
| B: A, carry of the A stage a register, FIFO read from a request register with a skid buffer | 197.0, 190.2, 191.8, 189.8 | 6909 | 5969 | open_hits through the pop into open_hits (1); lookup_soon, merged over the six layers, through the store into hit_fill (2); end word through intake_wait, also merged, into the skid's clock enable (3); walk room compare (4) |
| C: B, open_any flag, hit-queue counts selected by the store | 192.0, 190.5, 190.6, 186.5 | 7082 | 5975 | walk load through the job-queue pop into its count (1); hit_fill through two carry chains into fill_room (2); merged lookup_soon through stub_next into the dead flags (3); skip through the store into open_hits (4) |
| D: C, per-layer copies of lookup_soon and intake_wait, skid written on every read, walk room flag two cycles old, queue counts selected by the pop | 194.7, 196.7, 190.3, 195.4 | 6883 | 6071 | see below |
| E: D, lost-stub flags registered in the layers, head-table count flags, index_full flag | 158.0, 176.1, not run, not run | 6944 | 6168 | store to the hit queue of layer 4 placed 38 columns away (1); store into hit_fill (2) |
| F: E, hit_read off the store, a_done shared by the copies | 178.4, 173.9, not run, not run | 6916 | 6168 | store into hit_fill, 1.34 and 1.70 ns routes |
| G: D, hit_read off the store, a_done shared by the copies | 197.2, 179.9, 195.2, 186.5 | 6858 | 6071 | store into index, placed 26 columns from the intake (2) |
| H: D, head-table entries with count flags | 197.7, 189.9, 191.2, 192.0 | 6872 | 6149 | close into the end-word capture (1); lookup_soon through the store into open_hits (2); a_pick through done_next into the launch copies (3); none_left (4) |
| I: D, skid emptied by the core reset instead of kept | 201.9, 198.7, 194.6, 195.6 | 6902 | 6071 | see below |

Every step uses 26 DP16KD and 118 TRELLIS_RAMW. Seeds 3 and 4 of E and F were stopped once
seeds 1 and 2 showed both steps worse than D. Step I costs 631 LUT4 and 496 flip-flops more
than c373dd4, mostly for the skid buffers (6 x 66 flip-flops), the precomputed hit-queue
counts and the launch copies.

### Causes and fixes

The end word's exit now restarts the index, age and overrun flag through a register
(`exited`), a cycle later. In that cycle the restarted values are selected in place of the
registers, and age restarts at 1 instead of 0, so stubs and closes keep their cycles and
the testbench's reference is unchanged. The hold no longer reaches any reset.

The A stage's launch is formed six times, from copies of n_valid, a_valid, capped and a_done
held in `stub_copy`, a module whose hierarchy is kept so that synthesis does not merge the
copies. Each group of A-stage registers (flags, last positions, remaining counts,
positions, bases and the next base) takes its own copy. With launch split, the next limit
was the six-layer carry into the clock enables, so the carry became a register loaded with
the last-position flags.

The layers now read their link FIFO from a request register (`read_request`) into a two-entry
skid buffer, so `layer_read` is a register ANDed with the FIFO's empty flag and the FIFO pop
no longer depends on the hold. S1 takes the oldest word, or the word just read, in exactly
the cycles in which it took a FIFO word before. Every word read is written to the skid, so
only its pointers and flags depend on the take. Up to step H the skid kept its words over a
core reset, as the stub testbench's FIFO does, and started cleared from initial values. In
the full design the link FIFOs are reset by the same core reset, so a kept word would be a
stale one, and a stale end word would let a layer take a partial event after the reset.
Step I therefore empties the skid on the reset like any other state. A read requested in the
first reset cycle then loses its word, which the reset of the link FIFO discards in the full
design anyway. The reset cases of the testbench pass either way.

Synthesis had merged `lookup_soon` and `intake_wait` over the six layers, because they have
the same inputs everywhere, so one register fed six intakes across the die. Each layer now
has its own copy through `stub_copy`. The hit queue keeps `open_any`, a register equal to
open_hits != 0 that the testbench checks every cycle, so the pop is one gate, and every
count is formed for both values of the store, which then only selects. The walk's room flag
is now two cycles old, with the threshold lowered from 382 to 381 entries so that the
entries in use stay below 512, and the job queues select their next count by the pop.

Steps E and F made seeds 1 and 2 much worse. The store of one layer ended up 26 to 38 columns
from its hit queue or index, which the logic of those steps does not explain, so they were
not kept. Step G repeated F's two changes on D alone. It was better on seeds 1 and 3 and
worse on 2 and 4, with the lowest seed at 179.9 MHz, so D was kept. Step H kept three count
flags in every head-table entry (above 0, exactly 1, exactly 2, formed from the old entry's
flags when a stub is added), so the road lookup needs no compare. It removed seed 1's
lookup path, but its seeds average 192.7 MHz against 194.3 MHz for D, so it was not kept
either.

### Result

The target is met on seed 1 only. The tree holds step I. Its seeds give 201.9, 198.7, 194.6
and 195.6 MHz against 189.7, 173.2, 170.7 and 179.4 MHz before. Step I differs from D only
in the reset of four skid flags, and moves the three lower seeds by 4 to 6 MHz, which is
within the spread seen between steps, so it is not taken as a timing fix. The commands of
`make stub-ooc` were run again on the final tree, in a build folder of their own, and gave
the same four figures. `flow/check_report.py --min-mhz 200` passes seed 1 and fails seeds 2,
3 and 4.

| Seed | c373dd4 (MHz) | I (MHz) | I worst path |
|---|---|---|---|
| 1 | 189.7 | 201.9 | road lookup: entry count through the length flags into the job_data reset, 4.95 ns |
| 2 | 173.2 | 198.7 | the same in layer 4, with a 1.43 ns route to the reset, 5.03 ns |
| 3 | 170.7 | 194.6 | event descriptor pointer (1.83 ns route) through head_valid into flushing, 5.14 ns |
| 4 | 179.4 | 195.6 | inflight through the road prefetch into none_left, 5.11 ns |

    Info: Max frequency for clock 'clk': 201.86 MHz (PASS at 200.00 MHz)      seed 1
    Warning: Max frequency for clock 'clk': 198.73 MHz (FAIL at 200.00 MHz)   seed 2
      layers[4].entry_other -> count_other -> other_one (two levels) -> job_data reset
        (1.43 ns route)
      1.40 ns logic, 3.63 ns routing
    Warning: Max frequency for clock 'clk': 194.59 MHz (FAIL at 200.00 MHz)   seed 3
      event_read (1.83 ns route) -> event descriptor RAM -> head_valid (0.98 ns route) -> flushing
      1.12 ns logic, 4.02 ns routing

In step D the worst paths were still in the intake (the store decision into hit_write and
hit_read on seeds 2 and 4), in the road lookup (seed 1) and in done_next into the launch
copies (seed 3). In step I none of the four ends in the intake or the A stage. Every
remaining path is three quarters routing, and no longer through a register that fans out
over the die. The next fixes, not tried, would be to keep the count flags in the head-table
entries (step H, which removed the lookup path on seed 1 of D), to register head_valid with
the event descriptor, and to take the prefetch decision from a registered window flag.
Steps A to I move the worst seed from 170.7 to 194.6 MHz, but the spread between seeds, and
between steps whose changes do not explain the difference (E, F), is 10 to 20 MHz, so fixes
aimed at one path no longer lead reliably to 200 MHz on every seed.

### Tests

The testbench has a new check of `open_any` against the count, seen to fail under the
planted fault on the next event's hits, and a new case (skid) in which the next event's
stubs come one per cycle during a run of lookups, so that they wait in S1 and fill the skid
buffer. None of the earlier cases filled it: the planted faults of a stuck skid read
pointer and of a request that ignores a full skid passed the overlap, b2b and forced cases,
and the skid case catches both. Two more faults were added, age restarted at 0 after the
end word's exit (caught by basic) and launch copies that wait a cycle between roads
(caught by walk), so there are now 18.

On the tree of step I the lint of both RAM variants is clean, the testbench passes 285 checks
(276 before the skid case) with the one-combination-per-cycle check, the 276-cycle walk
figure and the model's cases, the behavioural subset passes 89 checks and all 18 planted
faults are caught.

### Not checked

Hold timing, the placement of the unit inside the full design and the static placer were
not part of these runs. `layer_read` is the request register ANDed with `layer_empty`,
because the unit interface and the testbench allow no read of an empty FIFO. The link's
output stage already ignores such a read, so the gate could go if the interface allowed
it, but the spy unit counts every `layer_read` as a word and would need the empty flag too.

## Walk rework

The list walk now reads one stub per cycle per layer and the builder starts a road before
its lists are walked (rtl/stub/README.rst). The unit gained a second head table per layer
(26 DP16KD) and about 1,500 flip-flops of pipeline registers.

| Step | Seeds | Fmax (MHz) | LUT4 (COMB) | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|
| first version of the new walk | 1 | 155.4 | 5895 | 4777 | 26 | head-table output (2.15 ns route) through the forward multiplexer into the count adder, 6.43 ns |
| head-table entries registered next to the logic | 1, 2 | 181.1, 176.2 | 6280 | 5631 | 26 | seed 1: S1 valid through the hold into the FIFO pop and the S1 clock enable, 5.52 ns; seed 2: ended through the slot buffer into the head-table read address (2.48 ns route), 5.67 ns |
| head-table read address registered, walk takes jobs straight from its queue | 1, 2 | 186.9, 164.3 | 6292 | 5676 | 26 | A-stage final flag through retire and launch into the N-stage entry multiplexers, 5.35 and 6.09 ns |
| N stage written and read in turn | 1, 2 | 169.0, 175.6 | 6295 | 5671 | 26 | seed 1: event close through the layer's hold into the overrun reset, 5.92 ns; seed 2: event descriptor pointers through the start into the overflow reset, 5.69 ns |
| close and event-ready flags as registers | 1, 2 | 180.4, 168.6 | 6295 | 5671 | 26 | seed 1: A-stage last flags through the carry into the done flag, 5.54 ns; seed 2: S1 valid through five gates into the FIFO pop, 5.93 ns |
| done flag from the stepping layer, S1 end and stub flags, hit-queue room flag as registers | 1, 2 | 172.8, 166.7 | 6295 | 5671 | 26 | road_info head through the stepping-layer priority encoder into the N entry, 5.79 and 6.00 ns |
| road flags formed before road_info | 1, 2 | 189.7, 173.2 | 6271 | 5575 | 26 | seed 1: close through the layer's hold and a gate shared with the central logic (1.55 ns route out, 1.34 ns back) into the overrun reset, 5.27 ns; seed 2: the same into the age reset, 5.77 ns |

| `S1` end word kept as a net of its own (`keep`), since reverted | 1, 2 | 162.6, 165.9 | 6285 | 5575 | 26 | seed 1: the kept net still fans out to a reset gate 13 columns away, into the age reset, 6.15 ns; seed 2: A-stage valid through retire and launch into the A-stage clock enables, 6.03 ns |
| final: as "road flags formed before road_info", `make stub-ooc` | 1, 2, 3, 4 | 189.7, 173.2, 170.7, 179.4 | 6271 | 5575 | 26 | see below |

All runs of the rework use 116 to 118 TRELLIS_RAMW (the distributed-RAM queues) and no
multipliers.

### Causes and fixes

The first version failed on a long route from a head-table block to the forwarding
multiplexer and its count adder. The blocks sit in fixed columns, often far from the
layer's logic, so every read of a head table is now registered once more next to the
logic, and the intake reads the table from registered addresses one cycle after S1. The
forwarding window grew from three stubs to four to match. The walk takes its jobs straight
from its queue, which saves the cycle that the extra stage cost.

The A stage's loop then led: its final flag went through retire and launch into the
multiplexers of the two N-stage entries. The N stage is now two entries that are written
and read in turn, so launch only moves the read side. The done flag came from a six-layer
carry chain; it now comes from the one layer that steps last (the highest layer with more
than one position), whose choice is formed as the road enters road_info.

The close and the event-ready flag became registers, because both fan out widely. The S1
stage keeps separate end and stub flags instead of a valid bit, and the hit queue keeps a
registered room flag (checked in the testbench against the fill count), so the FIFO pop
needs fewer gates. A `keep` on the S1 hold and on the end word's exit did not stop
synthesis from placing one gate of the reset logic far away, and made both seeds slower,
so it was reverted.

### Result

The target is not met. `make stub-ooc` on the final tree gives 189.7, 173.2, 170.7 and
179.4 MHz for seeds 1 to 4, against 149.0, 185.9, 185.6 and 161.5 MHz for the old walk.
The limiting paths are three quarters routing and come from two families:

    Warning: Max frequency for clock 'clk': 173.19 MHz (FAIL at 200.00 MHz)   seed 2
      layers[1].s1_end_word -> hold -> end-word exit (1.33 ns route to (39,4))
        -> age reset (1.37 ns route back to (62,5))
      1.40 ns logic, 4.37 ns routing
    Warning: Max frequency for clock 'clk': 170.74 MHz (FAIL at 200.00 MHz)   seed 3
      a_valid -> retire -> launch (0.99 ns route) -> A-stage clock enables
        (1.17 ns route to a_remain)
      1.29 ns logic, 4.56 ns routing

Seeds 1, 2 and 4 end in the intake: an end word in S1 decides the hold, which releases
the index, age and overrun resets and the FIFO pop, and synthesis shares a gate of that
logic with the central close logic, so the placer puts it between the layer and the
centre. Seed 3 ends in the A stage, where launch enables some 250 registers spread over
the centre. Eight steps each removed the path they were aimed at, and the seeds still
spread by 19 MHz. The next fixes, not tried, would be to register the end word's exit for
the index, age and overrun resets (which moves the close by one cycle and needs the
reference model to follow), and to duplicate launch per group of A-stage registers with
separate registers that synthesis cannot merge.

### Resources against the specification

| Part | LUT4 (COMB) | FF | Distributed RAM (RAMW) | DP16KD |
|---|---|---|---|---|
| stub path, old walk (6222b6d) | 6036 | 4108 | 112 | 20 |
| stub path, new walk | 6271 | 5575 | 118 | 26 |

Each layer now uses four block RAMs (two head tables, stub store, list buffer) instead of
three, and the road FIFO two, so 26 of the device's 208. This is 6 more than the
specification's totals count for the stub path, so the device total of the architecture
becomes 140 of 208 EBR. The extra flip-flops are the pipeline registers on the head-table
reads, the forwarding window and the N-stage entries.

### Not checked

Hold timing and the placement of the unit inside the full design are not part of these
runs. The static placer was not tried again on the final tree.


## Before the walk rework

The runs below are of the earlier design (two walk contexts per layer, one stub per two
cycles) with `flow/ooc.sh` and its static placer.

### Runs

| Commit | Seeds | Fmax (MHz) | LUT4 (COMB) | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|
| 947fe0b | 1 | 108.6 | 5004 | 3240 | 20 | result-queue not-empty compares to the N-stage load and its clock enables, 9.21 ns |
| e405cdc | 1, 2 | 127.8, 130.1 | 5265 | 3476 | 20 | result-queue head (distributed RAM) to the N-stage flags, 7.82 ns; event FIFO to walk clear in every layer, 7.69 ns |
| 382e0de | 1, 2 | 134.1, 135.3 | 5558 | 3689 | 20 | S1 valid through the slot's store enable in `stub_path` back to the hit-fill adders, 7.45 ns |
| e62f53b | 1, 2 | 143.5, 139.4 | 5692 | 3719 | 20 | end-word numbers to the laggard and lead-event logic, 6.97 ns |
| b21f75c | 1, 2 | 151.8, 148.4 | 5706 | 3815 | 20 | event FIFO through `start` to the clears of the walk state, 6.59 ns |
| 9b3154e | 1, 2 | 162.7, 160.4 | 5698 | 3815 | 20 | result-queue ready flags through the N-stage load to the road_info pop, 6.15 ns; S1 valid to the hit counters, 6.23 ns |
| 02a0af0 | 1, 2 | 153.1, 152.3 | 5755 | 3936 | 20 | road count compare through the prefetch decision into the in-flight adder, 6.53 ns |
| 4cae54e | 1, 2 | 171.5, 163.4 | 5712 | 3932 | 20 | road FIFO fill compare through road_push into the event's road count, 5.83 ns |
| 1ef2bec | 1, 2 | 151.3, 153.9 | 5754 | 3933 | 20 | A-stage valid through the cap compare to the capped flag, 6.61 ns; walk room compare to the read decision, 6.50 ns |
| ef0b9cd | 1, 2 | 172.4, 179.1 | 5914 | 4103 | 20 | store-output link through the walk context's read decision to its clock enables, 5.80 ns |
| 4a6a4a9 | 1, 2 | 171.2, 156.9 | 5898 | 4029 | 20 | road_info head through the N-stage flags into the N entry, 5.84 ns; A-stage final flag through retire and launch back to itself, 6.38 ns |
| 81fdb7b | 1, 2 | 167.4, 183.2 | 5905 | 4108 | 20 | store-output link (1.30 ns route) through the walk context's take and read decisions to the job-queue pop and the reserve counter, 5.97 ns |
| 6222b6d | 1, 2, 3, 4 | 149.0, 185.9, 185.6, 161.5 | 6036 | 4108 | 20 | seed 1: N-stage load to the result-queue pops, 6.71 ns; seed 2: walk fallback index to the store address, 5.38 ns; seed 3: road FIFO output through the set computation into road_info, 5.39 ns; seed 4: walk fallback index to the store address, 6.19 ns |

LUT4 is nextpnr's TRELLIS_COMB count, which includes both halves of every carry cell. All
runs also use 112 TRELLIS_RAMW (the distributed-RAM queues) and no multipliers.

### Causes and fixes

The first run failed by a wide margin, and the critical path held 2.2 ns of logic against
7.0 ns of routing. The six layers sit beside their block RAMs across the die. Every
decision that went from the layers to the central control and back, or fanned out from
one LUT to all six layers, paid two long routes. Each fix below removed one such round
trip instead of shortening logic:

- The not-empty flags of all queues became registers, and the result queues moved from the
  layers to the combination builder, which now receives each finished list length as a
  registered word.
- The walk clear and the lane frees are registered inside each layer. The walk clear at an
  event's start is registered like the one at the cap, and no road is taken in that cycle.
- The forced close is requested by a register in the layer, and the layer holds its second
  end word until the close. Every layer then decides the close from the same two registers
  (`all_settled` and `force_any`, the registered OR of the requests) instead of from a net
  that fans out from a LUT.
- Buffers are taken as soon as one is ready, so a layer's store enable is a register and no
  longer depends on the layer's own S1 word.
- The end-word comparison (mismatch, laggards, event number) runs through three registers.
  The numbers are stable for four cycles before a normal close.
- The N stage holds two roads and loads from lane readiness flags that are one cycle old.
  This is safe because the lanes alternate. The testbench asserts that every load is
  complete.
- Counters whose step depends on a late decision (hit queue, road window, remaining roads)
  select among values precomputed from their registers, so the decision only steers a
  multiplexer and never enters a carry chain.
- In the walk, the link from the stub store's output register, which is the feedback loop
  of the list walk, now steers only one gate before the store's address and the context's
  registers. Each context refills its next job from its queue in the cycle between its
  slots, and the list buffer's read address is registered next to the block.

### Result

The target is not met. At commit 6222b6d the best seed reaches 185.9 MHz and the worst
149.0 MHz (`make stub-ooc`, last row of the table). The seeds differ by 37 MHz, and every
remaining worst path is more than three quarters routing:

    Info: Max frequency for clock 'clk': 148.96 MHz (FAIL at 200.00 MHz)   seed 1
      all_ready1 -> load_next (1.65 ns route) -> result queue pop (1.51 ns route) -> count CE
      1.29 ns logic, 5.42 ns routing
    Info: Max frequency for clock 'clk': 185.91 MHz (FAIL at 200.00 MHz)   seed 2
      walk1.next_job -> fallback index -> store read address (1.20 ns route) -> ADB11
      1.29 ns logic, 4.09 ns routing

The next fixes would be to register the pops of the twelve result queues, which then needs
readiness from their fill counts, and to keep each walk context beside its stub store.
Neither was tried.

### Resources against the specification

The split below is from `synth_ecp5 -nowidelut -noflatten` at commit 6222b6d, with each
carry cell counted as two LUT4.

| Part | LUT4 | FF | Distributed RAM (DPR16X4) | DP16KD |
|---|---|---|---|---|
| one layer: intake, hit queue, head table, stub store, list buffer | 244 | 293 | 2 | 3 |
| one layer: two walk contexts with their job queues | 248 | 158 | 8 | 0 |
| six layers | 2,952 | 2,706 | 60 | 18 |
| close, buffers, road FIFO, result queues, N and A stages | 1,822 | 1,497 | 52 | 2 |
| stub path | 4,774 | 4,203 | 112 | 20 |

| Block | Specification | Stub path |
|---|---|---|
| Superstrip converter and stub store | 6 x 600 LUTs, 12 EBR | under 6 x 244 LUTs, 12 EBR (head table and stub store) |
| Road collector and combination builder | 3,500 LUTs, 4 EBR, part in the match unit | about 6 x 248 + 1,822 LUTs, 8 EBR |

The LUTs stay within the two estimates together. The combination builder uses 8 block RAMs
where the specification allows about 4. Each layer needs a list buffer (6 EBR) so that a
road's lists can be replayed at one combination per cycle while the next roads are
walked. The road FIFO holds two events of 60-bit roads (2 EBR). The whole stub path uses
20 of the device's 208 block RAMs.

### Not checked

Hold timing and the placement of the unit inside the full design are not part of these
runs.

## Run after the closure changes

`make stub-ooc` on commit 4dd44d1, whose stub path RTL is unchanged since
0255b01: 201.86, 198.73, 194.59 and 195.58 MHz on seeds 1 to 4, the same as
the recorded figures within 0.04 MHz. In full run 7 the stub path's
stub-register to open-hit path (8 LUT levels) limited clk_core to 127 to
136 MHz on three seeds, because the layer's cells spread over about 20 rows.
