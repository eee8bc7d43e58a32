Interface
=========

This page gives what you see at the ports of ``l1tf_top`` and in its
registers, so that you can verify the image from outside. The pin of every
port is in :doc:`pins`, the frame and word formats are in :doc:`formats`, and
the rules behind the registers are in :doc:`specification`.

Top-level ports
---------------

LVDS pairs appear as their true (P) port only, and the I/O type in the
constraints makes them differential.

================  ======  =====  ==========  ==================================================
Port              Dir     Width  Standard    Behaviour
================  ======  =====  ==========  ==================================================
ref_clk           in      1      LVDS        Backplane reference, 125 MHz. The stub and sync
                                             lanes are system-synchronous to it.
osc_clk           in      1      LVCMOS33    Board oscillator, 25 MHz, clock of the host PLL.
stub_lane         in      12     LVDS        Stub lanes at 500 Mb/s, 8b/10b, one frame per
                                             5 µs period. Lanes 2l and 2l + 1 are layer l.
sync_lane         in      1      LVDS        Sync lane at 500 Mb/s with one K28.1 boundary and
                                             the event number per period.
track_lane        out     2      LVDS        Output frames at 500 Mb/s. Each frame starts
                                             LATENCY link cycles after the boundary at which
                                             its event's trailer ended. K28.5 while the
                                             counter is not phased and during a link_right
                                             reset. Both lanes hold a static level while the
                                             right edge clock is stopped (reference absent, a
                                             link PLL unlocked, or the start of the edge
                                             clock).
rgmii_rx_clk      in      1      LVCMOS33    RGMII receive clock, 125 MHz from the PHY.
rgmii_rxd         in      4      LVCMOS33    RGMII receive data on both edges, centred on the
                                             clock by the PHY's receive delay.
rgmii_rx_ctl      in      1      LVCMOS33    RGMII receive control.
rgmii_tx_clk      out     1      LVCMOS33    RGMII transmit clock, 125 MHz from the host clock,
                                             edge-aligned with the data. The PHY adds the
                                             transmit delay.
rgmii_txd         out     4      LVCMOS33    RGMII transmit data on both edges.
rgmii_tx_ctl      out     1      LVCMOS33    RGMII transmit control.
phy_mdc           out     1      LVCMOS33    MDIO clock, host clock divided by 64 (1.95 MHz).
phy_mdio          inout   1      LVCMOS33    MDIO data, pulled up.
sdram_clk         out     1      LVCMOS33    SDRAM clock, 100 MHz, 5.0 ns after the
                                             controller's clock.
sdram_a           out     12     LVCMOS33    SDRAM address.
sdram_ba          out     2      LVCMOS33    SDRAM bank address.
sdram_ras_n       out     1      LVCMOS33    SDRAM command.
sdram_cas_n       out     1      LVCMOS33    SDRAM command.
sdram_we_n        out     1      LVCMOS33    SDRAM command.
sdram_dqm         out     1      LVCMOS33    SDRAM byte mask, shared by all four bytes.
sdram_dq          inout   32     LVCMOS33    SDRAM data. CS is tied low and CKE high on the
                                             board.
flash_cs_n        out     1      LVCMOS33    QSPI chip select on CSSPIN. The flash clock goes
                                             through USRMCLK and has no port.
flash_dq          inout   4      LVCMOS33    QSPI data D0 to D3.
phy_reset_n       out     1      LVCMOS25    Low holds the PHY in reset. Low from
                                             configuration until 10 ms after the host PLL
                                             locks, then high.
programn_n        out     1      LVCMOS25    A low pulse of 1 µs starts a new configuration
                                             from the operational slot. Driven only by the
                                             fallback image, high otherwise, pulled up on the
                                             board.
status[0]         out     1      LVCMOS25    High while every PLL is locked and the reference
                                             is present.
status[1]         out     1      LVCMOS25    High while the period counter is phased.
================  ======  =====  ==========  ==================================================

Register bus
------------

The host port and the flash unit's table loader reach the registers through
the bus of the instance ``registers`` (module ``register_file``) on the host
clock, one whole access at a time through the arbiter ``arbiter``.

================  ======  =====  ==================================================
Signal            Dir     Width  Meaning
================  ======  =====  ==================================================
bus_valid         in      1      an access is requested
bus_master        in      1      master of the access, 0 host port, 1 table loader
bus_write         in      1      write when high, read when low
bus_address       in      24     byte address, bits 1:0 zero
bus_write_data    in      32     write data
bus_ready         out     1      one-cycle pulse that ends the access
bus_read_data     out     32     read data, valid with bus_ready
bus_status        out     2      status, valid with bus_ready
================  ======  =====  ==================================================

The master holds bus_valid and the access until the cycle in which
bus_ready is high. An access is taken in the first cycle in which bus_valid is
high after the previous bus_ready, so a master that keeps bus_valid high
starts its next access in the cycle after bus_ready. Every access ends within
128 host cycles with one of these statuses:

======  ==========================================================================
Status  Meaning
======  ==========================================================================
0       done
1       the unit is in reset, its clock is absent, or its crossing is restarting
2       timeout, the access did not execute and never will
3       bad address, a write to a read-only register, a read of a write-only one,
        or an address with bits 1:0 not zero
======  ==========================================================================

The arbiter passes one whole access at a time from the host port or the table
loader to the register file and names its master on bus_master. When both
wait, they take turns, and the host port goes first after a host-domain reset.
A waiting master sees nothing of the other master's access, and its own access
is neither refused nor timed out while it waits. The arbiter has no timeout of
its own. It adds a cycle before and after every access and leaves bus_valid
low for two cycles between two accesses. The bound of 128 host cycles counts
from the cycle in which the register file takes the access, so a host access
that meets a loader access ends within 2 × 128 + 4 host cycles (2.08 µs) of
its request.

Register map
------------

Registers are 32 bits wide. Unused bits read as zero and are ignored on
write. Every address that the tables do not list ends with status 3. The
fallback image has the same map, and the registers that :doc:`specification`
lists under Fallback image end with status 3 there.

Control and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

========  ===============  ====  ==========  ==================================================
Address   Name             Type  Reset       Content
========  ===============  ====  ==========  ==================================================
0x000000  ID               RO    0x4C315446
0x000004  VERSION          RO    0x80000102  bits 15:8 major and 7:0 minor design version,
                                             bit 31 set in the operational image
                                             (0x00000102 in the fallback)
0x000008  CONTROL          W                 self-clearing: bit 0 RUN_START, bit 1 REPHASE,
                                             bit 2 CLEAR_COUNTERS, bit 3 CORE_RESET, bit 4
                                             LINK_RESET
0x00000C  STATUS           RO                bit 0 period counter phased, bit 1 core PLL
                                             locked, bit 2 link PLLs locked, bit 3 reference
                                             present, bit 4 SELF_PHASED, bit 5 operational
                                             image
0x000010  LATENCY          RW    813         bits 11:0, link cycles
0x000014  CHI2_CUT_6       RW    2048        bits 19:0
0x000018  CHI2_CUT_5       RW    1536        bits 19:0
0x00001C  DUP_SHARE        RW    3           bits 2:0
0x000020  SKEW_WINDOW      RW    16          bits 5:0, link cycles either side
0x000024  SCRATCH          RW    0           bits 31:0, no effect
========  ===============  ====  ==========  ==================================================

RUN_START and REPHASE arm the period counter for the next valid sync
boundary, and SELF_PHASED clears when the counter phases on it.
CLEAR_COUNTERS clears every counter of the next two tables. CORE_RESET holds
the core domain in reset for 16 host cycles and LINK_RESET both link domains,
each followed by three cycles of the domain's own clock. A host-domain reset
during the 16 host cycles ends the request early, and the domain reset still
lasts at least three cycles of its own clock. The configuration registers take
their reset values at configuration only, and a host-domain reset keeps them.

Counters and lane status
~~~~~~~~~~~~~~~~~~~~~~~~

Every counter is read-only, counts up to 0xFFFFFFFF and stays there, and is
cleared by CLEAR_COUNTERS and by a host-domain reset.

==================  ========================  =================================================
Address             Name                      Content
==================  ========================  =================================================
0x000040            LANE_ALIGNED              bits 11:0 data lanes aligned, bit 12 sync lane
0x000044            EVENTS                    frames sent, reset and late frames included
0x000048            ROAD_OVERFLOWS            frames with road_ovf
0x00004C            COMBINATION_OVERFLOWS     frames with comb_ovf
0x000050            TRACK_OVERFLOWS           frames with track_ovf
0x000054            LATE_FRAMES               frames with late
0x000058            RESET_FRAMES              frames with reset
0x00005C            SYNC_ERRORS               frames with sync_err
0x000060            SELF_PHASINGS             times the counter phased itself
0x000080 + 4i       LANE_ERRORS[i]            frames with bad_lanes bit i, i = 0 to 11
0x0000C0 + 4i       LANE_RETRAINS[i]          alignment losses of lane i, i = 0 to 11, and of
                                              the sync lane at i = 12. A link reset is not
                                              counted.
0x000100 + 4i       LANE_TAPS[i]              bits 6:0 DELAYF tap of lane i, bit 8 aligned,
                                              i = 0 to 12
==================  ========================  =================================================

LANE_TAPS is a status snapshot, and a tap read while it moves can mix the
bits of the old and the new value.

Spy
~~~

=====================  ==============  ====  ======  ===========================================
Address                Name            Type  Reset   Content
=====================  ==============  ====  ======  ===========================================
0x000200               SPY_CONTROL     RW    0x800   bit 0 capture enabled, bits 15:8 N, one
                                                     event in N is captured, values below 8
                                                     read back as 8
0x000204               SPY_HELD        RO    0       records held, 0 to 4,096
0x000208               SPY_OLDEST      RO    0       ring index of the oldest held record
0x00020C               SPY_RELEASE     W             frees this many of the oldest records, all
                                                     of them when the value is larger
0x000210               SPY_SKIPPED     RO    0       captures skipped because the ring was full
                                                     or the layer buffers had no room
0x000214               SPY_SELECT      RW    0       bits 11:0 ring index shown in the window
0x300000 + 4w          SPY_WINDOW      RO            word w of the selected record, w = 0 to
                                                     1,023
=====================  ==============  ====  ======  ===========================================

The record layout and the rule for which events are captured are in
:doc:`specification` (Spy capture). A word of a record that is not held reads
as whatever the SDRAM holds. SPY_SKIPPED counts up to 0xFFFFFFFF and stays
there. SPY_HELD, SPY_OLDEST and SPY_SKIPPED go back to 0 when the sdram domain
is reset, because that reset releases every record.

SPY_CONTROL and SPY_SELECT are kept on the host clock and answer at once.
SPY_CONTROL takes its reset value at configuration only, and a host-domain
reset keeps it, so capture goes on as before. Every other spy access crosses
to the sdram domain and ends with status 1 while that domain is in reset. A
window read also ends with status 1 while the controller initializes the
SDRAM, which takes 200 µs after configuration and about 1 µs after a later
reset. A spy access that gets no answer from the sdram domain within 100 host
cycles ends with status 2, and the next ones end with status 1 until both
halves of the crossing have restarted.

Flash and boot
~~~~~~~~~~~~~~

=====================  ==============  ====  ======  ===========================================
Address                Name            Type  Reset   Content
=====================  ==============  ====  ======  ===========================================
0x000300               FLASH_ADDRESS   RW    0       bits 23:0 flash byte address
0x000304               FLASH_COMMAND   W             command code, see below
0x000308               FLASH_STATUS    RO    0       bit 0 busy, bit 1 the last accepted command
                                                     failed, bit 2 the last command written was
                                                     refused, bit 3 it was refused because the
                                                     unit was busy, bit 4 a table load is due
                                                     and waits for the core, bit 5 the last
                                                     table load failed, bits 15:8 the code of
                                                     the last command
0x00030C               FLASH_LENGTH    RW    0       image length in bytes for COMMIT
0x000310               FLASH_CRC       RW    0       CRC-32 of the image for COMMIT
0x000314               BOOT_STATUS     RO            bits 1:0 verified, 3:2 attempt, 5:4 confirm
                                                     (0 erased, 1 valid, 2 torn, 3 revoked),
                                                     bit 8 the fallback's wait ended without a
                                                     request
0x000318               MAC_HIGH        RO            bits 15:0 first two bytes of the MAC address
0x00031C               MAC_LOW         RO            last four bytes of the MAC address
0x000320               IP_ADDRESS      RO            IPv4 address
0x000324               CONFIG_COUNT    RO            bits 15:0 configuration count
0x000328               SESSION_ID      RO            current session identifier
0x000400 + 4w          FLASH_BUFFER    RW            page buffer word w, w = 0 to 63, byte 4w in
                                                     bits 31:24
=====================  ==============  ====  ======  ===========================================

==========  ==============  =============================================================
Code        Command         Action
==========  ==============  =============================================================
1           READ_PAGE       reads the 256 bytes at FLASH_ADDRESS into FLASH_BUFFER
2           PROGRAM_PAGE    programs FLASH_BUFFER into the page at FLASH_ADDRESS and reads
                            it back
3           ERASE_SECTOR    erases the 64 KB sector at FLASH_ADDRESS
4           ERASE_RECORD    clears the verified marker to zero, then erases the boot record
5           COMMIT          checks the CRC-32 of FLASH_LENGTH bytes of the slot against
                            FLASH_CRC, then programs the verified marker
6           BOOT            fallback only: programs the attempt marker when it is erased,
                            then pulses PROGRAMN
7           CONFIRM         operational image only: programs the confirm marker
8           LOAD_TABLES     loads the bank and constants from the newer valid copy, or
                            while the core is in reset ends at once and leaves the load
                            due
==========  ==============  =============================================================

READ_PAGE reads the 256 bytes from FLASH_ADDRESS on, PROGRAM_PAGE writes the
page that holds FLASH_ADDRESS, and ERASE_SECTOR erases the 64 KB sector that
holds it. The boot record counts as erased only when its verified marker,
length, CRC, attempt and confirm words all read erased. A command is refused,
and nothing is written, in these cases:

* PROGRAM_PAGE or ERASE_SECTOR would write a factory-only region, the boot
  record or the configuration count, or the image slot while the record is
  not erased.
* COMMIT finds the record not erased, or FLASH_LENGTH is 0 or above
  0x400000.
* BOOT runs in the operational image or finds no valid verified marker.
* CONFIRM runs in the fallback, finds no valid verified marker or no attempt,
  or finds the confirm marker not erased.
* LOAD_TABLES runs in the fallback.
* The code is not 1 to 8.
* The unit is busy with a command, its start-up or a table load. Bit 3 is
  then set as well, and you write the command again once bit 0 has cleared.

A failed CRC check, read-back or busy wait sets the failed bit. The start-up
reports in FLASH_STATUS too, with code 0 for a busy wait that timed out, a
quad enable bit that could not be set or a configuration count that could not
be stored. The table load that the unit starts by itself reports only in bits
4 and 5, and bit 4 stays set while the core is in reset, during which the
unit serves commands. Write FLASH_BUFFER only while
the unit is idle, because PROGRAM_PAGE reads the buffer while it sends the page
and again for its read-back. Any command written during the fallback wait
ends the wait, as a request does. BOOT_STATUS is read from the flash at
start-up and after every command that writes the record.

Host port registers
~~~~~~~~~~~~~~~~~~~

The host port answers these registers itself, each within two host cycles.
Its counters count up to 0xFFFFFFFF and stay there, and only a host-domain
reset clears them.

=====================  ===============  ====  ======  =========================================
Address                Name             Type  Reset   Content
=====================  ===============  ====  ======  =========================================
0x000500               MDIO_COMMAND     W             bits 15:0 write data, 20:16 PHY register,
                                                      25:21 PHY address, bit 26 write (1) or
                                                      read (0)
0x000504               MDIO_STATUS      RO    0       bit 0 busy, bit 1 the last command was
                                                      refused, bits 31:16 data of the last read
0x000508               FRAMES_RECEIVED  RO    0       frames that ended on the host side, FCS
                                                      errors included
0x00050C               FCS_ERRORS       RO    0       frames with a bad FCS or a receive error
0x000510               FRAMES_DROPPED   RO    0       frames for the port that found the receive
                                                      buffer held, and frames cut by a full FIFO
                                                      or an eth_rx reset
0x000514               FRAMES_SENT      RO    0       answers and ARP replies sent
0x000518               PORT_CONTROL     W             self-clearing: bit 0 RX_RESET holds the
                                                      eth_rx domain in reset for 16 host cycles
0x00051C               PORT_STATUS      RO            bit 0 session open, bit 1 identity_valid,
                                                      bit 2 phy_reset_n
=====================  ===============  ====  ======  =========================================

An MDIO command sends one IEEE 802.3 clause 22 frame with a 32-bit preamble
on phy_mdc and phy_mdio and takes 65 MDC periods (33 µs). A command written
while MDIO_STATUS bit 0 is set is ignored and sets bit 1, and the next
accepted command clears it. Read data are taken just before each rising edge
of phy_mdc.

Memory windows
~~~~~~~~~~~~~~

=============================  ====  ============================================================
Address                        Type  Content
=============================  ====  ============================================================
0x100000 + 8n                  W     bank pattern n, bits 31:0, held until the high word
0x100000 + 8n + 4              W     bank pattern n, bits 53:32 in bits 21:0, writes pattern n
0x200000 + 4(128 set + c)      W     constant c of a set, bits 17:0
=============================  ====  ============================================================

Pattern indices from 0 to 14,335 are valid. The windows are write-only, and a
read ends with status 3. A high half or a constant written while the core is
in reset ends with status 1 and never executes. A low half is held on the host
clock until its high half, so it ends with status 0 then too.

Where requests meet
-------------------

These are the outcomes wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Bank write while an event is swept
     - The event being swept when the write lands has undefined roads and tracks. Its
       frame still goes out at its slot with a correct header and CRC. Events swept wholly
       before or after use the old or the new pattern. Upload the bank between runs.
   * - Constant write while events are fitted
     - The event fitted across the write has undefined tracks. A combination whose set is
       read after the write lands uses the new value, and one that reads a constant in the
       cycle in which it is written gets an undefined value for it, as the block RAM gives.
       Upload between runs.
   * - Configuration write while events flow
     - The value reaches its unit within a few cycles of that unit's clock, not at an
       event boundary, and the events in flight may be processed with either value. A new
       LATENCY moves the slot at once, and the character grid of the track lanes with it,
       which breaks at most one idle character on each lane, as phasing does. A frame that
       has started on the lanes is always sent whole. An event whose slot at a lower
       LATENCY falls inside that frame, or has already passed, is not framed. An event is
       framed at most once, so an event already framed is not framed again at the new
       slot. Change them between runs, then write RUN_START.
   * - Counter read while it counts
     - The read counts every event whose pulse reached the host clock before the read
       was taken, so an event that arrives with the read is counted by this read or the
       next. A frame counts when the framer takes its header, about 13 link cycles before
       its first character leaves the pins. A counter never reads torn. SPY_SKIPPED and
       the host port counters behave the same.
   * - CLEAR_COUNTERS while a counter counts
     - The clear wins, and the event is not counted.
   * - CONTROL bits written together
     - RUN_START and REPHASE together act once. CLEAR_COUNTERS acts at once, and the
       phasing happens later at the next valid boundary. CORE_RESET and LINK_RESET
       together reset the core and both link domains at the same time.
   * - RUN_START while already phased
     - No change when the next boundary agrees with the counter, otherwise the counter
       drops its phase and phases on the boundary after it.
   * - Register access during a reset of its unit
     - A bank high half or a constant written during a core reset, and a spy access other
       than SPY_CONTROL and SPY_SELECT during an sdram reset, end with status 1 and never
       execute later. A bank low half is held on the host clock until its high half and
       ends with status 0. SPY_CONTROL written during a core reset ends with status 0,
       and the capture rule starts with the new value when the reset ends.
   * - Configuration write while its unit is in reset
     - LATENCY, CHI2_CUT_6, CHI2_CUT_5, DUP_SHARE and SKEW_WINDOW are held on the host
       clock, so the write ends with status 0 and reads back at once. The core or link
       unit takes the value when its reset ends.
   * - Counter or lane status read while its unit is in reset
     - Status 0. The counters keep their counts. A link domain in reset adds nothing to
       its counters, while the frame counters go on during a core reset, RESET_FRAMES
       among them. LANE_ALIGNED and LANE_TAPS show the lanes of a link domain in reset as
       not aligned once its clock has run in the reset. While its clock is stopped
       (reference absent or its PLL unlocked), LANE_ALIGNED, LANE_TAPS and STATUS bit 0
       keep the values they had when the clock stopped, and so does status[1]. Read STATUS
       bits 1 to 3 to tell whether these values are current.
   * - CONTROL written while the domain it acts on is in reset
     - CORE_RESET or LINK_RESET during their own reset restarts the 16 host cycles.
       RUN_START or REPHASE during a link_right reset ends with status 0 but is lost when
       it arrives before the reset ends. The counter then phases itself on the first
       valid boundary and sets SELF_PHASED, so write RUN_START again after the reset.
   * - MDIO command while phy_reset_n is low
     - The frame is sent as usual. A PHY in reset does not answer, so a read returns
       0xFFFF from the pull-up.
   * - Register access after a timeout
     - Status 1 until both halves of the crossing have been restarted, then normal. The
       timed-out access never executes.
   * - Host access while the table loader holds the register bus
     - The host access waits for the end of the loader's access and then runs as usual
       (Register bus). Each master gets only its own status and read data.
   * - Bank pattern written by the host while a table load runs
     - The low half of a pattern waits until its high half is written, in a register of
       its own for each master, so a low half written by the other master in between
       does not change it. A pattern written by both ends with the two halves of one of
       them.
   * - Flash command during a spy readout
     - The two use different resources and proceed independently, so the order is free.
   * - Flash command while the flash is busy
     - Refused, FLASH_STATUS bits 2 and 3 set, nothing written.
   * - Flash command while a table load runs
     - Refused as busy (bits 2 and 3), nothing written, and the load goes on. Write the
       command again once bit 0 clears, as the host client does. A command written in
       the cycle in which the load starts is accepted and runs after the load.
   * - Table load falls due while a flash command runs or waits
     - The command goes first. The load starts when the command has ended, and
       FLASH_STATUS keeps the command's code and result.
   * - Flash command while the core is in reset
     - Runs as usual. A due table load waits with bit 4 set, and LOAD_TABLES ends at
       once without failure and leaves the load due.
   * - Core reset during a table load
     - The window write that meets the reset ends with status 1. When the core runs again
       by then, as after a short CORE_RESET, the write is repeated and the load goes on.
       Otherwise the load stops, stays due with bit 4 set and starts again from the headers
       once the core runs. Either way every word ends with the copy's value.
   * - Host window write while a table load runs
     - The host and the loader take the register bus one access at a time, so a word that
       both write ends with either value. Upload through the windows only while
       FLASH_STATUS bits 0 and 4 are clear.
   * - SPY_RELEASE while a capture is written
     - The release frees only held records. The record being written becomes held when it
       completes. A capture that started while all 4,096 records were held is skipped
       and counted in SPY_SKIPPED, even when a release frees room before it ends.
   * - SPY_SELECT of a record being overwritten
     - The window shows the words that are in the SDRAM at the moment of each read. Only
       held records are stable.
   * - Window read while a record is written
     - The read goes between two transfers of the record and never waits for the whole
       record. Words of the record being written read as written so far.
   * - SPY_RELEASE and a record completing in the same cycle
     - The release frees only records held before that cycle. The completed record
       stays held.
   * - SPY_CONTROL write while events are captured
     - A write with bit 0 set restarts the capture rule at the next end word with the N
       written, even when N is unchanged. A write with bit 0 clear stops at once. Either
       way, the layers that have not yet reached the event selected before the write
       leave it out, so its record has those layers missing (word 1 bit 24).
   * - Two requests with one sequence number
     - The first executes, the repeat gets the stored answer, and nothing runs twice.
   * - Open while a session is open
     - An open with the current identifier replaces the session. An open with any other
       identifier is refused.
   * - Host request during the fallback wait
     - The request keeps the board in the fallback image.
   * - Request while a flash write runs
     - Register and window accesses proceed, and flash commands are refused until
       FLASH_STATUS bit 0 clears.
