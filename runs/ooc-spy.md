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

## Capture settings kept over resets

The spy core cleared its capture settings on a core reset, so capture stayed
off until SPY_CONTROL was written again, and a write made during the reset was
lost while SPY_CONTROL still read back as enabled. A host-domain reset set the
host copy of SPY_CONTROL back to 0x800 without telling the core side, which
went on capturing. A new N written with capture enabled kept the event already
selected, where the specification restarts the rule.

The core side now reloads SPY_CONTROL's value throughout a core reset and in
the cycle after it as well as after each toggle, and every load restarts the
capture rule. The host side sets SPY_CONTROL at configuration only, so a
host-domain reset keeps both copies equal. `spy_tb` has a fifth run of 80
events in four segments: a core reset, N = 12 written during a core reset, a
host-domain reset, and N = 16 written while capturing. Its nine records are
compared word for word with the model. On the spy RTL of commit 1136a6d the
same testbench fails 11 checks:

```
spy_tb: access read 0x000200: status 0 value 0x00000800, expected status 0 value 0x00000c01
spy_tb: record 3 word 0 is 0x051e0003, model 0x04e20003
spy_tb: 324 checks, 11 failed
```

The old RTL captured nothing in the first three segments. `spy_faults.py`
gained two planted faults: the host copy of bit 0 cleared by a host-domain
reset, and a load that does not restart the rule.

The core side was placed with `make spy-ooc` (seeds 1 and 2) and the same
`flow/ooc.sh` call by hand (seeds 3 and 4). "Before" is the working tree on
top of commit 2bfc2b9, whose spy RTL is that of commit 1136a6d. Seeds 1 and 2
of "before" were run again and gave the figures of the shorter room check's
record above to the last digit, so seeds 3 and 4 are taken from that record.

| Seed | clk_core before | clk_core after | clk_sdram before | clk_sdram after | clk_host before | clk_host after |
|---|---|---|---|---|---|---|
| 1 | 196.43 | 167.64 | 143.62 | 150.42 | 218.87 | 207.56 |
| 2 | 182.75 | 197.16 | 138.47 | 139.80 | 212.31 | 201.82 |
| 3 | 185.87 | 185.67 | 147.51 | 140.33 | | 205.09 |
| 4 | 185.77 | 190.44 | 141.84 | 152.28 | | 201.57 |

The mean of clk_core moves from 187.71 to 185.23 MHz, and the spread of
either tree is wider than the difference. The worst core path of seed 1 after
the change runs from `changed` through the capture flag to the reset of a
layer buffer's write data (the same header commit as before), not through the
new reload logic. The unit has 4,141 LUT4 and 2,985 flip-flops placed, against
4,157 and 2,983. After the change clk_sdram meets 133 MHz and clk_host and
clk_link meet 167 MHz on every seed, and clk_core still misses 200 MHz on
every seed.

`constraints/crossings.txt` describes the settings as taken three cycles after
their toggle. They are now also taken during a core reset, on the same held
crossing. The crossing check of the whole design was not run after the change.
The testbench makes every reset and write while the layers are idle, so a
restart that splits the layers around the selected event is not checked.

## Register file after the bus fixes

The register file held the low half of a bank pattern in one register for
both bus masters, and a window write could wait up to 128 host cycles for the
crossing and then time out after another 128. It now keeps a low half per
master, named by the arbiter's new `bus_master` output, waits at most 24 host
cycles for the crossing and gives the crossing a timeout of 100.

`register_file_tb` now writes interleaved patterns from both masters, and
sweeps the core clock while it stops the clock as soon as the crossing has
released the write before. On the old register file (with the `bus_master`
connection taken out of the testbench) two interleaved patterns came out with
the other master's low half, and the slowest write took 163 host cycles:

```
        core half period 47.00 ns: 163 host cycles, status 2, crossing started
  FAIL  every window write ends within 128 host cycles of its take
113 passed, 3 failed
```

After the change the same sweep ends every write within 104 to 126 host
cycles (`make top-registers`, 116 passed, 0 failed). In the testbench's count
a unit that never answers ends at 128.

The register file has no make target of its own out of context. It was placed
with the commands of `flow/ooc.sh` and `chparam -set OPERATIONAL 1` before
`synth_ecp5`, because the default parameter builds the fallback image's
register file without the windows. Files: `register_file.v`, `sync_bit.v`,
`reset_sync.v`, `pulse_sync.v`, `config_sync.v`, `write_crossing.v`.

| Seed | clk_host before | clk_host after | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|---|---|
| 1 | 146.84 | 154.77 | 2,024 | 2,031 | 1,304 | 1,336 |
| 2 | 152.00 | 157.43 | 2,024 | 2,031 | 1,304 | 1,336 |

The host clock misses 167 MHz before and after. Its worst path is the counter
sweep (seed 1 before, `sweep` to `pending[4]`, 6.81 ns with 5.16 ns routing)
or the counter lookup (seed 1 after, `lookup_index` to `counter_zero`,
6.47 ns), not the bank path. The core clock reaches 314 MHz or more in every
run.
