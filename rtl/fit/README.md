# Fit unit

The fit unit takes the combinations of an event at up to one per cycle, fits each one with a linearized χ² fit, applies the χ² cut, removes duplicates into a list of 48 slots and sends the event's header and track words to the track link. The ports are those of the unit interfaces page (`fit_unit`), and every format is in the data formats page.

## Datapath

| Module | Job |
|---|---|
| `fit_unit` | input register, constant write decode, dispatch, side stream, cut and track word |
| `fit_fitter` | one fitter: 11 constant RAMs, 18 coefficient and 2 square multipliers, both χ² cuts |
| `fit_duplicates` | kept list of 48 slots, one candidate per cycle |
| `fit_writer` | queue of ended events, track word RAM, header and track words |
| `fit_constant_ebr`, `fit_track_ram`, `fit_ebr`, `fit_multiplier` | DP16KD and MULT18X18D with their output registers |

`fit_ebr` gives read data two cycles after the address, and an undefined word for a read of the word written in the same cycle.

Combinations are dealt round-robin in arrival order, so a fitter gets at most one every four cycles. Each fitter reads a third of a constant set per cycle, phase p holding parameter row p and constraint rows 4 + 2p and 5 + 2p, so phases 0 and 1 use φ and phases 2 and 3 use z. A phase needs 21 constants, which 11 RAMs of 512 × 36 deliver in one read at address 4·set + p. The 18 coefficient multipliers serve every phase and the two square multipliers take the two constraints of a phase, so a fitter has 20 multipliers and a combination uses 80 multiplications. The specification allows 24 per fitter. The four that are not needed are not instantiated.

A fitter's result follows its start by 20 cycles. The products and the squares are registered in the fabric before their adders, because a multiplier can be placed far from its adder, the coefficient multipliers near their constant RAMs. Each fitter compares its χ² with both cuts, and the unit picks the flag that the mask calls for. The stubs, mask and event ends travel beside the fitters in a delay line, so results leave in combination order.

## Kept list

The kept list takes one candidate per cycle and decides it against the list left by every candidate before it, as the data formats page prescribes. The decision needs the outcome of the decision in the cycle before, so the 48-slot reductions are computed ahead of time for every outcome of the three decisions ahead, and the decision itself only selects.

| Stage | Work |
|---|---|
| 0 | count the layers shared with every slot and with the 11 candidates ahead |
| 1 | duplicate flags per slot and per candidate ahead |
| 2 | for each of the 8 outcomes of the candidates in stages 3 to 5, mask the flags of the slots and of the pending tracks they would empty |
| 3 | reduce each variant over the filled slots and the alive pending tracks |
| 4 | pick the 4 variants that match the two decisions now known |
| 5 | pick one with the decision of the cycle before, then decide: new slot, take-over, drop or track overflow |
| 6 | the slots of every duplicate |
| 7 | the lowest of them is the slot of a take-over |
| 8 | write the slot contents and the track word |

A slot joins the filled bits nine cycles after its decision (stage 14). By then its contents were written in stage 8 and seen in stage 0 by every candidate whose flags meet the filled bits, so a flag never describes contents other than those of the filled slot. Until then the track is pending. The candidates behind it use their direct comparisons with it, and an alive bit tells whether a later take-over has emptied it. The hazards between neighbouring candidates are handled as follows:

| Hazard | Handling |
|---|---|
| a duplicate of the track kept one cycle before | direct comparison at distance 1, used in stage 5 |
| a duplicate of a track that one of the three candidates ahead emptied | the variant with that take-over has the slot or pending track masked |
| a duplicate of a pending track emptied earlier | its alive bit, cleared one cycle after the take-over |
| a take-over whose duplicates are pending | stage 6 takes their slots, or the whole slot set of the last two, whose lowest member is their slot |
| the 48th track one cycle ahead | the full flag counts the new track of the cycle before |
| an event end | the filled bits are cleared when the end reaches stage 6, the three candidates behind it ignore the filled slots, and pending tracks of the ended event are never filled |

A take-over can repeat the slot set of a pending track in stage 6. Its other members were emptied before, so they never count as kept.

The header of an event is on `result_data` 39 cycles after its `comb_end` (sampled 39 clock edges later), and its track words follow in the next cycles. `make fit-latency` measures it.

## Constants

The constants are written through `const_write` at `128·set + c`, into all four fitters at once. A write of c ≥ 84 is ignored, and so is every write during `rst`. The write reaches the RAMs three cycles after the port.

A fit reads its set in the four cycles after it starts. A write to that set in that time can give the fit any mix of old and new constants, and a read and a write of the same RAM word in one cycle give an undefined value. Write constants only while no combinations flow (between runs). A write to a set that no combination in flight uses does not disturb the fits.

In simulation the RAMs start with `INIT_FILE` (the model's data/constants.hex). Yosys cannot permute a `$readmemh` image into the RAM layout, and a RAM inferred without its output register reaches only 181 MHz, so in synthesis the contents come from `fit_constant_init.vh`, which `fit_constant_init.py` writes from data/constants.hex. `make fit-init-check` fails when the two differ. When the model's constants change, run:

    python3 rtl/fit/fit_constant_init.py data/constants.hex rtl/fit/fit_constant_init.vh

## Events and reset

Every `comb_end` gives exactly one header, also for an event without combinations. `comb_end` can come with the event's last combination or in any later cycle, and the next event's combinations can follow in the next cycle. The header's tracks field counts the filled slots, and its reset, sync_err and late flags are zero.

The writer keeps eight ended events, one track word bank each. It takes 1 + tracks cycles per event, so up to eight events can end within the time the writer needs for them. At one event per 5 µs period this never comes near. The testbench stops when a bank would be reused before it is sent.

A core reset clears every pipeline and queue and keeps the constants. The unit takes a combination in the first cycle after `rst` falls. Words of an event that were sent before the reset stay sent, so the track link must drop an event whose last word did not arrive before the reset. A word can appear on `result_write` in the first cycle of a reset, sent from before it.

## Tests

| Target | What it runs |
|---|---|
| `make fit-test` | lint, the synthesis-contents check, the testbench with random constants and with the model's constants, the model's cases in tests/cases, the kept-list hazard cases, planted faults |
| `make fit-netlist-sim` | generic synthesis with the DP16KD and MULT18X18D instances and the model's INITVAL contents, against the reference |
| `make fit-synth` | cell counts of one fitter and of the unit |
| `make fit-ooc-fitter`, `make fit-ooc` | out-of-context timing at 200 MHz |

The testbench (`tb/fit/run_fit.py`) builds each case with its own reference (`tb/fit/fit_reference.py`), runs it in Icarus and compares every candidate's fit, every result word and every last flag. The kept-list testbench (`tb/fit/run_duplicates.py`) drives `fit_duplicates` alone with the hazard cases above at full rate and at every distance, and compares every event's slots, track words, count and track overflow with the model's duplicate removal (`Emulator.remove_duplicates`).
