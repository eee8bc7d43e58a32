# Late frame after power-up

Every top-level run counted one frame in LATE_FRAMES. On ci_short it was the frame of event 00fe, the second of the three lead periods that the testbench sends before the case. The runs below are Verilator 5.046 builds of commit 703a3a4 with the working-tree changes to rtl/top/track_core.v and tb/top/, built like `make tests-top`, with a temporary `$display` trace of the sync link, the framer, the core's event closes and layer 3 on both sides of its FIFO, which is not kept. Each run is `python3 tb/top/run_top.py BINARY +verilator+quiet ARGS` with the arguments of tb/top/long.sh, three runs side by side.

## Cause

The counter phases on the first lead boundary, a few cycles after it, once the event number has arrived. The event that starts there (00fd) is never merged, because the layers start merging at the counter's first tick, and the framer prepares no frame for it. The first event that the layers close is 00fe, and the end word of layer 3 leaves its link at 550.24 µs.

The stub path had left its power-up reset at 1.44 µs. After every core reset it drops the words up to and including its first end word, because the link leaves out the stubs of the event that a reset cut and writes only its end word. At power-up the counter was not phased, so no event had been cut, and the dropped end word was that of the whole event 00fe. The core never closed 00fe. At its slot the framer found neither track buffer slot holding it and sent the frame empty with the late flag.

```
  1441666669 TRACE rst_core falls
545137671669 TRACE phased 1 count 6 tick_event 00fd
550089671669 TRACE tick event 00fe ticks 0
550241671669 TRACE2 layer 3 end word event 00fe lanes bad 11 fifo ready 1
550301666667 TRACE2 stub layer 3 end word event 00fe skip 1
555341666667 TRACE close event 00ff bad fff buffer 0
561385671669 TRACE prepare event 00fe found 00 valid 01 slots 00ff 0000 reset 0010 pos 162
top_tb: frame of event 00fe carries the late flag
```

The same drop follows every core reset that ends while the counter is not phased. A reference dropout holds both domains in reset, and in ref_dropout_a and ref_dropout_b the first event after the counter phased again was late as well (event 0069 in ref_dropout_a, prepared at 1,136.39 µs with no slot holding it). That frame falls in the periods that the scenario leaves free, so only LATE_FRAMES showed it.

## Fix

The core now puts one end word ahead of each layer's words after a core reset (track_core, the `filler` register), and the stub path drops that word instead. The first event after power-up is kept. After a core reset in mid-run, the event that the reset cut now closes in the core with no stubs, because the link wrote none of them after the reset, and the framer still sends its frame empty with the reset flag. In core_reset_1800ns the cut event fffb closes at 580.20 µs with an empty result, and its frame carries the reset flag as before:

```
576870654996 TRACE rst_core rises
577015000001 TRACE rst_core falls
580195000003 TRACE close event fffb bad 000 buffer 0
583708333333 TRACE result header fffb000000000000 last 1 slot 0
586385671669 TRACE prepare event fffb found 01 valid 01 slots fffb fff9 reset 1100 pos 162
```

The specification named the event at the phasing boundary as the first one closed. It is now the event that starts at the next boundary, and the output frames section states that LATE_FRAMES must stay at 0 from the first frame after the counter phases.

## Check

The top-level testbench now counts a frame with the late flag as bad, the lead frames included, except in the free periods of a link reset or a reference dropout, and ends with the check "no frame carries the late flag". On the unchanged RTL every run fails it. In the self-test a planted fault of the frame replay stand-in (`+replay_fault=13`, the late flag set on the first frame, outside the case) is caught as `late_flag caught: top_tb: frame of event 00ff carries the late flag` (`make tests-top-selftest`, 27 passed).

## Results

| Run | Before | LATE_FRAMES | Late frame | After | LATE_FRAMES |
|---|---|---|---|---|---|
| ci_short | 14 passed, 2 failed | 1 | 00fe | 16 passed, 0 failed | 0 |
| nominal | 14 passed, 2 failed | 1 | fff6 | 16 passed, 0 failed | 0 |
| busy | 14 passed, 2 failed | 1 | 1ffe | 16 passed, 0 failed | 0 |
| caps | 14 passed, 2 failed | 1 | 03fe | 16 passed, 0 failed | 0 |
| dr1_adjacent | 14 passed, 2 failed | 1 | 01fe | 16 passed, 0 failed | 0 |
| dr2_fullrate | 14 passed, 2 failed | 1 | 02fe | 16 passed, 0 failed | 0 |
| lane_order | 14 passed, 2 failed | 1 | 04fe | 16 passed, 0 failed | 0 |
| dup_chain | 14 passed, 2 failed | 1 | 05fe | 16 passed, 0 failed | 0 |
| lane_down | 14 passed, 2 failed | 1 | 06fe | 16 passed, 0 failed | 0 |
| config_change | 14 passed, 2 failed | 1 | 07fe | 16 passed, 0 failed | 0 |
| worst_walk | 14 passed, 2 failed | 1 | 08fe | 16 passed, 0 failed | 0 |
| core_reset_300ns | 15 passed, 2 failed | 1 | fff6 | 17 passed, 0 failed | 0 |
| core_reset_1800ns | 15 passed, 2 failed | 1 | fff6 | 17 passed, 0 failed | 0 |
| core_reset_3500ns | 15 passed, 2 failed | 1 | fff6 | 17 passed, 0 failed | 0 |
| core_reset_4700ns | 15 passed, 2 failed | 1 | fff6 | 17 passed, 0 failed | 0 |
| link_reset | 14 passed, 2 failed | 1 | fff6 | 16 passed, 0 failed | 0 |
| host_reset | 17 passed, 2 failed | 0 | fff6 | 19 passed, 0 failed | 0 |
| host_reset_sync_late | 17 passed, 2 failed | 0 | fff6 | 19 passed, 0 failed | 0 |
| ref_dropout_a | 14 passed, 2 failed | 2 | fff6 | 16 passed, 0 failed | 0 |
| ref_dropout_b | 14 passed, 2 failed | 2 | fff6 | 16 passed, 0 failed | 0 |
| sync_drop | 14 passed, 2 failed | 1 | fff6 | 16 passed, 0 failed | 0 |
| lane_retrain | 14 passed, 2 failed | 1 | fff6 | 16 passed, 0 failed | 0 |

The two failed checks before the fix are the new late-flag check and "every frame matches the model, CRC and slot", which counts the same frame. The host reset clears the counters, so LATE_FRAMES reads 0 there even before the fix. With the fix, no run prints a late frame. `make tests-top-replay` (11 cases), `tests-top-replay-icarus`, `tests-fourstate` and the lint of flow/top_test.sh also pass on the same tree.

Not run: `make tests-top-icarus`, the stub path's out-of-context timing and the full-size flow with the extra multiplexer on the layer FIFO outputs. The lead periods carry no data, so the rule that a lane whose header came before the first closed event's boundary is bad in that event is not exercised.
