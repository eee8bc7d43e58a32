# Full run 11: design 1.1

Command: `git clone` of commit d981479, then `make full` (seeds 1 to 4, seed 1
committed, and the fallback image, side by side). Against run 10 it adds only
the register on the tick and phase in each layer merge. Its RTL, constraints
and flow are those of design 1.1, except the crossing rule of the RGMII
receive FIFO, which commit 075222a corrected after this run (below).

## Place and route

| Figure | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|
| SA placement, s | 457 | 336 | 440 |
| Router1, s | 496 | 489 | 639 |
| Whole place and route, s | 1,283 | 1,153 | 1,412 |

The design packs to 48,262 LUT4 (57 %) and 44,582 flip-flops. Seed 3 did not
finish routing (see the end). Every net of seeds 1, 2 and 4 and of the fallback is
routed (`flow/routed_nets.py`), with the ten clocks on global networks 0 to 9.

## Clocks and checks

| Clock, MHz | Target | Seed 1 | Seed 2 | Seed 4 | Run 10, seed 2 |
|---|---|---|---|---|---|
| clk_core | 150 | 132.35 | 139.66 | 138.06 | 126.25 |
| clk_host | 125 | 120.02 | 118.67 | 118.65 | 112.36 |
| clk_link_left | 125 | 151.63 | 153.70 | 151.79 | 120.64 |
| clk_link_right | 125 | 145.05 | 146.84 | 143.76 | 140.02 |
| clk_sdram | 100 | 141.88 | 143.33 | 144.13 | 143.76 |
| rgmii_receive_clock | 125 | 213.72 | 224.37 | 208.94 | 209.29 |

The tick register brings the left link clock back above run 9's figures. The
worst remaining paths are the register file's flash address into the host
port's read data (8.33 ns on seed 1) and, on clk_core, the stub path's ended
flag into a layer's open-hit count (7.56 ns, 17 steps), as in run 8.

Hold passes on every clock of seeds 1, 2 and 4, the worst being 0.15 ns on
clk_core at a block RAM address, and the link phase is 0.34 to 0.36 ns on both
sides against the allowed 0 to 2 ns:

```
hold ...
  $glbnet$clk_core     0.15 ns  (0.324 + 0.402 - 0.250 - 0.323)  datapath.core.match.group[0].unit.engine[3].unit.bank.part[2].ebr.ADA11  ok
  $glbnet$clk_host     0.20 ns  (0.324 + 0.450 - 0.250 - 0.323)  host.engine.store.0.0.ADB5  ok
link phase, link clock at the samplers less probe clock at the toggle, allowed 0.0 to 2.0 ns
  left    0.340 to  0.360 ns ... ok
  right   0.340 to  0.360 ns ... ok
full_report: FAIL, 2 clock, hold or link phase check(s) failed
```

The two failures are clk_core and clk_host. The fallback passes every check:
every clock (clk_host 139.61 MHz), hold, 100 of 100 crossings and
`flow/routed_nets.py`.

## Crossings

With the rules of the run's commit the stricter crossing check failed 70
inputs on every seed:

```
FAIL  host.receiver.at_arp_fields_TRELLIS_FF_Q.DI  launched by posedge rgmii_receive_clock, rule line 25 names rgmii_rx_clk and leaves out posedge rgmii_receive_clock
```

The RGMII receive clock is now the net after its DCCA, rgmii_receive_clock,
and the rule of the receive FIFO still named rgmii_rx_clk. The old check, which
took any launch clock the rule named, would have failed these inputs as well.
Commit 075222a names the new net in constraints/crossings.txt. The rules are
read only by the check, so the layout does not change. With them, `python3
flow/crossings.py` on the routed designs of this run gives 1,556, 1,555 and
1,555 of 1,557 on seeds 1, 2 and 4. The misses are the probe toggle's 1.0 ns
bound: 1.20 ns on seed 1, 1.02 and 1.19 ns on seed 2, 1.13 and 1.40 ns on
seed 4.

The same rule failed 70 of the fallback's 100 crossing inputs in `make full`
(30 passed), which is the first run of the new fallback step. With the
corrected rule the fallback passes 100 of 100.

## Seed 3 and the end of the run

Seed 3 placed like the others and then crawled through its last arcs: 147 left
after 641 s of routing, 102 after 1,119 s and 81 after 2,049 s. It was
stopped after 2,861 s in all, so it has no figures. `make full` then reported
every seed, failed on seed 3's missing files and on the clock and crossing
misses above, and assembled the bitstream of seed 1 and the 16 MB flash image:

```
full: seed 3, rc=2 seconds=2861
  routed_nets: FAIL, cannot read build/full/seed3/routed.json
full: fallback, rc=0 seconds=85
  routed_nets: PASS, 0 unrouted
full_report: PASS, 0 clock, hold or link phase check(s) failed
full: bitstream build/full/l1tf.bit
full: flash image build/full/flash.bin
full: FAIL, seeds 1 2 3 4, reports in build/full/seed*/
```


The placement picture is runs/full-11.png (seed 1).
