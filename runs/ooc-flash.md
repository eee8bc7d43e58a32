# Out-of-context timing of the flash unit

The flash unit (`flash_unit` with `flash_access`, `flash_qspi` and the CRC step) is
timed alone at 167 MHz, a third over the 125 MHz host clock, as part of the host
port's figure. USRMCLK is inside the unit, so its routing from the CCLK flip-flop is
in the run, but the flash pins are not, because the unit leaves the tristate
buffers to the top level. You repeat the run with `make flash-ooc`, which
synthesizes with `synth_ecp5 -nowidelut` and places and routes seeds 1 and 2 side by
side with `--out-of-context --placer static --freq 167`, then checks each report
with `flow/check_report.py --min-mhz 167`.

## Result

Both seeds meet 167 MHz on the RTL as it is in the tree.

| Seed | Clock | Fmax | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| 1 | clk | 187.79 MHz | 2,313 | 1,545 | 1 |
| 2 | clk | 191.42 MHz | 2,313 | 1,545 | 1 |

Synthesis gives 1,875 LUT4, 171 CCU2C, 1,545 TRELLIS_FF and one DP16KD (the page
buffer, 64 × 32 bits as one pseudo dual-port block). On both seeds the worst path
is now the page buffer's own output, with the block RAM's 4.26 ns
clock-to-output, into a fabric register:

```
Info:   clk-to-q  4.26  4.26 Source buffer.0.0.DOB0
Info:   setup     0.00  5.32 Source buffer_hold_TRELLIS_FF_Q_17.M
```

The route from the CCLK flip-flop to USRMCLK is reported at 4.3 to 4.7 ns. It is
not timed against a constraint, and the specification's interface budget uses it.

## Cause and fix

The first run of the unit as it passed its testbench reached 125 and 130 MHz. Its
paths had six to eight LUT levels: the unregistered EBR output went through the
register read multiplexer, the engine's 50 states were binary-coded because the
return states came from registers, and several wide comparisons (32-bit sequence
numbers and CRCs, the 15-bit binary search bounds, the 24-bit byte count of the
CRC range) sat in front of state decisions. The fixes, each followed by the full
testbench:

* The buffer's read and write ports take registered addresses and data, and a host
  read is answered in the fourth cycle instead of the second.
* The return states are small codes mapped to constant states, so the synthesis
  extracts the engine as a one-hot state machine, and the access sequencer's
  `state + 1` steps became explicit states for the same reason.
* The engine names each flash access with a launch code, and a separate block sets
  the access parameters one cycle later.
* Comparisons whose operands settle a cycle or more before use are registered
  (busy, refusal inputs, search bounds, CRC matches, copy order, boot selection,
  remaining byte count), with a one-cycle hold state where the operands change
  just before.
* Words of the factory sector, the record, a table header and the count are
  compared in the cycle after they arrive and used in the cycle after that.
* The page buffer carries `(* no_rw_check *)`. Without it the synthesis emulated
  read-before-write between the two ports with a register and a multiplexer
  behind the block RAM output, which put a LUT on the slowest path and cost 67
  LUT4 and 72 flip-flops. The unit never reads and writes one word in the same
  cycle in normal use, and the interface asks you not to write FLASH_BUFFER
  while a command runs.

The longest pure LUT path was tracked between runs with `ltp` on the synthesized
netlist (FFs, EBR and carry cells excluded) and went from 7 and 8 levels to 5.

| Run | LUT4 | CCU2C | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| first, as tested | 1,944 | 179 | 1,335 | 1 | 124.98 MHz | 130.01 MHz |
| EBR output registered | 1,918 | 179 | 1,401 | 1 | 127.19 MHz | 123.20 MHz |
| one-hot engine, launch codes | 1,962 | 171 | 1,462 | 1 | 142.41 MHz | 141.80 MHz |
| last path registered | 1,913 | 171 | 1,617 | 1 | 170.33 MHz | 172.12 MHz |
| final, no read-before-write emulation | 1,875 | 171 | 1,545 | 1 | 187.79 MHz | 191.42 MHz |

## Against the requirements' estimate

The requirements give 3,000 LUTs and 6 EBR for the Ethernet host port and flash
loader together. The flash unit alone takes about 2,310 LUT4 cells after packing
(TRELLIS_COMB, which counts each CCU2C as two) and 1 EBR. That leaves about 690
LUTs for the MAC, ARP, IPv4, UDP and the session logic of the host port, which is
unlikely to be enough, so the estimate for this row will most likely be exceeded.
Most of the unit is its register set (about 1,550 flip-flops, most of them loaded
from several sources), the 57-state engine and the table loader. Nothing was cut
to meet the estimate.

## Not checked here

The run has no I/O constraints, so the flash pins, the tristate buffers and the
path through USRMCLK to the CCLK pin are not timed. The interface budget in the
specification (Flash interface) rests on assumed figures for those and for the
flash itself.

## After the core-reset and quad-enable changes

The unit now serves flash commands while the core is in reset, with the table
load waiting on a registered `core_ready`, and its start-up reads status
register 2 and sets the quad enable bit. Both versions were synthesized and
placed with the commands and options of `make flash-ooc` (seeds 1 and 2, four
runs side by side), writing into a private build folder instead of
build/flash/ooc. "Before" is the unit at commit 703a3a4 with the shared CRC
step already swapped in, and "after" is the same plus this change, both
uncommitted.

| Version | LUT4 | CCU2C | FF | EBR | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| before | 1,928 | 171 | 1,545 | 1 | 2,366 | 191.42 MHz | 184.26 MHz |
| after | 1,937 | 171 | 1,566 | 1 | 2,375 | 192.68 MHz | 175.81 MHz |

Every run passes `flow/check_report.py --min-mhz 167`. The change costs 9 LUT4
and 21 flip-flops (the status register 2 copy, the new states of the access
sequencer and the load flags). Seed 2 lost 8 MHz. Its worst path now runs from
the engine's command decode through the enable of `tables_due`, which
LOAD_TABLES sets in the command state when the core is in reset, into the
engine's next-state logic, five LUT levels in all:

```
Info:   clk-to-q  0.40  0.40 Source command_is_TRELLIS_FF_Q.Q
Info:                          Sink tables_due_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z.D
Info:      setup  0.29  5.69 Source write_length_TRELLIS_FF_Q_2.LSR
Info: Max frequency for clock 'clk': 175.81 MHz (PASS at 167.00 MHz)
```

The route from the CCLK flip-flop to USRMCLK is 4.30 and 4.45 ns, inside the
4.7 ns that the interface budget takes. Only two seeds were run, and the
unit's margin over 167 MHz on seed 2 is 5 %.

