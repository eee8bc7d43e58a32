# Full run 6: the run-5 design routed to the end

Command: `git clone` of commit 703a3a4 (the design of full run 5 with the
VERSION and flash fixes that followed it), then `make full FULL_SEEDS="1 2"`.
The run was started to learn whether the 71 % design routes at all when
router1 is given the time, while the removals of repeated work went ahead.
The machine ran several other jobs at once (load 13 to 40 on 15 cores).

## Result

| Figure | Seed 1 |
|---|---|
| LUT4 after packing | 59,926 (71 %) |
| Flip-flops | 54,629 (65 %) |
| SA placement | 1,661 s |
| Router1 | 5,999.6 s, routing complete |
| Whole place and route | 8,377 s |

Seed 2 had 133,344 arcs left after 5,028 s of routing and was stopped so that
its core could serve the next run.

Router1's progress on seed 1, arcs still to route:

| Routing time | 135 s | 578 s | 1,525 s | 2,688 s | 3,629 s | 4,797 s | 5,612 s | 6,000 s |
|---|---|---|---|---|---|---|---|---|
| Arcs left | 250,985 | 184,559 | 128,608 | 81,923 | 60,364 | 27,858 | 15,748 | 0 |

Every datapath and host clock then failed by a wide margin:

```
  $glbnet$clk_core                                113.88 MHz  target  150.01  FAIL
  $glbnet$clk_host                                 86.78 MHz  target  125.00  FAIL
  $glbnet$clk_link_left                           109.21 MHz  target  125.00  FAIL
  $glbnet$clk_link_right                           91.07 MHz  target  125.00  FAIL
  $glbnet$clk_sdram                               120.88 MHz  target  100.00  ok
   11.52 ns  clk_host  arbiter.bus_address -> registers.bus_read_data  (23 steps)
   10.98 ns  clk_link_right  registers.right_config.value_target -> layers[3].link.lanes[0].receiver.crc  (29 steps)
    8.78 ns  clk_core  stubs.layers[1].layer.s1_stub -> stubs.layers[1].layer.open_hits  (15 steps)
```

The worst paths are ordinary paths stretched by detours: the register file's
read multiplexer, a configuration value into a lane receiver and a stub-path
stage that meets 200 MHz out of context. So the 71 % design is not only slow
to route, it cannot meet its clocks with this router, which confirms the
run-5 conclusion that the design had to shrink. The report of this run used
the zero-skew hold check of that commit.

## Trials on the way to run 7

| Trial | Netlist | Result |
|---|---|---|
| Seed 1 without regions | commit 7b47114 (shared eye scan only, about 55,000 LUT4 equivalents) | 153,078 arcs left after 1,219 s of routing, stopped when the other removals landed |
| Seed 1 with every cell of each fitter bound to a region | same | the strict legaliser ran for more than 30 minutes without finishing and was stopped |
| Seed 1 with only the fitters' multipliers and block RAMs bound | same | placed normally, stopped with the trial above |
| Full run from commit 0ddb19b | | stopped during synthesis when the spy fixes of commit a47eef5 landed, and started again from that commit as full run 7 |

The placement of seed 1 is in full-6.png.
