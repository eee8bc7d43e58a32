# Full run 8: release 1.0

Command: `git clone` of commit 09112e8, then `make full` (seeds 1 to 4, seed 1
committed, and the fallback image, side by side). The run carries the fixes
that followed full run 7: registered window edges and window flag in each
layer merge, the sharing setting held beside the duplicate compare, the
register-bus address held beside the register file's decoders, and the spy
crossings stated in constraints/crossings.txt. Its RTL, constraints and flow
are those of release 1.0.

Two earlier starts of this run were stopped in placement. Each bound the
link phase detectors' slice cells to regions (every cell of each detector in
an 11 by 11 tile box, then the probe toggle and its two samplers in a 4 by 4
box), and with either table the static placer's strict legaliser ran for more
than seven minutes on all four seeds without finishing, where it takes
seconds otherwise. Those regions were taken out (doc/floorplan.rst).

## Place and route

| Figure | Run 7 (a47eef5) | Run 8 (09112e8) |
|---|---|---|
| LUT4 after packing | 48,074 (57 %) | 48,061 (57 %) |
| Flip-flops | 44,446 | 44,520 |
| SA placement | 571 to 701 s | 541 to 704 s |
| Router1, seeds 2, 3 and 4 | 1,013, 1,174 and 1,138 s | 881, 1,496 and 1,034 s |
| Whole place and route, seeds 2, 3 and 4 | 2,245, 2,445 and 2,477 s | 1,971, 2,747 and 2,127 s |

Seeds 1 and 3 routed their first 300,000 arcs as fast as the others but then
spent a long time on the last few hundred. Seed 3 finished after 1,496 s of
routing. Seed 1, the committed seed, had 173 arcs left after 1,468 s and was
still routing when this record was written, so `make full` had not yet reached
its reports. The figures below for seeds 2 to 4 come from the nextpnr logs and
from `flow/full_report.py --link-phase` and `flow/crossings.py` run by hand on
the routed designs with the scripts and rules of the run's commit.

## Clocks

| Clock | Target | Run 7 best | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 150 | 135.61 | 129.37 | 142.51 | 131.15 |
| clk_host | 125 | 110.49 | 122.34 | 111.15 | 118.54 |
| clk_link_left | 125 | 127.15 | 137.74 | 140.04 | 135.46 |
| clk_link_right | 125 | 101.53 | 137.21 | 144.22 | 140.55 |
| clk_sdram | 100 | 142.98 | 139.35 | 142.63 | 139.68 |
| rgmii_rx_clk | 125 | 228.47 | 191.06 | 192.75 | 203.25 |
| ref_clk, probe clocks | 125 | pass | pass | pass | pass |

Both link clocks now meet 125 MHz with 8 to 15 % to spare, so the registered
window and thresholds did what they were for. clk_host is 2 to 11 % short: its
worst paths are the arbiter's reset into the flash unit's write registers and
the held address into the crossing word's synchronous reset (9.0 ns in run 7,
8.2 to 8.4 ns now). clk_core stays limited inside the stub path, on the stub
register to open-hit path of one layer:

```
  clk_core  stubs.layers[3].layer.s1_stub -> stubs.layers[3].layer.open_hits  (seeds 2 and 4)
  clk_host  arbiter.rst -> flash.write_length LSR (seed 2)
  clk_host  registers.address_held -> registers.crossing_data LSR (seed 4)
```

## Checks

* Crossings: 1,555 of 1,557 pass on seed 2, 1,554 on seed 3 and 1,556 on
  seed 4. The spy rings and slot table now pass with their stated rules. The
  probe toggle still reaches its samplers late on every seed: 1.04 to 1.39 ns
  on the right and 1.13 to 1.69 ns on the left, against 1.0 ns.
* Hold could not be checked on the operational image: nextpnr again wrote an
  empty ROUTING attribute for `$glbnet$clk_core` and `$glbnet$clk_host`, so
  `flow/full_report.py` stops on them, as in run 7.
* The fallback image met every clock (clk_host 149.28 MHz, receive clock
  177.12 MHz), passed its hold check and packed with `--bootaddr 0x400000`.

## Not checked

Hold on the operational image, for the reason above. The probe toggle's
routed delay on the right side was not bounded by any region. The stub-path
fix that follows this release was not placed or routed.

The placement of seed 2 is in full-8.png (match blue, fit red, stub path
orange, links green, host side purple, register file yellow).
