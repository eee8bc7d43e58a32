# Full run 7: every unit in place after the removals

Command: `git clone` of commit a47eef5, then `make full` (seeds 1 to 4, seed 1
committed, and the fallback image, side by side). This is the first full run
after the removals of repeated work (runs/resources.md, "Whole design after
the removals") and the first with the floorplan of the fitters
(doc/floorplan.rst). A fifth job placed and routed the same netlist with seed
1 and no floorplan, for comparison.

## Place and route

| Figure | Run 5 (af3f897) | Run 7 (a47eef5) |
|---|---|---|
| LUT4 after packing | 59,839 (71 %) | 48,074 (57 %) |
| Flip-flops | 54,629 (65 %) | 44,446 (53 %) |
| EBR | 139 | 140 |
| SA placement | 864 to 1,164 s | 571 to 701 s |
| Router1 | not finished after 2 h | 843, 1,013, 1,174 and 1,138 s |
| Whole place and route | | 2,052 to 2,477 s |

The design now routes in 14 to 20 minutes on every seed.

## Clocks

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 1, no floorplan |
|---|---|---|---|---|---|---|
| clk_core | 150 | 133.42 | 135.61 | 127.11 | 128.68 | 134.23 |
| clk_host | 125 | 110.49 | 110.31 | 106.08 | 106.41 | 117.34 |
| clk_link_left | 125 | 125.63 | 127.15 | 125.61 | 117.05 | 115.37 |
| clk_link_right | 125 | 101.10 | 101.07 | 101.53 | 99.26 | 101.21 |
| clk_sdram | 100 | 142.98 | 139.26 | 140.92 | 133.83 | 138.27 |
| rgmii_rx_clk | 125 | 214.59 | 201.41 | 228.47 | 201.78 | 203.25 |
| ref_clk, probe clocks | 125 | pass | pass | pass | pass | pass |

The floorplan made no clear difference to the clocks, so it was kept for the
fitters' wire length and not counted on for timing.

The worst paths of the link and host clocks began at registers that change
only on a host write:

```
  9.89 ns  clk_link_right  registers.right_config.value_target -> layers[3].link.merge (window adders)
                           -> layers[4].link.lanes[1].receiver.crc CE
  7.96 ns  clk_link_left   registers.left_config.value_target -> layers[0].link.lanes[0].receiver.crc CE
  9.05 ns  clk_host        arbiter.bus_address -> registers.crossing_data LSR
  7.49 ns  clk_core        registers.core_config.value_target -> fit.duplicates.view_dup (seed 1)
  7.37 ns  clk_core        stubs.layers[2].layer.s1_stub -> stubs.layers[2].layer.open_hits (seed 2)
```

Each layer merge computed its header window from the side's setting, and
since every layer of a side has the same inputs, synthesis kept one copy of
that logic and drove every lane of the side from it. The register file
decoded the memory windows straight from the arbiter's address register. On
seeds 2 to 4 and without the floorplan, clk_core was limited inside the stub
path, 8 LUT levels from the stub register to the open-hit count, which meets
194.6 to 201.9 MHz out of context (runs/ooc-stub.md) and spreads over about
20 rows in the full device.

## Checks

* Hold could not be checked on the operational image. nextpnr wrote the
  routed JSON with an empty ROUTING attribute for `$glbnet$clk_core` and
  `$glbnet$clk_host` on every seed and on the run without the floorplan,
  while the other global clocks carry their routing, so
  `flow/full_report.py` stopped with "clock net $glbnet$clk_core has a
  malformed ROUTING attribute". The fallback image of the same run passed
  its hold check (clk_host 0.20 ns, receive clock 0.26 ns).
* Crossings: 1,248 passed and 309 failed on every seed. 300 were spy words
  read in the SDRAM clock from rings and a slot table written in the core
  and link clocks, which no rule stated, 8 the spy capture settings reaching
  a synchronous reset, and 1 the right side's probe toggle, which reached
  its falling-edge sampler in 1.48 to 2.12 ns against 1.0 ns because the
  placer put the two ten tiles apart.
* The bitstream of seed 1 packed and the 16 MB flash image was assembled.
  The fallback image met every clock (clk_host 144.32 MHz), its hold check
  and its crossings, and packed with `--bootaddr 0x400000`.

## What followed

Commit ac55277 registers the window edges and the window flag in each layer
merge, holds the sharing setting beside the duplicate compare and takes the
register-bus address into registers beside the register file's decoders.
Commit d122bc1 states the spy crossings in constraints/crossings.txt and
holds each side's phase detector in a small region. Both went into full run 8.
Rechecked with the new rules on seed 1 of this run, the crossing check gives
1,556 passed and 1 failed (the probe toggle).

The placement of seed 1 is in full-7.png (match blue, fit red, stub path
orange, links green, host side purple, register file yellow).
