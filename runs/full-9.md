# Full run 9: core and host clocks found unrouted

Command: `git clone` of commit 5fad03c (release 1.0 with the stub-path fix for
the extra combination after a capped event), then `make full` on a new machine
(seeds 1 to 4, seed 1 committed, and the fallback image, side by side). The run
was made to have figures for the stub-path fix at full size before the link
changes that followed.

## Place and route

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| SA placement, s | 264 | 287 | 318 | 322 |
| Router1, s | 519 | 700 | 434 | 389 |
| Whole place and route, s | 1,051 | 1,252 | 1,016 | 978 |

The design packs to 48,054 LUT4 (57 %) and 44,521 flip-flops. Every seed
finished this time, the committed seed among them, and the whole run took
about 31 minutes.

| Clock, MHz | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 150 | 146.89 | 132.52 | 140.90 | 136.80 |
| clk_host | 125 | 111.46 | 116.54 | 109.18 | 115.29 |
| clk_link_left | 125 | 142.07 | 148.77 | 138.73 | 138.22 |
| clk_link_right | 125 | 136.72 | 142.76 | 134.54 | 128.95 |
| clk_sdram | 100 | 132.66 | 139.33 | 142.53 | 141.42 |

Crossings: 1,555, 1,554, 1,556 and 1,556 of 1,557 checks pass, the misses
being the probe toggle's 1.0 ns bound as in run 8. The fallback passes every
check, with 100 of 100 crossings.

## Cause: two clocks without routing

`flow/full_report.py` stopped on every seed with "clock net $glbnet$clk_core
has a malformed ROUTING attribute", as in runs 7 and 8. The attribute of both
$glbnet$clk_core and $glbnet$clk_host is empty, and the bitstream shows why:
the slice clock muxes of their flip-flops have no arc (tile R64C26, for one,
sets CLK1.CLKMUX and has no CLK1 input), and the centre muxes carry only eight
global networks. The log names the cause:

```
Info: Routing globals...
Info:     routing clock net $glbnet$clocks.clk_probe_right using global 0
...
Info:     routing clock net $glbnet$clk_link_right using global 7
```

nextpnr-ecp5's global router (version 0.11.1, from its source and these logs)
gives a clock that also drives non-clock pins (block RAM, multiplier and PLL
inputs) only one of networks 0 to 7, and skips such a clock without a message
when none is left. It takes the buffers in the reverse of the order in which it
promoted them, smallest clock first, and a clock of clock pins alone takes the
lowest free network too. The two probe clocks, the SDRAM pin clock and the
RGMII receive clock took four of the eight, and clk_core and clk_host, last in
line, were left unrouted. The log still ends routing with "Routing complete."
and no warning. The operational bitstreams of runs 7, 8 and 9, release 1.0
among them, have no core or host clock, and the clk_core and clk_host figures
above and in runs 7 and 8 are timing of an unrouted clock.

## Fix

The four small clocks have their own DCCA in the RTL (rtl/top/clock_reset.v
and rtl/top/l1tf_top.v), so they are placed ahead of nextpnr's own buffers,
which are routed first and take networks 0 to 5. `flow/routed_nets.py` fails a
routed design with any net that has a driver and a load and no routing; it
finds exactly the two clocks among the 115,506 nets of seed 1 here, and `make
full` runs it on every seed and the fallback.

A trial of seed 1 on the working tree of commit 70dee94 with the buffer change
(committed in 1e317bb) routed all ten clocks, on networks 0 to 9:

```
routing clock net $glbnet$ref_clk$TRELLIS_IO_IN using global 0
routing clock net $glbnet$clk_sdram using global 1
routing clock net $glbnet$clk_link_left using global 2
routing clock net $glbnet$clk_link_right using global 3
routing clock net $glbnet$clk_host using global 4
routing clock net $glbnet$clk_core using global 5
routing clock net rgmii_receive_clock using global 6
routing clock net clk_sdram_pin using global 7
routing clock net clocks.clk_probe_right using global 8
routing clock net clocks.clk_probe_left using global 9
routed_nets: PASS, 0 unrouted
```

| Figure | Run 9 seed 1 | Trial seed 1 |
|---|---|---|
| clk_core, MHz | 146.89 (unrouted clock) | 136.76 |
| clk_host, MHz | 111.46 (unrouted clock) | 117.55 |
| Hold on the operational image | cannot run | passes on every clock, worst 0.15 ns on clk_core |
| Link phase check | not reached | 0.34 to 0.36 ns, ok on both sides |

With the clocks routed, the hold check of `flow/full_report.py` runs on the
operational image for the first time and passes.

The placement picture is runs/full-9.png (seed 1).
