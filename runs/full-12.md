# Full run 12: design 1.2

Command: `git clone` of commit 889a3ed, then `make full` (seeds 1 to 4, seed 1
committed, and the fallback image, side by side). Against run 11 it changes
the framer, which holds back a prepare point that falls inside a frame still
on the track lanes, and the left side's tick, which the period counter now
sends four cycles ahead through the period crossing. VERSION reads
0x80000102.

## Place and route

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| SA placement, s | 208 | 248 | 220 | 235 |
| Router1, s | 349 | 475 | 284 | 343 |
| Whole place and route, s | 790 | 956 | 737 | 811 |

Every seed finished, unlike runs 10 and 11. The design packs to
48,195 LUT4 (57 %) and 44,600 flip-flops, 67 LUT4 fewer than run 11. Every net
of the four seeds and of the fallback is routed (`flow/routed_nets.py`).

## Clocks and checks

| Clock, MHz | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 11 |
|---|---|---|---|---|---|---|
| clk_core | 150 | 134.43 | 125.88 | 106.73 | 139.45 | 132.35 to 139.66 |
| clk_host | 125 | 124.24 | 113.58 | 124.05 | 131.03 | 118.65 to 120.02 |
| clk_link_left | 125 | 134.08 | 136.57 | 139.98 | 155.76 | 151.63 to 153.70 |
| clk_link_right | 125 | 148.61 | 142.25 | 146.24 | 145.10 | 143.76 to 146.84 |
| clk_sdram | 100 | 137.87 | 137.01 | 143.86 | 134.17 | 141.88 to 144.13 |
| rgmii_receive_clock | 125 | 220.75 | 218.96 | 218.05 | 213.90 | 208.94 to 224.37 |

Seed 4 meets every clock but clk_core. clk_core is limited on every seed by
the stub path's path from a layer's stub register into its open-hit count
(7.17 to 9.37 ns, 15 to 17 steps), as in runs 8 to 11, and seed 3's placement
spread that path further. clk_host is limited by the register file's held
address into its read data (7.63 to 8.80 ns, 45 to 53 steps). The left link
clock's worst path on seeds 1 and 2 is the layer merge's close into the FIFO
write (7.32 and 7.46 ns), which run 11 placed tighter. None of these paths
changed in this run.

Hold passes on every clock of every seed, the worst being 0.15 ns at a block
RAM address, and the link phase is 0.34 to 0.36 ns on both sides against the
allowed 0 to 2 ns:

```
  $glbnet$clk_core     0.15 ns  (0.324 + 0.402 - 0.250 - 0.323)  datapath.core.fit.fitter[1].fitter.ram[9].constant_ram.ram.ram.ADB11  ok
  $glbnet$clk_host     0.20 ns  (0.324 + 0.450 - 0.250 - 0.323)  host.receiver.buffer.0.0.ADA11  ok
  left    0.340 to  0.360 ns  probe 0.474-0.484 ns, ... ok
  right   0.340 to  0.360 ns  probe 0.474-0.484 ns, ... ok
full_report: FAIL, 2 clock, hold or link phase check(s) failed      (seeds 1 to 3)
full_report: FAIL, 1 clock, hold or link phase check(s) failed      (seed 4)
```

The fallback passes every check: every clock (clk_host 140.96 MHz), hold,
100 of 100 crossings and `flow/routed_nets.py`.

## Crossings

1,555, 1,556, 1,556 and 1,554 of 1,557 crossing inputs pass on seeds 1 to 4.
The misses are the probe toggle's 1.0 ns bound, as in run 11:

```
seed 1  FAIL  clocks.right_start.fall_meta_TRELLIS_FF_Q.M  ... 1.48 ns <= 1.00 ns
seed 1  FAIL  clocks.right_start.rise_meta_TRELLIS_FF_Q.M  ... 1.16 ns <= 1.00 ns
seed 2  FAIL  clocks.right_start.fall_meta_TRELLIS_FF_Q.M  ... 1.16 ns <= 1.00 ns
seed 3  FAIL  clocks.right_start.fall_meta_TRELLIS_FF_Q.M  ... 1.89 ns <= 1.00 ns
seed 4  FAIL  clocks.left_start.fall_meta_TRELLIS_FF_Q.M   ... 1.47 ns <= 1.00 ns
seed 4  FAIL  clocks.left_start.rise_meta_TRELLIS_FF_Q.M   ... 1.18 ns <= 1.00 ns
seed 4  FAIL  clocks.right_start.fall_meta_TRELLIS_FF_Q.M  ... 1.15 ns <= 1.00 ns
```

The period crossing carries the early tick with the same flops as before, and
its event number passes its rule (`datapath.left_period.target_event`, 1.02 ns
on seed 1 against two link periods).

## End of the run

`make full` failed on the clock and crossing misses above and assembled the
bitstream of seed 1 and the 16 MB flash image:

```
full: fallback, rc=0 seconds=59
full_report: PASS, 0 clock, hold or link phase check(s) failed
  crossings: 100 passed, 0 failed
full: bitstream build/full/l1tf.bit
full: flash image build/full/flash.bin
full: FAIL, seeds 1 2 3 4, reports in build/full/seed*/
```

The placement picture is runs/full-12.png (seed 1).
