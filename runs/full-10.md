# Full run 10: left link clock below target

Command: `git clone` of commit 0e4595c, then `make full` (seeds 1 to 4 and the
fallback). The run carries the link, framer and register changes: one end
marker per header in the lane receivers, the sync lane's boundary counted once
its number has arrived, the layer merge's once-per-event lane check and the
close held to mid-period, the framer's record of the last framed event, VERSION
1.1, and the DCCA on the four small clocks.

Every clock net is routed now. Seeds 2 and 3 took all ten clocks onto global
networks 0 to 9, with clk_host on 4 and clk_core on 5, as in the trial of run 9.

| Clock, MHz | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_core | 150 | 126.25 | 142.11 |
| clk_host | 125 | 112.36 | 103.86 |
| clk_link_left | 125 | 120.64 | 126.65 |
| clk_link_right | 125 | 140.02 | 139.45 |
| clk_sdram | 100 | 143.76 | 140.94 |

Seeds 2 and 3 placed in 318 and 355 s and routed in 602 and 465 s. Seeds 1
and 4 crawled through their last arcs (seed 1 had 141 left after 2,014 s of
routing, seed 4 had 70 left after 1,359 s and printed nothing more). They were
stopped once run 11 had its first seeds, so they have no figures.

## Cause

The left link clock met 138 to 149 MHz in run 9 and fell to 120.64 MHz on
seed 2. Its worst path starts at the left side's tick register in the period
crossing, placed at column 87, and runs 2.83 ns across the device to layer 2
at column 28, then through the position's next value and the window compare
into window_held:

```
clk-to-q  0.40  0.40 Source datapath.left_period.target_tick_TRELLIS_FF_Q.Q
routing   2.83  3.23 Net datapath.tick_left (87,40) -> (28,42)
...
setup     0.00  8.29 Source datapath.layers[2].link.merge.window_held_TRELLIS_FF_Q.DI
```

With the new window logic the tick reaches the position, period_end,
check_due and window_held registers of every layer through the position's next
value, and its source register was placed far from the left layers.

## Fix

Commit d981479 takes the tick and the phase through a register beside each
layer merge before the position and window logic. The position loads its tick
value a cycle later, one higher, so the count does not change. The link
testbench, the window sweeps from 0 to 63 on three skew sets, the top-level
fault and configuration-write cases, ci_short and dead_lane pass with it. Full
run 11 is the run of that commit.
