# Out-of-context timing of the fit unit

The fit unit runs on the 150 MHz core clock, so it must reach 200 MHz alone. Every run below is `flow/ooc.sh` at a 200 MHz target, either through the make targets or with the same commands into a scratch folder:

    make fit-ooc FIT_SEED=1    # and 2, 3, 4, side by side
    make fit-ooc-duplicates    # the kept list alone
    make fit-ooc-fitter        # one fitter alone

The cell counts of the kept list by function come from `make fit-duplicates-resources`.

The kept list rebuilt in the working tree meets 200 MHz alone on four seeds (Duplicate removal rebuilt). The unit figures below are from the tree before it. The unit meets 200 MHz on seed 4 only. The kept-list decision loop that limited it at 1dd423a is gone, and the unit now reaches 186.64 to 201.29 MHz over four seeds, against 144.24 MHz on seed 1 before. The worst paths left are cones that ABC maps one or two LUT levels deeper than they are written, in the unit's track word, the fitters' clamp and the kept list's variants, listed under Remaining paths.

## Duplicate removal rebuilt

In the whole design the duplicate removal took 8,239 LUT4 equivalents and 7,173 flip-flops, against the 2,000 LUTs of the requirements' row for the duplicate removal and track link (runs/resources.md, Whole design with every unit). `make fit-duplicates-resources` synthesizes `fit_duplicates` alone (`synth_ecp5 -nowidelut`) and `tb/fit/duplicates_resources.py` charges each cell to the registers it feeds, as runs/resources.md does for the link. The columns are LUT4 equivalents (a CCU2C counts two, a DPR16X4 four) and flip-flops:

| Function | LUT4 eq. at af3f897 | FF at af3f897 | LUT4 eq. after | FF after |
|---|---|---|---|---|
| Slot compare, layer matches and half counts | 2,700 | 192 | 1,632 | 192 |
| Slot compare, χ² (480 CCU2C) and live slots | 1,669 | 96 | 1,057 | 96 |
| Direct compares with the candidates ahead (11 before, 4 after) | 1,116 | 125 | 342 | 32 |
| Duplicate flags, masked variants and reductions | 1,730 | 1,144 | 804 | 207 |
| Decision, pending and slot sets, filled bits | 480 | 207 | 131 | 247 |
| Lowest slot, position history, output list and count | 350 | 722 | 223 | 489 |
| Slot contents (keys and χ² of 48 slots) | 48 | 3,264 | 0 | 3,264 |
| Candidate pipeline and compare copies | 7 | 1,234 | 33 | 643 |
| Track word ring (28 DPR16X4) and track write | 153 | 189 | 156 | 189 |
| Total | 8,259 | 7,173 | 4,383 | 5,359 |

The 8,259 of this synthesis and the 8,239 of the whole design differ because the whole design was synthesized with `-noflatten`. The compare with the 48 slots took 4,369. Of that, 709 LUT4 were a 20-bit equality that Yosys adds to every `kept <= candidate` test beside the carry chain, and about 1,070 were ABC chaining the layer equality into the count. The eight masked variants of the three outcomes ahead with their sixteen reductions, the eleven direct compares and the position history of nine decisions made up most of the rest. There was no 48-way multiplexer of the track words. The words already waited in LUT RAM and went to the writer's block RAM at the slot address, so nothing was to be gained there.

The rule, the order and the ports are unchanged. The new kept list is described in the specification (Datapath rules, Duplicate removal pipeline). The changes are these:

* A take-over writes its track into every slot of its duplicate set. The other slots of the set are empty by the rule and never reused, so the copies are not seen outside, and the lowest slot of each set is the slot that the rule names. The loop then needs neither the lowest slot nor alive bits nor a position history. The lowest slot is found after the decision, for the output only.
* The slots are written in stage 4, five stages after the compare, so four candidates are in flight instead of eleven. Their direct compares are made with the arriving item a cycle before stage 0, so that the flags are registers when they fan out to the slots.
* Only the outcome of the candidate one ahead is speculative, with two variants (take-over or not). The outcomes two to four ahead are decided and enter as slot sets, by priority of the latest writer.
* The χ² test is written as candidate >= kept, which uses the carry chain only.
* The 2-bit pieces of the layer equality, the layer matches, the count test and every level of the reduction trees are kept nets.

The design was reviewed before the RTL was written. The review's cycle model agreed with the model's duplicate removal in every case, and its findings were taken in:

* An absent layer is stored as 8'h00 and compared as 8'h7f, so that plain key equality never counts it as shared.
* `full` is the thermometer bit written at the decision, not a copy of it.
* The window after an end marker in which every slot is ignored, and the cycle in which the ended list is taken, are stated in the RTL and the specification.

The review's area estimate of about 5,600 LUT4 equivalents for the first version was close to the 5,222 measured on it, and the χ² rewrite and the kept equality pieces brought that down to 4,248 before the timing fixes below added 135.

### Runs of the rebuilt list

Every run is the kept list alone, with the commands of `flow/ooc.sh` at 200 MHz, on snapshots of the working tree on 703a3a4 kept in build/fit-dup (seeds 1 to 4 side by side). `make fit-ooc-duplicates FIT_SEED=n` repeats a run on the checked-out file. Each row names the change made before the run.

| Version | Change | LUT4 eq. | FF | Seeds 1 to 4 (MHz) | Worst path |
|---|---|---|---|---|---|
| 1 | first RTL | 5,222 | 5,272 | 175.44, 172.09, 175.72, 165.15 | direct count test of the candidates three and four ahead, fanned out to the 48 slot patches in stage 1, 5 LUTs and two 1.2 to 1.8 ns routes |
| 2 | direct compares a cycle earlier, χ² as candidate >= kept | 4,434 | 5,211 | 196.58, 207.21, 209.64, 207.34 | seed 1: layer equality chained to four LUTs, then the count |
| 3 | equality pieces kept | 4,248 | 5,211 | 191.20, 208.38, 181.23, 198.02 | seeds 1 and 4: decision through three LUTs, a 1.4 to 1.7 ns route to the 48 slot sets, then two LUTs. Seed 3: stage 2 tree merged with the flags ahead, 5 LUTs |
| 4 | set beside the decision as a kept net, trees of four kept levels | 4,260 | 5,212 | 198.57, 206.83, 208.25, 200.60 | seed 1: count test chained with the patch, 5 LUTs |
| 5 | count test kept, live slots in stage 0 | 4,346 | 5,260 | 196.04, 198.26, 193.69, 198.65 | count test kept at three LUTs, then two, with a 1.4 to 1.6 ns route |
| 6 | patch and live slots as kept nets meeting the count in one LUT, byte counts a cycle later | 4,383 | 5,359 | 215.10, 214.55, 205.00, 218.29 | see below |

Version 6 is the working tree. Its worst paths are 4.58 to 4.88 ns:

    seed 1: count test into the stage 1 view, 4.65 ns
    Info:    routing  1.37  4.35 Net slot_enough[31] (62,56) -> (61,45)
    Info:      setup  0.00  4.65 Source view_dup_TRELLIS_FF_Q_31.DI
    seed 2: borrow chain of the lowest slot, 4.66 ns
    Info:      logic  0.18  4.54 Source position_5_TRELLIS_FF_Q_1_DI_LUT4_Z_45.F
    seed 3: stage 2 take-over tree, four kept levels, 4.88 ns
    Info:    routing  1.20  4.58 Net take_quarters_beaten[3] (75,47) -> (61,48)
    Info:      setup  0.00  4.88 Source take_beaten_TRELLIS_FF_Q.DI
    seed 4: slot number of the track address into the set/reset input, 4.58 ns
    Info:      setup  0.29  4.58 Source track_address_TRELLIS_FF_Q_4.LSR

nextpnr reports 4,738 TRELLIS_COMB, 5,359 TRELLIS_FF and 28 TRELLIS_RAMW for version 6. The kept list of af3f897 was run with the same commands on seeds 1 to 4 for the comparison below. It reached 193.09, 187.51, 190.80 and 195.39 MHz with 8,573 TRELLIS_COMB, and its worst paths were the slot comparison and the direct comparisons chained to five LUTs (seeds 1 to 3, 5.18 to 5.33 ns) and the borrow chain of the slot search (seed 4).

| | af3f897 | Working tree |
|---|---|---|
| LUT4 equivalents (Yosys) | 8,259 | 4,383 |
| Flip-flops | 7,173 | 5,359 |
| Candidates in flight | 11 | 4 |
| Masked variants | 8 per flag | 2 per flag |
| fmax, seeds 1 to 4 (MHz) | 193.09, 187.51, 190.80, 195.39 | 215.10, 214.55, 205.00, 218.29 |
| Header after the last combination (cycles) | 39 | 38 |

The kept list is still more than twice the 2,000 LUTs of the requirements' row, which also holds the track link. The compare of one candidate with 48 slots alone needs about 2,600 LUT4 equivalents at one candidate per cycle (34 LUT4 for six 8-bit equalities and the half counts, and 10 CCU2C for the χ² test, per slot), and the slot contents are 3,264 flip-flops. Meeting the row would need a slower compare or fewer slots, which the rate and the 48 cap rule out.

The working tree passes every test of the unit with `FIT_BUILD=build/fit-dup`: `make fit-lint`, `fit-init-check`, `fit-sim` (14 cases, the corrupted reference caught), `fit-model-sim` (1), `fit-cases` (13 model cases, bit-exact), `fit-duplicates` (17 cases, also with `--seed 2` and `--seed 3`), `fit-netlist-sim` (5 cases on the generic netlist) and `fit-mutants` (10 of 10 planted faults caught). Two hazard cases were added to `tb/fit/run_duplicates.py`: a take-over of two slots followed by two more tracks after every pair of gaps from 0 to 5 cycles (idle or filled with new tracks), and take-over chains whose halves are copied from the last four tracks at full rate. Both also pass on the kept list of af3f897. The seven planted faults of the kept list were planted again in the new RTL with the same intent (a variant without the kill of the candidate one ahead, the flags of two distances swapped, the variants of two outcomes swapped, a wrong kill test for the candidate three ahead, the tie rule, the window after an end marker, the emptied slots left in the output list). The wrong kill test of the candidate three ahead (fault 3) escaped the earlier cases and is caught only by the take-over chains:

    ok   fault 3 caught: take-over chains of halves copied from the tracks just before, full rate: event 145: filled 000000000007, expected 000000000003

## Results per seed

Before is the unit at 1dd423a, the last commit that changed rtl/fit. After is the working tree with the pipelined kept list, the registered products and squares, and the cut in the fitters (runs 40 to 43 below).

| Seed | Before (1dd423a) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 144.24 (run 16) | 186.64 | χ² field of the track word: the fitter selected by turn, then the saturation check into the register's set input, 4 LUTs, 5.36 ns |
| 2 | not run | 193.20 | stage 0 slot comparison: a quarter copy of the candidate, 1.50 ns route, through a layer match chained to three LUTs and the count, 5.18 ns |
| 3 | not run | 194.21 | clamp of a constraint: range groups, the all-zeros flag and a shared OR before the output bits, 4 LUTs with 1.35 and 1.08 ns routes, 5.15 ns |
| 4 | not run | 201.29 | met: the slot set copy through the 48-bit borrow chain into the kept list, 4.97 ns |

## Kept list

This section and the runs below describe the kept list up to af3f897, which the working tree replaces (Duplicate removal rebuilt, above).

At 1dd423a the kept list decided each candidate against the list left by the one before, in one cycle. The reduction over the 48 slots (does the candidate have a duplicate, is it beaten) fed the next decision's filled bits (run 16):

    Info:   clk-to-q  0.40  0.40 Source duplicates.filled.Q
    ...  four LUT levels of the reduction with the pending candidates ...
    Info:      logic  0.18  6.20 Source duplicates.filled_next.F
    Info:    routing  0.73  6.93 Net duplicates.filled_next[24] (108,50) -> (108,52)

The decision is now split from the reduction. Stage 2 masks the duplicate flags of every slot and of every pending track for each of the eight outcomes of the three candidates ahead (take-over or not), stage 3 reduces each variant over the filled slots, stage 4 keeps the four variants that match the two decisions already made, and stage 5 picks one with the decision of the cycle before. The loop from one decision to the next is three LUT levels and no longer appears in any run. A slot joins the filled bits nine cycles after its decision, once every candidate that meets those bits has compared the slot's new contents, so the tracks decided in between are handled by direct comparisons and an alive bit. The stages and the hazards are listed in rtl/fit/README.md.

The hazards are covered by `tb/fit/run_duplicates.py` (`make fit-duplicates`), which drives `fit_duplicates` at full rate and compares the slots, track words, count and track overflow of every event with the model's `Emulator.remove_duplicates`. Its cases are back-to-back duplicates (better, worse, tied), chains through different layers at every distance from 0 to 13 cycles, the replacement of two slots followed by a duplicate of the replacement (better, worse, tied, or sharing only with the emptied slot), a pending track killed and then met by a duplicate of it alone, two old slots replaced and then met by tracks that share only with the emptied ones, the 48th and 49th track at full rate and spaced, event ends with and after the last candidate, and random events at every share threshold. The same 15 cases also pass on the kept list of 1dd423a. Each of seven planted faults in the forwarding and the masks (`make fit-mutants`) fails the hazard cases, for example the variant that assumes a take-over one cycle ahead without that take-over's mask:

    ok   fault 0 caught: two old slots replaced, then tracks sharing only with the emptied slots, at every distance: event 1: filled 000000007ffd, expected 00000000fffd

## Fitter and cut

The fitter alone met 200 MHz at 1dd423a (run 1). In the unit, as in full run 4, the multipliers are placed in the DSP rows near their constant RAMs, and the route from a multiplier output to its adder was the worst path (run 24):

    Info:   clk-to-q  0.58  0.58 Source fitter[1].fitter.row[1].layer[1].multiplier.multiplier.P32
    Info:    routing  4.62  5.20 Net fitter[1].fitter.products[284] (114,58) -> (56,57)
    Info:      logic  0.35  5.55 Source fitter[1].fitter.sum01[1]_TRELLIS_FF_Q_DI_CCU2C_S1_1$CCU2_COMB0.FCO

The 18 products of a fitter are now registered in the fabric before the adders, which adds a cycle (the result follows the start by 20 cycles) and 612 registers per fitter. The squares had the same problem in run 37 (3.88 ns from the square multiplier to its adder) and are registered too, with the two squares added to the accumulated χ² in one step, so that the latency stays the same. The clamp of the sums was six LUT levels in runs 34 and 35. It is now written as three, and ABC makes four of it in run 42. The χ² cut is applied in the fitters, both cuts at once, and the unit picks the flag by the mask, because selecting the fitter by turn before a 20-bit comparison was 6.48 ns (run 26). The fitter alone still meets its target with these changes, at 255.62 MHz (`make fit-ooc-fitter`, run 44).

## Runs of the new tree

The runs were made on the working tree, with the kept list alone (`fit_duplicates`) or the whole unit, seed 1 unless given. Each row names the change made before the run.

| Run | Top | Change | fmax (MHz) | Worst path |
|---|---|---|---|---|
| 17 | fit_duplicates | variant pipeline, first version | 185.39 | direct comparison fed by the stage 8 stubs, which also fan out to every slot's write, 4 LUTs, 5.39 ns |
| 18 | fit_duplicates | written stubs from a copy, layer matches registered in stage 0 | 189.72 | count of six layer matches in stage 1, 5 LUTs, 5.27 ns |
| 19 | fit_unit, seed 2 | same tree | 173.37 | duplicate and beaten flags of the candidates ahead, 6 LUTs, 5.77 ns |
| 20 | fit_duplicates | halves counted in stage 0 again | 188.47 | beaten flag behind the duplicate flag, 5 LUTs, 5.31 ns |
| 21 | fit_duplicates | beaten flags formed in stage 2 | 172.15 | alive bit through a pending track's gate into the 48-slot set, 5 LUTs, 5.81 ns |
| 22 | fit_duplicates | pending slots gathered beside stage 5 | 169.52 | event number of the filled entry through the fill into the filled bits, 5 LUTs, 5.90 ns |
| 23 | fit_duplicates | stale flag from the end flags | 180.15 | stage 3 reduction chained by ABC, 5 LUTs, 5.55 ns |
| 24 | fit_unit | tree of run 21 | 167.67 | multiplier output to its adder, 4.62 ns route, 5.96 ns |
| 25 | fit_duplicates | stage 3 tree as kept nets | 179.02 | end flags through the chained variants, 5 LUTs, 5.59 ns |
| 26 | fit_unit, seed 3 | products registered | 154.39 | fitter selected by turn, then the 20-bit cut, 6.48 ns |
| 27 | fit_duplicates | end mask in stage 1, beaten flags as kept nets | 191.98 | slot comparison from the candidate broadcast to 48 slots, 4 LUTs, 5.21 ns |
| 28, 29 | fit_unit, seeds 1, 2 | a copy of the candidate per quarter of the slots, cut in the fitters | 160.28, 143.99 | delay-line read address subtraction and its fanout to the DPR16X4, 6.24 and 6.95 ns |
| 30, 31 | fit_unit, seeds 2, 3 | read pointers as counters | 185.94, 174.31 | seed 2: gate of a pending track into its slots, 4 LUTs, 5.38 ns. Seed 3: slot set through the borrow chain into the kept list, 5.74 ns |
| 32 to 35 | fit_unit, seeds 1 to 4 | pending slots as kept pairs, borrow chain on its own copy of the set | 187.86, 179.28, 176.40, 181.36 | seed 1: direct comparison, 5 LUTs, 5.32 ns. Seed 2: sum of six byte counts at an event end, 5.58 ns. Seeds 3, 4: clamp of a constraint, 6 LUTs, 5.67 and 5.51 ns |
| 36 to 39 | fit_unit, seeds 1 to 4 | layer matches as kept nets, count in two steps, clamp in three levels | 189.14, 179.95, 183.18, 183.18 | seed 1: kill of the last decision through the alive bit and a gate into the pending slots, 5.29 ns. Seed 2: square multiplier to its adder, 3.88 ns route, 5.56 ns. Seed 3: stage 1 flag, 2.94 ns route, into the chained pending variants, 5.46 ns. Seed 4: slot comparison chained to four levels, 5.46 ns |
| 38a | fit_duplicates | gates registered a cycle early (`make fit-ooc-duplicates`) | 191.83 | stage 1 flag, 2.14 ns route, into the chained slot variants, 5.21 ns |
| 40 to 43 | fit_unit, seeds 1 to 4 | squares registered (`make fit-ooc`) | 186.64, 193.20, 194.21, 201.29 | see Remaining paths |
| 44 | fit_fitter | tree of run 40 (`make fit-ooc-fitter`) | 255.62 | met |

Three kinds of fix are workarounds for the flow. ABC maps wide AND-OR trees and range checks into chains of five or six LUT levels, so the levels of a tree are kept nets (`(* keep *)`). Yosys merges identical registers even with a keep attribute, so the four copies of the compared candidate load on four different conditions, the written stubs load for candidates only, and the copy of the slot set for the borrow chain loads for kept candidates only. The data of the cycles in which a copy does not load is never used.

## Remaining paths

Seed 1 (run 40) ends in the unit's track word. The χ² of the fitter picked by turn is checked for saturation on its way into the word, and Yosys maps the saturation onto the register's set input:

    Info:   clk-to-q  0.40  0.40 Source fitter[2].fitter.result_chi2_TRELLIS_FF_Q_16.Q
    Info:    routing  0.88  1.28 Net fit_chi2[56] (95,59) -> (95,56)
    ...  three LUT levels of the turn selection and the saturation check ...
    Info:    routing  0.68  5.07 Net out_chi2_LUT4_Z_17_D_LUT4_C_Z_LUT4_D_Z (94,57) -> (91,59)
    Info:      setup  0.29  5.36 Source cut_word_TRELLIS_FF_Q_1.LSR

It can be fixed like the cut, with the saturated 10-bit field formed in the fitter. Seed 3 (run 42) ends in a clamp, where ABC put the OR of the two range flags into a LUT of its own, one level more than intended:

    Info:   clk-to-q  0.40  0.40 Source fitter[3].fitter.total[1]_TRELLIS_FF_Q_17.Q
    Info:    routing  0.88  1.28 Net fitter[3].fitter.constraint_sum_a[17] (46,57) -> (47,56)
    Info:      logic  0.18  2.24 Source fitter[3].fitter.range_all_LUT4_Z_3.F
    Info:    routing  1.35  3.59 Net fitter[3].fitter.range_all[3] (47,56) -> (60,50)
    Info:    routing  1.08  4.85 Net fitter[3].fitter.range_all_LUT4_D_1_Z[2] (60,50) -> (60,38)
    Info:      logic  0.18  5.03 Source fitter[3].fitter.range_all_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z_4.F

Seed 2 (run 41) ends in the stage 0 slot comparison, where the layer match of a slot is chained to three LUT levels instead of two:

    Info:   clk-to-q  0.40  0.40 Source duplicates.quarter_mask[0]_TRELLIS_FF_Q_1.Q
    Info:    routing  1.50  1.90 Net duplicates.quarter_mask[0][1] (97,32) -> (96,36)
    ...  three LUT levels of the layer match ...
    Info:    routing  1.12  4.88 Net duplicates.slot_shared[19] (96,36) -> (92,39)
    Info:      logic  0.18  5.06 Source duplicates.slot_count[3]_TRELLIS_FF_Q_3_DI_LUT4_Z.F

Seed 4 (run 43) meets 200 MHz. Its worst path is the borrow chain of the slot search, from 1.64 to 3.17 ns in the chain, then a 1.11 ns route to the kept list:

    Info:   clk-to-q  0.40  0.40 Source duplicates.slot_choice_TRELLIS_FF_Q_47.Q
    ...  the 48-bit borrow chain, ending at (113,50) ...
    Info:      logic  0.18  4.46 Source duplicates.kept_list_next_LUT4_Z_40.F
    Info:    routing  0.51  4.97 Net duplicates.kept_list_next[45] (118,52) -> (118,53)

The kept list alone (run 38a) ends in stage 2:

    Info:   clk-to-q  0.40  0.40 Source slot_duplicate[2]_TRELLIS_FF_Q_33.Q
    Info:    routing  2.14  2.54 Net slot_duplicate[2][32] (66,55) -> (89,45)
    Info:      logic  0.18  2.72 Source slot_beaten_LUT4_Z_12.F
    Info:      logic  0.18  3.49 Source variant_beaten[4]_TRELLIS_FF_Q_2_DI_LUT4_Z.F
    Info:      logic  0.18  4.34 Source variant_beaten[6]_TRELLIS_FF_Q_32_DI_LUT4_Z.F
    Info:      logic  0.18  5.09 Source variant_beaten[6]_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_Z_12.F
    Info:    routing  0.12  5.21 Net variant_beaten[6]_TRELLIS_FF_Q_DI_LUT4_D_Z[32] (89,42) -> (89,42)

A keep attribute fixes the shape of a tree but not of a flat cone. The eight variants of stage 2, each a function of four registers, are built by ABC from one another in a chain of three or four LUTs. A likely cause is that ABC recovers area on every cone that stays within the depth of its deepest cone, which the carry chains set (the 48-bit borrow of the slot search, the 34-bit adders of the fitters). This was not checked. The next steps to try are to cut the borrow chain into halves, so that the depth target falls, and to compute each variant from its own kept mask nets. Three rounds of fixes were run on the unit with all four seeds (runs 32 to 35, 36 to 39 and 40 to 43).

## Utilization

Runs 40 to 43 (nextpnr) and the synthesis counts (Yosys, LUT4 plus two per CCU2C), against the requirements' estimates:

| Part | LUT4 | FF | EBR | MULT18X18D | Requirements |
|---|---|---|---|---|---|
| One fitter | 870 (234 LUT4, 318 CCU2C) | 2,040 | 11 | 20 | |
| Four fitters | 3,480 | 8,160 | 44 | 80 | 8,000 LUTs, 32 EBR, 96 multipliers |
| Duplicate removal (`fit_duplicates`) | 8,199 (6,947 LUT4, 626 CCU2C) and 28 DPR16X4 | 7,173 | 0 | 0 | 2,000 LUTs and 2 EBR with the track link |
| Duplicate removal, nextpnr run 38a | 8,625 TRELLIS_COMB and 28 TRELLIS_RAMW | 7,173 | 0 | 0 | |
| Duplicate removal rebuilt (`make fit-duplicates-resources`, working tree) | 4,271 (3,159 LUT4, 556 CCU2C) and 28 DPR16X4 | 5,359 | 0 | 0 | |
| Duplicate removal rebuilt, nextpnr version 6 | 4,738 TRELLIS_COMB and 28 TRELLIS_RAMW | 5,359 | 0 | 0 | |
| Unit | 12,379 (8,517 LUT4, 1,931 CCU2C) and 102 DPR16X4 | 16,397 | 46 | 80 | |
| Unit, nextpnr runs 40 to 43 | 13,601 TRELLIS_COMB and 102 TRELLIS_RAMW | 16,397 | 46 | 80 | |
| Unit at 1dd423a, nextpnr run 16 | 11,078 TRELLIS_COMB and 74 TRELLIS_RAMW | 12,012 | 46 | 80 | |

The fitter counts are from Yosys on `fit_fitter` alone, the unit counts from the synthesis of runs 40 to 43, and the duplicate removal from `make fit-ooc-duplicates`. The result writer is unchanged (273 LUT4, 26 DPR16X4, 415 FF and 2 EBR at 854f9c9).

The kept list is four times the estimate for duplicate removal and track link. Its 48 slot comparators with their 20-bit χ² comparisons, the eight variants of the reduction for the duplicate and the beaten flags (768 masked flags each and their trees), the 11 direct comparisons and the slot contents (3,264 registers) make up most of it. The fitters take 20 multipliers each instead of 24, and 11 EBR each, 44 against the estimate of 32.

## Latency

`make fit-latency` runs one event at full rate and counts the clock edges from the last combination to the header and to the last track word:

| Tracks | `comb_end` | Header | Last word | Header at af3f897 | Last word at af3f897 | Header at 1dd423a | Last word at 1dd423a |
|---|---|---|---|---|---|---|---|
| 1 | with the last combination | 38 | 39 | 39 | 40 | 35 | 36 |
| 10 | with the last combination | 38 | 48 | 39 | 49 | 35 | 45 |
| 48 | with the last combination | 38 | 86 | 39 | 87 | 35 | 83 |
| 48 | one cycle later | 39 | 87 | 40 | 88 | 36 | 84 |

The working-tree figures are from `make fit-latency FIT_BUILD=build/fit-dup` with the rebuilt kept list. The specification's budget for the fit, the duplicate removal and the results to the framer is 40 core cycles. The header arrives 38 cycles after the last combination when `comb_end` comes with it. The rebuilt kept list writes its tracks three cycles earlier than before, but the count of the ended list takes one cycle more, so the header gains one cycle. The last track word follows the header by one cycle per track, so with 48 tracks it arrives 86 cycles after the last combination, 46 over the budget. The budget is met only if it counts to the header, which is the word the framer needs to start the frame. The specification (Latency and cycle budget) gives the worst case with the measured 86 cycles at 150 and 125 MHz.

## Earlier runs

The runs before the kept list was rebuilt, at the commits named:

| Run | Commit | Top | fmax (MHz) | Worst path |
|---|---|---|---|---|
| 1 | cc4730e | fit_fitter | 257.27 | met |
| 2 | cc4730e | fit_unit | 118.79 | kept-list decision to filled bits, 10 LUTs, 8.42 ns |
| 3 | cc4730e | fit_writer | 161.76 | 48-bit slot search to the RAM address, 6.18 ns |
| 4 | 6d1767c | fit_unit | 109.45 | stage A stub comparison to the duplicate flags, 8 LUTs, 9.14 ns |
| 5 | 8f1bdc6 | fit_duplicates | 136.80 | pending slot through the borrow chain to the written slot, 7.31 ns |
| 6 | cf077a8 | fit_duplicates | 142.84 | shared-layer count to the patched duplicate flag, 7 LUTs, 7.00 ns |
| 7 | cf077a8 | fit_unit | 140.43 | filled bits through the 48-slot reduction to the next filled bits, 7 LUTs, 7.12 ns |
| 8 | 506dc8d | fit_duplicates | 143.45 | stage R borrow chain to the stage A2 patch, 6.97 ns |
| 9 | 9e82db3 | fit_duplicates | 137.16 | stage R choice, borrow chain and pending mux, 7.29 ns |
| 10 | fdbd362 | fit_duplicates | 137.49 | direct comparison with the candidate ahead, 9 LUTs, 7.27 ns |
| 11 | c127da7 | fit_duplicates | 148.74 | 48-slot reduction to the new-slot choice, 5 LUTs and a set/reset input, 6.72 ns |
| 12 | c127da7 | fit_unit | 150.56 | decision flags of the last cycle through the new-slot choice, 6 LUTs and a set/reset input, 6.64 ns |
| 13 | 08cec95 | fit_duplicates | 165.43 | slot count to the patched beaten flag, 6 LUTs, 6.05 ns |
| 14 | 854f9c9 | fit_duplicates | 171.64 | duplicate flags through the 48-slot reduction to the new-slot decision, 5 LUTs, 5.83 ns |
| 15 | 854f9c9 | fit_unit | 152.56 | constant write address through the slot search of the write decode, 7 LUTs and a set/reset input, 6.55 ns |
| 16 | 1dd423a | fit_unit | 144.24 | filled bits through the 48-slot reduction and the take-over to the next filled bits, 7 LUTs, 6.93 ns |

### Placement at 1dd423a

A second nextpnr run with `--write` on the netlist and seed of run 12 gives the placement (`python3 tb/fit/placement.py build/fit/placed_unit.json`). nextpnr keeps each fitter's constant RAMs in two EBR rows within about 25 columns, but spreads its 20 multipliers over the DSP rows 34 and 58 across up to 90 columns, and the four fitters interleave:

| Owner | Cell | Count | Columns | Rows |
|---|---|---|---|---|
| fitter 0 | DP16KD | 11 | 64 to 87 | 22, 46 |
| fitter 0 | MULT18X18D | 20 | 58 to 106 | 34, 58 |
| fitter 1 | DP16KD | 11 | 37 to 58 | 22, 46 |
| fitter 1 | MULT18X18D | 20 | 23 to 92 | 34, 58 |
| fitter 2 | DP16KD | 11 | 37 to 55 | 46, 70 |
| fitter 2 | MULT18X18D | 20 | 14 to 92 | 58 |
| fitter 3 | DP16KD | 11 | 60 to 87 | 46, 70 |
| fitter 3 | MULT18X18D | 20 | 27 to 115 | 58 |
| writer | DP16KD | 2 | 71 to 75 | 70 |

The constant RAM to multiplier paths run from a register to a register with no logic between them (EBR output register to DSP input register), so they tolerate the spread better than a logic path would. Whether every fitter path of the unit reaches 200 MHz is not known, because nextpnr names only the worst path, which is in the list. In the full design, where the match engines take most EBR rows, the spread will cost more, and a placement constraint per fitter is the fix to try first.


## Not checked

The rebuilt kept list was run out of context alone. The whole unit (`make fit-ooc`) and the full design were not run with it, so its timing beside the fitters and its effect on the full-design routing are not known. The stage 1 compare and the stage 2 trees rely on keep attributes, which fix the shape of the cones in this Yosys version only. Hold was not checked.

Seeds 2 to 4 of 1dd423a were not run. After runs 40 to 44 the loop index of the gate registers in `fit_duplicates` was renamed, because Yosys kept a dead register for an index shared by two processes and warned of conflicting drivers. The logic is the same, and the runs were not repeated. Hold was not checked. The DSP block's internal path between its registers is not in nextpnr's timing model. Only the worst path of each run is reported, so the margin of the other paths is not known. The unit was not run in the full design.

## Whole fit unit after the new duplicate removal

`make fit-ooc FIT_SEED=n` on commit 4dd44d1 (the rebuilt duplicate removal
inside the fit unit), seeds side by side on a loaded machine:

| Seed | Before (af3f897) | After (4dd44d1) |
|---|---|---|
| 1 | 186.64 MHz | stopped with 79 arcs left after 1,869 s of routing |
| 2 | 193.20 MHz | 186.46 MHz |
| 3 | 194.21 MHz | 179.99 MHz |
| 4 | 201.29 MHz | 185.87 MHz |

The duplicate removal alone meets 200 MHz on four seeds, but the whole unit
is slower than before on every seed that finished, and seed 1's router spent
its last half hour on a few arcs around the multipliers. The better figures,
those of af3f897, stay in the known issues. The limiting paths were not
analysed in this round.
