# Hold check with routed clock arrival

The hold check of `flow/full_report.py` used to take every register clock
pin at time zero, as nextpnr-ecp5's own model does, and nextpnr's shortest
arrival as the data delay. It now takes the clock arrival at each launch and
capture pin from the routed clock tree, which `flow/clock_tree.py` rebuilds
from `routed.json`, and computes its own fast data arrival. The same clock
data gives the insertion of each link clock over its probe clock at the
edge-clock phase check. The method is described in doc/pins.rst under "Clock
tree delays and hold".

Commands, from the working tree on commit 703a3a4 with copies of the routed
designs in a build folder:

```
python3 flow/full_report.py <fallback of full run 5>
python3 flow/full_report.py <seed 1 to 4 of full run 4>
python3 flow/clock_tree.py <routed.json>
make tests-hold-skew
```

## Where the clock delays come from

The JSON report of nextpnr-ecp5 0.11.1 (`--detailed-timing-report`) has no
clock net. Its `detailed_net_timings` section lists data inputs only (CE, DI,
M, LSR, RAM and I/O inputs), each with the min and max arrival from the launch
clock pin, and the critical path reports in the log have no clock step. The
delays are therefore summed from the `ROUTING` attribute of each clock net in
`routed.json`.

The Trellis database of speed grade 8 has no pip class for the global network
(DCCA output, spine feed, quadrant, spine, branch tap, slice clock mux) and no
cell delay for DCCA, ECLKSYNCB, CLKDIVF, the edge clock buffer or a PLL output.
Only the last pip into a slice (`slice_internal`, 22 to 31 ps) and the pips of
clocks in general routing have a class. Each pip without a class takes
nextpnr's own figure of 50 ps, and each buffer takes zero. In full run 4 the
path to every core clock pin crosses five or six such pips, so its insertion
from the DCCA is 0.250 to 0.334 ns and from the PLL 0.400 to 0.484 ns. The
link clocks come to 0.750 to 0.834 ns from the PLL with their three buffers
at zero.

The shortest arrival in the report is not a fast-corner figure either. A
one-off comparison, not kept in the repository, summed the routes of the
fallback's direct register-to-register nets (a flip-flop Q driving a
flip-flop M input, 1,545 inputs) with `ClockModel` of `flow/clock_tree.py`.
The report's shortest arrival was 0.296 to 0.328 ns more than the slow route
sum (1,157 inputs within 0.324 to 0.328 ns) and its longest arrival 0.362 to
0.394 ns more. The fastest clock-to-out in the database is 0.328 ns, so the
shortest arrival carries the slow routes. The fast route sum is 0.048 to
0.315 ns shorter than the slow one on those nets. The check therefore
walks each input's fan-in cone with the fast route and cell figures, and uses
nextpnr's arrival only where it is earlier.

## Figures

Fallback image of full run 5 (commit af3f897):

| Clock | Pins | Skew | Hold margin before | Hold margin now |
|---|---|---|---|---|
| clk_core | 10 | 0.010 ns | 0.41 ns | 0.35 ns |
| clk_host | 3,628 | 0.084 ns | 0.41 ns | 0.20 ns |
| rgmii_rx_clk | 104 | 0.060 ns | 0.41 ns | 0.26 ns |
| ref_clk | 6 | 0.010 ns | 0.41 ns | 0.35 ns |

```
hold, launch clock + shortest data - capture clock - hold time, launch from the input's fan-in cone
  $glbnet$clk_host                                0.20 ns  (0.324 + 0.450 - 0.250 - 0.323)  host.engine.store.0.0.ADB5  ok
  $glbnet$rgmii_rx_clk$TRELLIS_IO_IN              0.26 ns  (0.324 + 0.499 - 0.284 - 0.278)  host.rx_fifo.memory.0.2$DPRAM_COMB0.WD  ok
  not hold-checked: 20 inputs fed only from another clock (flow/crossings.py), 1 fed only from pins, PLL flags or constants, 15 inputs of pins and unclocked cells
full_report: PASS, 0 clock, hold or link phase check(s) failed
```

Full run 4 (commit d0ab19d), worst hold margin per clock before and now:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 0.09 / 0.15 | 0.27 / 0.20 | 0.09 / 0.15 | 0.09 / 0.15 |
| clk_host | 0.41 / 0.35 | 0.41 / 0.35 | 0.41 / 0.35 | 0.41 / 0.35 |
| clk_link_left | 0.34 / 0.20 | 0.34 / 0.20 | 0.20 / 0.20 | 0.34 / 0.20 |
| clk_link_right | 0.34 / 0.20 | 0.34 / 0.20 | 0.34 / 0.20 | 0.34 / 0.20 |
| ref_clk | 0.48 / 0.39 | 0.41 / 0.35 | 0.37 / 0.31 | 0.36 / 0.31 |

The skew within each clock net is the same on all four seeds: 0.084 ns on
clk_core (35,945 pins), clk_link_left (2,828) and clk_link_right (3,839), and
0.010 ns on clk_host and ref_clk. The 0.084 ns lies between a block RAM clock
pin, two 50 ps pips closer to the branch, and the latest slice. Every worst
input on clk_core and the link clocks is now a block RAM address (for example
`...bank.part[2].ebr.ADB9` on seed 1, and the layer FIFO memories'
`ADA5`), whose clock arrives 0.074 ns before that of the slice register that
drives it. That is why the core margins grew and the link margins fell. The
old link clock figures were pad-to-I/O inputs (`stub_lane[5]$tr_io$IOL.DI`),
which the new check counts as fed from pins and leaves to the interface
budgets. The smallest margin of all, 0.15 ns, leaves no room for the skew
along spines and branches that the database does not give.

## Link phase

No routed image with the phase check exists. Run 4 predates the probe clock,
the fallback has no link clocks, and the operational image of run 5 did not
finish routing. The figure comes from `rtl/top/tb/link_phase_top.v` (the
clock unit, one lane receiver per side, the track serializers), routed with
the project's LPF and seed 1:

```
link phase, link clock at the samplers less probe clock at the toggle, allowed 0.0 to 2.0 ns
  left    0.340 to  0.360 ns  probe 0.474-0.484 ns, edge clock at the divider 0.350-0.350 ns and at the I/O logic 0.350-0.350 ns, link 0.824-0.834 ns through ECLKSYNCB, TRELLIS_ECLKBUF, CLKDIVF, DCCA (no delay figure)  ok
  right   0.340 to  0.360 ns  probe 0.474-0.484 ns, edge clock at the divider 0.350-0.350 ns and at the I/O logic 0.350-0.350 ns, link 0.824-0.834 ns through ECLKSYNCB, TRELLIS_ECLKBUF, CLKDIVF, DCCA (no delay figure)  ok
```

Both probe clocks were promoted to global clocks, so each path crosses a
DCCA. The link path also crosses ECLKSYNCB, the edge clock buffer and
CLKDIVF, which the probe path does not. All four count as zero, so the real
difference is larger than 0.34 ns by the delay of those three, and the 2 ns
limit is not shown to hold.

## Planted faults

`flow/plant_hold.py` copies a routed design, plants one fault per copy and
runs the check on each. On the small design (`make tests-hold-skew`, 42 s
with routing) all five are caught:

```
  caught  hold: clocks.core_locked_TRELLIS_FF_Q clock 20 pips later; $glbnet$clk_host  -0.47 ns  (0.324 + 0.755 - 1.319 - 0.232)  clocks.core_locked_TRELLIS_FF_Q.LSR  FAIL
  caught  phase: clocks.left_start.probe_toggle_TRELLIS_FF_Q clock 20 pips later; left   -0.644 to -0.614 ns ...  FAIL
  caught  section: report without detailed_net_timings; full_report: FAIL, hold check cannot run: 'detailed_net_timings'
  caught  routing: $glbnet$clk_core with a garbled pip; full_report: FAIL, hold check cannot run: unparsed pip name X0/Y0/garbled
  caught  cell: core_shift_TRELLIS_FF_Q of an unknown type; full_report: FAIL, hold check cannot run: no hold figure for core_shift_TRELLIS_FF_Q of type PLANTED_CELL
plant_hold: PASS, 5 of 5 planted faults caught
```

With `--no-link-phase` the same script plants the other four faults in the
fallback image and in seed 2 of run 4, and all are caught. The planted clock
gives −0.26 ns at `registers.crossing_start_TRELLIS_FF_Q.M` in the fallback
and −0.63 ns at `clocks.core_reset.chain_TRELLIS_FF_Q_1.M` in run 4. The
previous check passes all three planted clocks, because it never read the
clock routing. The check takes 55 s and 1.2 GB on a run 4 seed.

## Not covered

* The spread of wire delay along a spine or branch is in no database on this
  machine, and neither are the delays of the clock buffers. The skew figures
  show only structural differences between sinks.
* The link phase figure is from a small design, not from a routed
  operational image, and leaves out the four buffers on the link clock path.
* Hold times are the largest of each cell family, not per pin. Cell delays
  are the fastest arc of each cell type, and routes before the last net take
  the nearest sink of their net, so deep paths are bounded low.
* The planted clock delays are chains of pips without a class inserted into
  `routed.json`, not a routed design with a skewed clock.
* The mutation table has no row for this check, because its rows come only
  from scripted draws.
