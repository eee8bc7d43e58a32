# Out-of-context timing of the spy unit

The spy unit is timed alone without its pins, as `spy_capture`, which holds
the core side, the frame store, the record writer, the host side and the SDRAM
controller. The pin flops (`sdram_phy`) need I/O sites, so they are checked
in place instead by `tb/spy/check_io_registers.py` (below). Each clock is held
to its own frequency plus a third:

| Clock | Runs at | Target |
|---|---|---|
| clk_core | 150 MHz | 200 MHz |
| clk_link (link_right) | 125 MHz | 167 MHz |
| clk_host | 125 MHz | 167 MHz |
| clk_sdram | 100 MHz | 133 MHz |

You repeat the runs with `make spy-ooc`, which calls
`flow/ooc.sh spy_capture spy_capture 200 SEED FILE...` for seeds 1 and 2 side
by side. Seeds 3 and 4 were run the same way by hand. The script holds every
clock to 200 MHz, so its own check prints FAIL for clk_sdram and clk_host below
200. The table above gives the target that each clock is judged by.

## Result

Final RTL, seeds 1 to 4. clk_sdram, clk_link and clk_host meet their targets
on every seed. clk_core meets 200 MHz on seed 1 only and misses it by 9 to
23 MHz on seeds 2 to 4. At the 150 MHz that the core runs at, every seed has
at least 18 % margin, but the core-side target is not met and stays a known
issue.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 200 MHz | 203.92 MHz | 190.77 MHz | 182.85 MHz | 177.27 MHz |
| clk_host | 167 MHz | 204.46 MHz | 225.99 MHz | 198.69 MHz | 216.68 MHz |
| clk_link | 167 MHz | 246.91 MHz | 243.37 MHz | 268.60 MHz | 257.80 MHz |
| clk_sdram | 133 MHz | 147.21 MHz | 148.28 MHz | 149.77 MHz | 142.49 MHz |

```
Info: Max frequency for clock  'clk_link': 246.91 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock  'clk_host': 204.46 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock  'clk_core': 203.92 MHz (PASS at 200.00 MHz)
Warning: Max frequency for clock 'clk_sdram': 147.21 MHz (FAIL at 200.00 MHz)
```

The worst path left on the sdram clock (seed 1, 6.79 ns) runs from the
controller's step counter through the data-column compare of a write burst
to write_take. On seed 2 the core clock is limited by the commit of a layer
header, from the capture flag to the clock enable of the buffer's write
data (5.24 ns, 3.84 ns of it routing).

## Cause and fix

The first run (seed 1, 133 MHz target) reached 97.78 MHz on clk_core and
72.94 MHz on clk_sdram. On the core side the end word of a layer went through
a 16-bit subtraction, a compare with N + 4 and the pass logic into the
selected event in one cycle. On the sdram side the layer header came straight
from the block RAM's output (4.26 ns clock-to-output) through the 6:1 layer
multiplexer into the record writer's decisions.

The layer tap is now staged twice, so the compare with the selected event has
a cycle of its own, and a word compared in the cycle after the selected event
moves is not taken as a pass. The next selected event is precomputed, the
selected event moves a cycle after the last layer has passed it, the first
end word and an out-of-range end word are acted on a cycle late, and the Gray
decode of the read pointers is a parity tree instead of a chain. On the sdram
side the header is registered and checked in a cycle of its own, every layer
buffer and the frame store have a fabric flop after the block RAM (so the
controller's data latency is three cycles), the frame search runs a cycle
ahead, and every layer has its own read-pointer adder. The unit testbench and
the planted faults were rerun after each change.

| Step | clk_core | clk_host | clk_link | clk_sdram | LUT4 | FF |
|---|---|---|---|---|---|---|
| first version, seed 1 | 97.78 | 218.05 | 263.09 | 72.94 | 4,197 | 2,115 |
| tap staged, header registered | 129.32 / 127.45 | 184.50 / 187.27 | 251.64 / 240.27 | 108.30 / 111.05 | | |
| block RAM output flop, one adder per pointer | 154.32 / 167.70 | 209.21 / 209.82 | 248.32 / 258.73 | 129.25 / 132.40 | 4,249 | 3,013 |
| late move of the selected event, per-layer read pointers | 177.71 / 162.65 | 201.90 / 207.17 | 244.38 / 258.06 | 142.63 / 140.08 | 4,232 | 2,990 |
| first and far end words a cycle late | 178.35 / 187.90 | 222.62 / 207.73 | 259.47 / 258.46 | 135.54 / 148.26 | 4,155 | 2,982 |
| Gray decode as a tree (final) | 203.92 / 190.77 | 204.46 / 225.99 | 246.91 / 243.37 | 147.21 / 148.28 | 4,187 | 2,983 |

Figures are MHz, seed 1 / seed 2, from `check_report.py`. LUT4 is
TRELLIS_COMB and FF is TRELLIS_FF of the placed design.

## Pin flops

`make spy-io` places the controller and its pins on the device with the
project's pin constraints and the host PLL, and checks the packed netlist.

```
  51 pins with I/O logic, 51 IOLOGIC cells, 51 expected
  OUTREG.OUTREGMODE   50
  TSREG.OUTREGMODE    32
  FF.INREGMODE        32
check_io_registers: PASS
```

With the I/O flop attribute taken off the read data flops
(`check_io_registers.py --plant`) the same check fails with
`FAIL  FF.INREGMODE in 0 cells, 32 expected` and lists the 32 flops left in
the fabric. nextpnr reached 152.84 MHz on the controller's clock in that
placement. It does not time the pins, so the SDRAM timing budget in the pin
plan is worked by hand from assumed figures.

## Against the requirements' estimate

The requirements budget the spy capture and SDRAM controller at 2,500 LUTs and
12 block RAMs. As built the unit takes 4,187 LUT4 and 8 block RAMs (6 layer
buffers, 2 for the frame store), 2,983 flops and 4 LUT RAM cells, with the
114 pin flops and the `ODDRX1F` in the I/O logic on top. That is 1.7 times the
LUT estimate and 4 block RAMs under it. By module, from a synthesis without
flattening: the core side 1,143 LUT4 and 244 carry cells, the record writer
and host requests 1,360 and 124, the controller 177 and 37, the host side 176
and 16, the frame store writer 45 and 7. Most of the core side is six copies
of the per-layer logic: the staged tap, the compare with the selected event,
the buffer pointers with their room check and the header and stub data
selection. Nothing was cut to meet the estimate. The excess is a known issue.

## Not checked

The pins' timing is not checked by any tool. The unit was not timed inside
the whole design.

## Trial of a shorter room check

The room check of each layer buffer was rewritten to compare the words in use with 512 − 121 instead of the free words with 121, which removes one subtraction per layer. The two forms agree on every pair of 10-bit pointers (checked exhaustively in Python), and `make spy-test` passed with it. Synthesis of `spy_unit` went from 2,983 to 2,869 LUT4 with the same 428 CCU2C. Both trees were placed with `make spy-ooc` (seeds 1 and 2) and the same `flow/ooc.sh` call by hand (seeds 3 and 4). "Before" is the working tree on top of commit 703a3a4, whose spy RTL is that of commit 1136a6d.

| Seed | clk_core before | clk_core with the trial | clk_sdram before | clk_sdram with the trial |
|---|---|---|---|---|
| 1 | 196.43 | 166.56 | 143.62 | 151.45 |
| 2 | 182.75 | 185.29 | 138.47 | 138.29 |
| 3 | 185.87 | 172.89 | 147.51 | 139.90 |
| 4 | 185.77 | 179.40 | 141.84 | 144.78 |

The core side was slower on three of four seeds, although the changed logic is not on its worst path (seed 1 ends in the commit of a layer header, from `word_pass` through the capture flag to the reset of the buffer's write data, 6.0 ns with 4.6 ns routing). Because the core-side figure is already a known issue, the 114 LUT4 were not worth a worse placement, and the trial was taken out. The spy RTL is unchanged.

The figures before the trial also differ from the result above, which was made on the same spy RTL. clk_core now reaches 182.75 to 196.43 MHz instead of 177.27 to 203.92 MHz, and clk_sdram 138.47 to 147.51 MHz instead of 142.49 to 149.77 MHz. clk_sdram still meets 133 MHz on every seed, and clk_core misses 200 MHz on every seed.
