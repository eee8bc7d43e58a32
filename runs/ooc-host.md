# Out-of-context timing of the host port

The host port runs on the 125 MHz host clock and the PHY's 125 MHz receive clock, so it must reach 167 MHz alone on both. Every run is `flow/ooc.sh` at a 167 MHz target through the make targets, on the uncommitted working tree of `rtl/host/` on top of commits 7b041d3 (runs 1 to 7) and a5bc743 (runs 8 to 12):

    make host-ooc-seeds                 # seeds 1 to 4 side by side
    make host-ooc HOST_SEED=2           # flow/ooc.sh host_port host_port 167 2 rtl/host/*.v rtl/top/reset_sync.v rtl/top/sync_bit.v -- -DHOST_OOC

An out-of-context run has no pads, and nextpnr refuses an `ODDRX1F` whose output is not a top-level pad. `-DHOST_OOC` therefore replaces the five `IDDRX1F` and six `ODDRX1F` cells by fabric flops in `host_ddr_in` and `host_ddr_out`. The fabric side of every pin register is timed as in the full design, but the pin registers themselves are not.

Run 12 meets the target on both clocks and all four seeds, with 170.21 MHz as the worst host-clock figure and 210.26 MHz as the worst receive-clock figure. It took eleven rounds of changes. Every run from run 2 on passed the unit testbench (`make host-tb`) before it was placed.

## Results

| Run | Change before the run | Seeds | clk_host (MHz) | rgmii_rx_clk (MHz) | Worst host-clock path |
|---|---|---|---|---|---|
| 1 | first RTL | 1 to 4 | 96.00, 98.04, 96.44, 96.09 | 164.64, 154.97, 160.64, 160.31 | receive buffer EBR output (4.26 ns clock-to-output) through the magic check into the walk pointer, 10.42 ns |
| 2 | EBR outputs registered once more, FIFO read pointer decoded a cycle before the fill level | 1, 2 | 100.51, 106.66 | 222.47, 203.17 | end-of-frame decision: length sums and compares into the frame hand-off |
| 3 | a stage register in front of the parser, length checks and session compares a cycle early, transmit byte piped before the CRC | 1, 2 | 141.92, 136.31 | 184.67, 204.25 | datagram end compare into the buffer write |
| 4 | datagram limits worked out one byte ahead | 1, 2 | 133.49, 132.57 | 213.17, 207.64 | first-byte index multiplexer through the index adder |
| 5 | byte index kept with the byte in the stage register, limits compared with precomputed registers | 1, 2 | 141.18, 144.89 | 213.13, 230.10 | request walk: operation word to the pointer sum; transmit header multiplexer, 7 LUTs |
| 6 | walk split over two cycles, header and payload candidates registered | 1, 2 | 152.39, 152.84 | 210.22, 200.76 | transmit header multiplexer, 6 LUTs, 6.56 ns |
| 7 | header chosen per 16-byte quarter, walk limits as flags | 1, 2 | 142.61, 141.46 | 187.09, 202.43 | ARP length compare into the frame hand-off; words-left test into the pointer enable |
| 8 | hand-off a cycle after the decision, last-word flag | 1 to 4 | 155.38, 162.23, 152.93, 153.82 | 210.93, 209.78, 191.35, 174.95 | staged byte index to the own-address compares, 9 cells, 6.44 ns |
| 9 | expected address bytes and field positions registered with the byte | 1 to 4 | 158.86, 165.81, 163.11, 153.47 | 200.96, 210.75, 210.75, 189.25 | byte flag through the field decode to the buffer write word, 8 cells, 6.30 ns |
| 10 | byte flag of the stage a register of its own | 1 to 4 | 168.66, 161.16, 166.75, 163.24 | 189.57, 215.29, 175.38, 224.42 | ethertype test into the ARP sender capture; length sums into the decision |
| 11 | ethertype flags and sender positions registered, length sums prepared as the header passes, first byte chosen last | 1 to 4 | 172.86, 171.06, 156.91, 173.76 | 194.33, 214.55, 212.04, 198.02 | seed 3: operation count compare into the engine step, 6.37 ns |
| 12 | last-operation flag | 1 to 4 | 170.36, 173.22, 170.21, 170.71 | 212.49, 213.49, 210.26, 211.28 | seed 3: operation code into the pointer, 8 cells, 5.88 ns |


## Cause and fix

The first run failed at 96 MHz because the two block RAMs were read without an output register. An inferred EBR has a clock-to-output of 4.26 ns in the timing model, which left 1.7 ns for the magic check and the pointer arithmetic. A second register behind each RAM fixed it at a cost of 64 flip-flops and one cycle per read. The engine waits three cycles for a buffer word, and the transmitter fetches each payload word three bytes ahead.

The later runs were limited by routing, not by logic. In runs 6 to 12 the worst paths had 6 to 9 cells at 0.18 ns per LUT, while 3.5 to 5.1 ns of each path was routing. The fixes moved compares ahead by a byte in the receiver, where a byte arrives every cycle, and by a cycle in the request engine, where a request costs a few cycles more. The receive decision now takes three cycles after the end word and the walk six cycles per operation. Two fixes made the next run slower on the same seeds (runs 4 and 7) because placement moved, and the seeds of one run spread by up to 17 MHz, so only four-seed runs count from run 8 on.

```
run 9, seed 4:
Warning: Max frequency for clock     'clk_host': 153.47 MHz (FAIL at 167.00 MHz)
run 12, seed 3:
Info: Max frequency for clock 'rgmii_rx_clk': 210.26 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock     'clk_host': 170.21 MHz (PASS at 167.00 MHz)
```

The margin at 167 MHz is small (3.2 MHz on the worst seed), so a change to the receiver, the engine or the transmitter needs a new four-seed run.

## Resources

Synthesis of `host_port` in context (with the pad registers) against the requirements' estimate. The requirements give 3,000 LUTs and 6 EBR for the Ethernet host port and flash loader together. The flash unit is a separate unit with its own record (`runs/ooc-flash.md`, about 2,310 LUT4 cells after packing and one EBR), so only the host port's own part is given here.

| Part | LUT4 | CCU2C | LUT4 with two per CCU2C | FF | EBR | DPR16X4 |
|---|---|---|---|---|---|---|
| host_port, Yosys `synth_ecp5 -nowidelut` | 2,194 | 529 | 3,252 | 1,866 | 2 | 3 |
| host_port, nextpnr run 12 (TRELLIS_COMB, TRELLIS_FF) | | | 3,606 | 1,889 | 2 | 3 RAMW |
| requirements, host port and flash loader | | | 3,000 | | 6 | |

The host port alone is above the estimate for both units, and the two together come to about twice it. The largest parts are the request engine (session, walk and bus master, 703 LUT4 and 122 CCU2C), the transmitter (header multiplexer and pipeline, 532 LUT4 and 113 CCU2C) and the receiver's parser (476 LUT4 and 203 CCU2C). Against run 1 the timing fixes added 66 flip-flops, and the LUT4 count fell by 99 because the transmitter now reads the peer address from the receiver instead of keeping its own copy. The two EBRs are the receive buffer and the answer store. Neither the estimate nor the design was padded or cut to match.

## Not checked

Hold is not analysed by nextpnr-ecp5, and the pad registers are not in these runs. The RGMII pin timing rests on the budget in the pins page, whose figures are assumed. The crossings of the receive FIFO (Gray pointers both ways) and of the eth_rx reset are not in `constraints/crossings.txt` yet, so `flow/crossings.py` has not checked them.

## Shared CRC-32 module

The byte step of the CRC-32 is now `crc32_byte` in `rtl/top/`, which the receiver, the transmitter and the flash unit instantiate. It XORs the byte into the CRC before the eight shifts, as the flash unit's copy did, where the host port's copy folded each data bit into its shift. Synthesis of `host_port` with `-DHOST_OOC` maps it to 2,162 LUT4 instead of 2,176, with the same 529 CCU2C and 1,889 flip-flops. The logic is the same function, so the 14 LUT4 are a mapping difference only.

Both trees were run with `flow/ooc.sh host_port host_port 167 SEED rtl/host/*.v rtl/top/reset_sync.v rtl/top/sync_bit.v [rtl/top/crc32_byte.v] -- -DHOST_OOC` on seeds 1 to 4, the same call as `make host-ooc-seeds`. "Before" is the working tree on top of commit 703a3a4 with `host_crc32`, "after" the same tree with `crc32_byte`.

| Seed | clk_host before | clk_host after | rgmii_rx_clk before | rgmii_rx_clk after |
|---|---|---|---|---|
| 1 | 171.44 | 169.89 | 209.56 | 210.04 |
| 2 | 166.42 | 171.64 | 195.39 | 223.36 |
| 3 | 151.52 | 170.39 | 221.78 | 193.24 |
| 4 | 159.97 | 179.47 | 198.26 | 203.62 |

```
after, seed 1:
  clk_host                                   169.89 MHz  target  167.00  ok
  rgmii_rx_clk                               210.04 MHz  target  167.00  ok
check_report: PASS, 0 clock(s) below target
```

After the change every seed meets 167 MHz on both clocks, and the worst host-clock figure is 169.89 MHz. Note that the tree before the change no longer reproduces run 12. On the same RTL it missed 167 MHz on seeds 2, 3 and 4 (151.52 MHz worst), so run 12's 170.21 MHz cannot be taken as the figure of the present tools and tree. The spread between seeds (up to 28 MHz) is larger than any effect of the change, and a few LUT4 of difference move the placement enough to account for it.
