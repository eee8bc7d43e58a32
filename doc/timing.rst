Interface timing budgets
========================

nextpnr-ecp5 does not time the package pins, so every external interface is
budgeted here by hand against the part at its far end. Each budget adds up
three kinds of figures, and the Source column of every table says which:

* Routed figures are the delays from the clock source to the pad, or from the
  pad to the register pin, of a routed design as ``flow/io_timing.py`` prints
  them.
* Trellis figures are cell delays and setup and hold times of speed grade 8
  from the Trellis timing database (``cells.json``).
* Assumed figures come from a data sheet named by title or from a class of
  part, and must be checked before the board is built.

Times are in ns and count from the launching edge at the PLL output, unless a
table says otherwise. A budget is met when its margin is zero or more.

Routed figures
--------------

``flow/io_timing.py`` reads a routed design and prints one line for every pin
path. For an output it gives the delay from the clock source (the PLL output)
through the clock tree, the register, the route and the output buffer to the
pad. For an input it gives the delay from the pad through the input buffer
and the route to the register pin, the clock arrival at that register, and the
setup and hold that this leaves at the pad against the clock source. A clock
that enters on a pin is measured from its pad. Logic between a pin and its
register is walked through, and the script fails on a missing file or
section, an unrouted net, a cell it cannot time and a path with more than four
logic levels.

.. code-block:: text

   python3 flow/io_timing.py build/full/fallback/routed.json

Every pip takes the figure that nextpnr itself uses. The Trellis database has
no figure for the pips of the global clock network, which take nextpnr's
default of 50 ps, and none for ``DCCA``, ``ECLKSYNCB`` or ``USRMCLK``, which
take zero (:doc:`pins`, "Clock tree delays and hold"). Each budget below says
where that matters.

The operational image has not been routed with every unit in place. The host
side figures therefore come from two other routed designs, and the figures of
the operational image will replace them when it routes:

* The fallback image of full run 5 (commit af3f897), which has the host port,
  the flash unit and the board control pins at their final sites, read with
  ``flow/io_timing.py`` from the working tree on commit eba9627.
* The SDRAM controller on its pins, which is the design that ``make spy-io``
  routes (``tb/spy/check_io_registers.py``), routed with seed 1 from the
  working tree on commit eba9627.

The stub, sync and track lanes exist only in the operational image. Their
budgets use the Trellis cell figures, and the fixed parts of their paths do
not enter the budgets, because the eye search absorbs them.

Summary
-------

=========================  ===============================  ==========  ====
Interface                  Check                            Margin      Met
=========================  ===============================  ==========  ====
Stub and sync lanes        eye after training               0.218 ns    yes
Stub and sync lanes        DELAYF scan span                 0.332 ns    yes
Stub and sync lanes        skew window                      58.8 ns     yes
Reference input            PLL VCO range                    50 MHz      yes
Reference input            input jitter                     0.90 ns     yes
Track lanes                eye at the correlator            0.218 ns    yes
RGMII receive              setup at the pins                1.296 ns    yes
RGMII receive              hold at the pins                 0.404 ns    yes
RGMII transmit             skew at the PHY, either side     0.150 ns    yes
SDRAM                      command and write setup          2.547 ns    yes
SDRAM                      command and write hold           3.801 ns    yes
SDRAM                      read setup                       3.927 ns    yes
SDRAM                      read hold                        1.571 ns    yes
QSPI flash                 read setup                       3.51 ns     yes
QSPI flash                 read hold                        16.39 ns    yes
QSPI flash                 D0 setup and hold                12.37 and   yes
                                                            9.87 ns
QSPI flash                 CS# setup and hold               10.00 and   yes
                                                            7.31 ns
QSPI flash                 CS# high                         78 ns       yes
MDIO                       write setup and hold             243.96 ns   yes
MDIO                       read setup                       184.5 ns    yes
MDIO                       read hold                        25.55 ns    yes
PHY reset                  reset pulse                      0 ms        yes
PROGRAMN drive             low pulse                        0.89 µs     yes
=========================  ===============================  ==========  ====

Every margin rests on assumed figures, so none of them is a measurement. The
smallest are the link eyes and the RGMII transmit skew, which depend almost
wholly on assumed figures, and the PHY reset pulse, which has no margin at all.

Stub and sync lanes
-------------------

The twelve stub lanes and the sync lane are LVDS inputs at 500 Mb/s, so the
unit interval is 2.000 ns. They are system-synchronous to the reference, and
each lane finds its own sampling point with its ``DELAYF`` (:doc:`specification`,
"Alignment and retraining"). The delays that do not change after training
(the input buffer's 0.437 ns, the delay line's fixed part, the edge-clock
insertion) only move the tap that the search picks, so the budget holds what
is left after training.

===============================================  =========  ===========================================
Eye after training                               Value      Source
===============================================  =========  ===========================================
unit interval                                    2.000      requirements
``IDDRX2F`` setup and hold against ECLK          0.382      Trellis (0.284 and 0.098)
sampling point off centre by up to one scan      0.100      assumed tap step, see below
step (2 taps) on either side
edge-clock jitter against the reference,         0.200      assumed, ECP5 and ECP5-5G Family Data
peak to peak                                                Sheet, sysCLOCK PLL timing
drift of the data path against the clock path    0.300      assumed without a source, to be measured
after training (temperature and voltage),
both directions together
eye needed at the pins                           0.982
eye delivered at the pins by the upstream        1.200      assumed (0.6 UI), to be met by the
transmitter and the backplane                               upstream boards' own budget
margin                                           0.218
===============================================  =========  ===========================================

A lane already finds an eye of 0.43 ns (the ``IDDRX2F`` aperture and one scan
step), but only an eye of 0.98 ns or more keeps it aligned through the
assumed jitter and drift. A lane that loses alignment retrains by itself and
its events are marked bad meanwhile.

The delay line has 128 taps of 25 ps (assumed, ECP5 and ECP5-5G High-Speed
I/O Interface, input delay section), and the scan covers taps 0 to 126, which
is 3.150 ns. For the search to see one whole eye whatever the phase of the
lane, the scan must span one unit interval plus the eye that the sampling
flop sees (1.200 − 0.382 = 0.818 ns), which is 2.818 ns. The margin is
0.332 ns. It is gone if the real tap is shorter than 22.4 ps. The search then
still centres the longest part of an eye that it sees, which is off centre
by up to half of what it misses.

The frame of a lane must start within SKEW_WINDOW link cycles (16, which is
±128 ns) of the counter boundary. The budget below is one-sided, because
every term can fall on the same side.

===============================================  =========  ===========================================
Skew window, one side                            Value      Source
===============================================  =========  ===========================================
header placement of the upstream boards          20.0       assumed, one character
against the reference boundary
backplane length difference between a lane       10.0       assumed
and the sync lane
``DELAYF`` setting                               3.2        assumed tap figures above
word alignment and ``IDDRX2F`` gearing           28.0       assumed, one character and one 4-bit word
left-side boundary synchronizer, variable part   8.0        one link cycle
total                                            69.2
window                                           128.0      SKEW_WINDOW default
margin                                           58.8
===============================================  =========  ===========================================

Reference input
---------------

``ref_clk`` is a 125 MHz LVDS pair on pin A4, the input of the upper left PLL.
In the operational image it reaches the PLL's ``CLKI`` on the dedicated path.
In the fallback image it feeds only the reference detector, through 2.298 ns
of general routing to a ``DCCA`` (routed). Its phase to the stub lanes is
absorbed by the eye search, and what the PLLs add is in the edge-clock jitter
above.

===============================================  ===============  ===========================================
Check                                            Value            Source
===============================================  ===============  ===========================================
input and phase detector frequency               125 MHz          ``CLKI_DIV`` 1
allowed input and phase detector range           up to 400 MHz    assumed, ECP5 and ECP5-5G Family Data
                                                                  Sheet, sysCLOCK PLL timing
VCO frequency of both link PLLs                  750 MHz
allowed VCO range                                400 to 800 MHz   assumed, same table
VCO margin                                       50 MHz
input period jitter the PLL tolerates            1.00 ns p-p      assumed, same table
reference jitter on the backplane                0.10 ns p-p      assumed
jitter margin                                    0.90 ns
===============================================  ===============  ===========================================

Track lanes
-----------

The two track lanes leave through ``ODDRX2F`` cells on the right edge clock
and LVDS outputs. The edge clock reaches the pad through 0.973 to 0.977 ns of
``ODDRX2F`` and 0.957 to 0.959 ns of output buffer (Trellis) plus the edge-clock
insertion, which no database gives. That offset is fixed, because the link
clock always starts in the same phase (:doc:`pins`, "Edge clock start"), so the
frames keep their slot from one start to the next.

The correlator's receiver is taken to be the same as the stub inputs of this
board, so it needs the same 0.982 ns eye.

===============================================  =========  ===========================================
Eye at the correlator                            Value      Source
===============================================  =========  ===========================================
unit interval                                    2.000      requirements
``ODDRX2F`` output uncertainty around each       0.400      assumed, ECP5 and ECP5-5G Family Data
transition, both sides together                             Sheet, external switching characteristics
edge-clock jitter                                0.200      assumed, as for the stub lanes
backplane closing                                0.200      assumed
eye at the correlator's pins                     1.200
eye needed by the receiver                       0.982      stub lane budget
margin                                           0.218
===============================================  =========  ===========================================

RGMII
-----

The PHY is not named by the specification. The budgets assume a gigabit PHY
with RGMII internal delays on both directions (RGMII version 2.0 with internal
delay), strapped or set over MDIO, and take every PHY figure from the
timing table of the Reduced Gigabit Media Independent Interface (RGMII)
specification, version 2.0. Check them against the data sheet of the PHY that
is fitted. The unit interval is 4.0 ns, half of the 8.0 ns clock period.

On receive, ``rgmii_rx_clk`` enters on pin B11 and reaches the ``IDDRX1F`` of
every data pin 1.471 to 1.520 ns after its pad, through its ``DCCA``. The data
reach the same cells 0.971 to 1.020 ns after their pads (routed, fallback
image). With the ``IDDRX1F`` setup of 0.305 ns and hold of 0.197 ns (Trellis),
the data must be valid at the pins from 0.146 ns after the clock edge
(a setup of −0.146 ns) until 0.746 ns after it.

===============================================  ==========  ==========  ===========================================
Receive, at the FPGA pins                        Setup       Hold        Source
===============================================  ==========  ==========  ===========================================
data valid around the clock from the PHY         1.200       1.200       assumed, RGMII 2.0 timing table
with its receive delay on
board mismatch between clock and data            0.050       0.050       assumed
required at the pins                             −0.146      0.746       routed and Trellis
margin                                           1.296       0.404
===============================================  ==========  ==========  ===========================================

The database gives the ``IDDRX1F`` setup and hold for the rising edge only,
and the falling edge is taken to be the same. It gives the ``DCCA`` no delay. Its real delay makes the clock later
and takes from the hold margin, which covers up to 0.404 ns of it.

On transmit, ``rgmii_tx_clk`` and every data pin leave through their own
``ODDRX1F`` on clk_host, so the clock leaves edge-aligned with the data and
the PHY's transmit delay centres it. All six pins reach their pads 3.108 to
3.486 ns after the host PLL output (routed), so the routed skew between them
is zero.

===============================================  ==========  ==========  ===========================================
Transmit, at the PHY pins                        Early side  Late side   Source
===============================================  ==========  ==========  ===========================================
skew the PHY accepts with its delay on           0.500       0.500       assumed, RGMII 2.0 timing table
routed skew between clock and data pads          0.000       0.000       routed
pin-to-pin skew of ``ODDRX1F`` outputs in one    0.300       0.300       assumed, ECP5 and ECP5-5G Family Data
bank                                                                     Sheet, external switching characteristics
board mismatch                                   0.050       0.050       assumed
margin                                           0.150       0.150
===============================================  ==========  ==========  ===========================================

Should the PHY offer no transmit delay, the unused CLKOS3 output of the host
PLL can drive the clock ``ODDRX1F`` at CLKOP divided by 4 with one VCO period
of phase (2.0 ns), which shifts the clock by the same amount.

SDRAM
-----

The specification names no SDRAM part. The budget assumes a 4M × 32 SDR SDRAM
whose speed grade allows 143 MHz or more at CAS latency 3, and every figure of
the part below is assumed for that class. Check them against the data sheet of
the part that is fitted.

The controller runs the part at CAS latency 3, burst length 8, sequential
bursts and burst writes (mode register 0x033). Every address, command, mask
and data register sits in the I/O logic of its pin, and
``tb/spy/check_io_registers.py`` checks that nextpnr packed all 114 of them
and the clock's ``ODDRX1F`` there. The clock leaves through that ``ODDRX1F``
from the PLL output CLKOS2, which is set 5.0 ns after the controller's clock
CLKOS.

==============================================  ================  =======================================
Figure                                          Value             Source
==============================================  ================  =======================================
tAC, access time from the clock at CL 3         5.4 max           assumed
tOH, output hold                                2.5 min           assumed
tIS and tIH, input setup and hold at the part   1.5 and 0.8       assumed
tRCD and tRP                                    20                assumed
tRAS                                            42 to 100,000     assumed
tRC and tRFC                                    63                assumed
tWR and tMRD                                    2 clocks          assumed
refresh                                         4,096 in 64 ms    assumed
power-up wait                                   200 µs            assumed
address, command and data, clock to pad         3.387 to 3.761    routed, ``OREG``
output enable, clock to pad                     3.376 to 3.805    routed, ``TSREG``
``sdram_clk``, CLKOS2 to pad                    3.108 to 3.486    routed, ``ODDRX1F``
read data, setup and hold at the pad            0.887 and −0.263  routed and Trellis, ``IREG``
phase of CLKOS2 against CLKOS                   5.0 ± 0.1         assumed error
board trace of every SDRAM line                 0.5 ± 0.1         assumed
==============================================  ================  =======================================

The controller counts 2 cycles for tRCD, tRP, tWR and tMRD, 5 for tRAS, 7
for tRC and tRFC, and gives one refresh every 750 cycles (7.5 µs), which is
twice the rate that 4,096 refreshes in 64 ms need. A refresh waits at most
for one transfer and one read, 37 and 7 cycles.

For a command, an address or write data launched at 0 ns, the part's clock
edge arrives between 5.0 − 0.1 + 3.108 + 0.4 = 8.408 ns and
5.0 + 0.1 + 3.486 + 0.6 = 9.186 ns, and the signal between 3.787 and 4.361 ns.
The setup is 8.408 − 4.361 = 4.047 ns against tIS 1.5 ns, a margin of
2.547 ns. The signal holds until the next launch reaches the part at
13.787 ns, which is 13.787 − 9.186 = 4.601 ns after the clock against tIH
0.8 ns, a margin of 3.801 ns.

For a read, the data of a READ launched at 0 ns are driven by the part after
its third clock edge. They are valid at the FPGA pins from 9.186 + 20 + 5.4 +
0.6 = 35.186 ns at the latest to 8.408 + 30 + 2.5 + 0.4 = 41.308 ns at the
earliest. The input register takes them at the edge at 40 ns, four cycles
after the READ left its register, and needs them at the pads from
40 − 0.887 = 39.113 ns to 40 − 0.263 = 39.737 ns. The read setup margin is
39.113 − 35.186 = 3.927 ns and the hold margin 41.308 − 39.737 = 1.571 ns.
The testbench's stand-in of the part uses the same part figures without the
board and fails on a capture one cycle early or late.

The turn of the data bus from a read to a write (the part's tHZ against the
output enable) is not budgeted.

QSPI flash
----------

The flash is taken to be the Winbond W25Q128FV, as the specification states
(:doc:`specification`, "Flash interface"), and its figures are assumed from the
data sheet "W25Q128FV 3V 128M-bit Serial Flash Memory with Dual/Quad SPI &
QPI", AC electrical characteristics. CCLK is the host clock divided by four
(31.25 MHz) and leaves through ``USRMCLK``. Each bit takes four host cycles.
CCLK falls with the new output bit, rises 16 ns later, and the unit takes the
input bit 24 ns after the fall. CS# falls while CCLK is low (mode 0).

===============================================  ================  ===========================================
Figure                                           Value             Source
===============================================  ================  ===========================================
CCLK register to ``USRMCLK``                     3.975 to 4.487    routed, fallback image
``USRMCLK`` to the CCLK pin                      1.0 to 4.0        assumed, in no database
D0 out, clock to pad                             5.559 to 6.403    routed
CS#, clock to pad                                4.997 to 5.771    routed
D0 to D3 in, pad to register                     3.934 to 4.877    routed, through one LUT
clock at the input registers                     0.474 to 0.484    routed
slice register setup and hold                    0 and 0.232       Trellis
board trace of every flash line                  0.1 to 0.3        assumed
tCLQV and tCLQX, data out after CCLK falls       7 max and 0 min   assumed, W25Q128FV
tDVCH and tCHDX, D0 setup and hold               2 and 3           assumed, W25Q128FV
tSLCH and tCHSH, CS# setup and hold              5 and 5           assumed, W25Q128FV
tSHSL, CS# high between commands                 50                assumed, W25Q128FV
clock of the commands used                       50 MHz max        assumed, W25Q128FV
===============================================  ================  ===========================================

CCLK reaches the flash 5.075 to 8.787 ns after its register's clock edge. D1 is
never driven, and D2 and D3 are driven only as WP# and HOLD#, which stay high
through a single-bit command.

===========================================  ==========  ==========  ===========
Check                                        Available   Needed      Margin
===========================================  ==========  ==========  ===========
read data at the input register, from the    24.474      20.964      3.51
CCLK fall
read data hold after the capture             41.109      24.716      16.39
D0 setup before the CCLK rise                14.372      2           12.37
D0 hold after the CCLK rise                  12.872      3           9.87
CS# setup before the first CCLK rise         15.004      5           10.00
CS# hold after the last CCLK rise            12.31       5           7.31
CS# high between commands                    128         50          78
CCLK frequency                               31.25 MHz   50 MHz      18.75 MHz
===========================================  ==========  ==========  ===========

The CS# rows take the 16 ns that the unit leaves at the least between CS# and
CCLK. The read row depends most on the ``USRMCLK`` figure, and a ``USRMCLK``
delay above 7.5 ns would break it.

MDIO
----

``phy_mdc`` is the host clock divided by 64 (512 ns) and runs all the time.
``phy_mdio`` changes with the falling edge of MDC, so the PHY samples it on the
rising edge 256 ns later, and read data are sampled 16 ns before the rising
edge that ends their bit. The PHY figures are those of IEEE 802.3, clause
22.3.4 (assumed met by the PHY).

===========================================  ==========  ==========  ===========  ======================
Check                                        Available   Needed      Margin       Source of the need
===========================================  ==========  ==========  ===========  ======================
MDC period                                   512         400         112          IEEE 802.3, clause 22
write setup at the PHY                       253.96      10          243.96       IEEE 802.3, 22.3.4
write hold at the PHY                        254.95      10          244.95       IEEE 802.3, 22.3.4
read data, PHY output after MDC rises        484.5       300         184.5        IEEE 802.3, 22.3.4
read hold at the sampling register           25.55       0           25.55        IEEE 802.3, 22.3.4
===========================================  ==========  ==========  ===========  ======================

The routed figures behind them are MDC 5.898 to 6.813 ns from the host PLL
output to its pad, MDIO out 5.963 to 6.921 ns (enable 6.627 to 7.737 ns), MDIO
in 4.164 to 4.565 ns from the pad to its synchronizer, and a board trace of
0.1 to 0.3 ns (assumed).

Board control pins
------------------

===============  ==============================  ================================  ==========
Pin              Driven                          Need                              Margin
===============  ==============================  ================================  ==========
phy_reset_n      low from configuration until    at least 10 ms with supply and    0 ms
                 10.000 ms after the host PLL    reference stable (assumed, class
                 locks                           of gigabit PHY)
programn_n       low for 1 µs                    at least 110 ns (assumed, ECP5    0.89 µs
                                                 and ECP5-5G Family Data Sheet,
                                                 sysCONFIG port timing)
status[1:0]      levels, 6.239 to 7.120 ns       none, for a monitor or an LED
                 after the host PLL output
===============  ==============================  ================================  ==========

``programn_n`` is wired on the board to the device's own PROGRAMN pin. Once the
device takes the pulse, it stops driving its user pins and the board pull-up
ends the pulse, so the pulse that the pin sees can be shorter than 1 µs. This
is taken to be safe because the device has by then accepted it, which the
sysCONFIG usage guide must confirm.

While the device configures, its user pins do not drive phy_reset_n, so a
board pull-down must hold the PHY in reset until the image drives the pin low.
