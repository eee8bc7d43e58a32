Track finder specification
==========================

The track finder is one slot of a time-multiplexed Level-1 trigger. Every
5 µs it takes one event of stubs from six stub links, one per barrel layer,
finds the roads that the event fires in a bank of 14,336 patterns, fits every
stub combination of those roads with a linearized χ² fit, removes duplicate
tracks and sends at most 48 tracks to the correlator. The frame of an event
leaves at a fixed offset after the event's last input character, so the
correlator finds it in a fixed slot. The image runs on an LFE5U-85F, speed
grade 8, in the CABGA381 package.

The datapath is a chain of units without backpressure. The link units receive
and align the lanes, the stub path converts stubs to superstrips and stores
them, the match unit sweeps the bank, the stub path builds combinations of the
kept roads, the fit unit fits them and removes duplicates, and the track link
sends the frame. The formats that cross a unit boundary, a pin or a file are
in :doc:`formats`, and the ports between the core units are in :doc:`units`.
This page gives the rules around them: event timing, the bit-exact rules of
the datapath, the latency budget, clocks and resets, the host port, the
flash, the spy capture and what the protocol models check. What you see at
the ports and registers is in :doc:`interface`, and the pin plan is in
:doc:`pins`.

Event timing
------------

Lanes and frames
~~~~~~~~~~~~~~~~

Every lane runs at 500 Mb/s with 8b/10b coding, so a 5 µs period is 250
characters or 625 cycles of the 125 MHz link clock. Twelve data lanes carry
the stubs, two per layer, and a sync lane carries the event boundary. The
lane frames, the sync frame and the merge of the two lanes of a layer by frame
position are given in :doc:`formats` (Input lane frame, Sync lane frame, Lane
merge order). Because the merge goes by frame position and never by arrival
time, the order of the stubs in a layer, and with it the combination order
and the caps, never depends on the skew between the two lanes. The trailer of
every lane frame ends at the next period boundary, so the last input
character of an event is at a fixed time.

Period counter
~~~~~~~~~~~~~~

Event timing comes from a period counter of exactly 625 cycles in the
link_right domain, never from the sync lane directly. The counter closes
events and starts output frames. It has a phased flag (STATUS bit 0).

* The counter phases itself at the first valid sync boundary after power-up
  and after every link_right reset. A valid boundary is a K28.1 received on an
  aligned sync lane, followed by its two event-number characters. The counter
  takes the boundary's position as cycle 0 and its event number as the
  number of the event that starts there. STATUS bit 4 (SELF_PHASED) is set
  and SELF_PHASINGS counts one.
* Writing RUN_START or REPHASE in CONTROL arms the counter. At the next valid
  sync boundary, a phased counter that agrees with the boundary in position
  and event number is left as it is. Otherwise the counter drops its phase and
  takes the one after that. Both bits have the same effect and clear
  SELF_PHASED.
* While phased, every later sync boundary is only compared with the counter.
  A boundary at another cycle, a boundary with another event number, or no
  boundary within the period sets sync_err in the frame of the event of the
  counter period in which the boundary is missing or off the counter, and
  SYNC_ERRORS counts the event. The counter keeps its phase and the output
  keeps its slot.
* A link_right reset clears the phased flag. While it is clear, no event
  closes, no stub is accepted and the track lanes send only K28.5. This rule
  keeps a reset from restarting the counter at an arbitrary phase, which
  would close events that mix two periods and send frames outside their slot.
* The characters of the track lanes are aligned to the period phase, because
  every frame must start at its exact slot. When the counter phases, the
  character grid moves once and breaks at most one idle character. The
  correlator's receiver realigns on the next comma, before any frame.

The counter phases a few cycles after the phasing boundary, once the event
number has arrived, so the event that starts at that boundary is neither
closed nor sent. The first event closed, and the first frame sent, belong to
the event that starts at the next boundary. A lane whose header for that event
came before the boundary has not been seen in the event's skew window, so the
lane is bad in that first event only.

Note that a self-phased counter takes the phase of the sync lane as it is at
that moment. If the sync lane retrained with an offset since the run was
started, the slot moves by that offset. SELF_PHASED tells the run control that
this can have happened, and a REPHASE written after the sync lane is checked
restores the phase that the run control wants.

Skew window and event acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A data lane frame belongs to the event whose counter boundary its header
(K27.7) falls on within SKEW_WINDOW link cycles either way (default 16, which
is 128 ns or 6.4 characters), measured at the pins from the sync lane's K28.1.
Every value from 0 to 63 is valid, written at configuration or during a run.
The accepted range is 2 × SKEW_WINDOW + 1 link cycles long. On the right side
it is −SKEW_WINDOW to +SKEW_WINDOW, shifted as a whole by less than one link
cycle either way, because each lane delivers its characters on the 4-bit word
grid that its own DELAYF setting gives. The left-side lanes see the boundary
through a synchronizer from link_right. The counter sends their tick ahead by
the synchronizer's fixed delay, and the rest shifts their range by less than
two link cycles earlier or one link cycle later. A lane is bad for an event, and its bit is set in bad_lanes, when any
of these holds:

* the lane was not aligned when the event's window opened,
* no header arrived inside the window, or two did,
* the lane lost alignment before its trailer ended,
* a character of the frame had an 8b/10b code or disparity error,
* the event number in the header differs from the counter's,
* the CRC or the stub count in the trailer is wrong, or the trailer did not
  end within the window after the next boundary.

Stubs of a bad lane that were already stored stay in the event, as
:doc:`formats` states. LANE_ERRORS counts, per lane, the events in which the
lane was bad. Every layer sends its end word to the core once per period while
the counter is phased, also when its lanes are down, so events keep closing
and every other lane keeps contributing.

Alignment and retraining
~~~~~~~~~~~~~~~~~~~~~~~~

Every lane has its own DELAYF and tap, and finds its word boundary on K28.5
by itself. The search for the eye is shared by the lanes of a side: one scan
unit in link_left serves lanes 0 to 5, and one in link_right serves the sync
lane and lanes 6 to 11. A lane that is not aligned asks for a pass. When no
pass is running, one starts as soon as a lane asks, and every lane that asks
in its first five cycles joins it, so the lanes of a side are searched
together. The pass
steps the taps of its lanes together from 0 in steps of 2. At each step every
lane counts commas and code errors for 1,024 link cycles, and a tap is good
when three commas arrived without an error. The longest run of good taps with
one comma phase is the lane's eye. At the end of the pass the lanes are set
to the centres of their eyes one after another, the sync lane first, and
each then hunts for a K28.5. A lane that found no good tap leaves the pass
and asks again, so it joins the next one. A lane whose pair is open therefore
keeps passes running on its side but never holds another lane out.

A lane loses alignment on a burst of code errors or when no K28.5 arrives
for a while. The burst is measured by a score that rises by 4 for each
character with a code or disparity error and falls by 1 for each good one,
and alignment is lost when it reaches 12, so three errors in a row are
enough. The comma timeout uses an interval pulse of the scan unit every
2,048 link cycles. A lane that sees two pulses without a K28.5 in between
loses alignment, which is 2,048 to 4,095 cycles after its last comma. A
hunt that sees two pulses without a comma ends, and the lane asks for a
pass again. A lane that loses alignment retrains at once without any reset,
while every other lane and the counter keep running, and its events are
marked bad until it is aligned again. LANE_ALIGNED shows the state of each
lane, and LANE_RETRAINS counts the losses. A retrain of the sync lane never
moves the counter. The events in which the sync lane is down or off the
counter are marked with sync_err.

Start-up and retrain times
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass of a side with L lanes takes, in link cycles,

.. code-block:: text

   P = 9 + N (D + 9 + 2L) + (N - 1)(2S + 1) + L (2 + 4 + 2c + 1)

where D = 1,024 is the dwell, S = 2 the tap step, N = 64 the number of taps
scanned (0 to 126) and c ≤ 126 the centre tap of a lane. The terms are the
start and the tap reset, the dwell and the update of every lane's record at
each tap, the steps between taps, and the setting of each lane. The hunt
after the setting takes H ≤ 625 cycles, because every lane frame carries at
least three K28.5 per period and one realigns a hunting lane.

=====================================  =========  ========  =======
Case                                   Cycles     µs        Periods
=====================================  =========  ========  =======
Pass, right side (L = 7)               69,145     553.2     110.6
Pass, left side (L = 6)                68,758     550.1     110.0
Start-up, P + H                        69,770     558.2     111.6
Retrain of every lane of a side, 2P+H  138,915    1,111.3   222.3
=====================================  =========  ========  =======

The start-up time is counted from the release of the side's link reset and
holds for every lane with an open eye, because every lane asks in the first
cycle after the reset and joins the first pass. The counter phases at the
first sync boundary after the sync lane is aligned, which is set first and so
comes before the last data lane of its side.

The retrain time is counted from the later of the loss of alignment (LANE_ALIGNED
falls) and the return of a good signal. The worst case is a pass that runs
when the lanes are lost, either for a lane whose pair is open or for a lane
that was lost earlier. The lost lanes wait for its end and join the next
pass, so every lane of the side is aligned within 2P + H. The loss itself
is seen within three characters of code errors, or after at most 4,095
cycles without a K28.5.

Output frames
~~~~~~~~~~~~~

The frame of an event starts LATENCY link cycles after the period boundary at
which its trailer ended, plus the fixed offset at the pins given under
"Latency and cycle budget" (:doc:`formats`, Output frame). An event has at
most one frame, also when LATENCY is written during a run. The
longest frame is 201 characters per lane, 4.02 µs, so frames never overlap. A
frame whose results have not reached the framer at its slot goes out empty
with the late flag, and LATE_FRAMES counts it. At grade 8 with the default
LATENCY, every event that the counter closes reaches the framer before its
slot, as the budget below shows, so LATE_FRAMES must stay at 0 from the first
frame after the counter phases. An event whose results were lost in a core
reset goes out with the reset flag instead. The track buffer in link_right
holds the results of two events, the one on the pins and the next.

Datapath rules
--------------

Every rule below is bit-exact in the model, and :doc:`formats` gives the exact
form where it is named. Each cap is counted in a register and flagged in the
frame header, and no cap ever stalls the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Rule
     - Statement
     - Exact form
   * - Road ranking, 64 cap
     - Fired roads are ranked by bank index, the first 64 are kept and every later one
       counts as road overflow (ROAD_OVERFLOWS, road_ovf).
     - formats: Road
   * - Readout slots (DR-1)
     - One readout slot is inserted for each sweep address that holds kept roads. After a
       slot with k kept roads the address stream holds for k − 1 cycles, so readout adds
       one cycle per kept road.
     - this page
   * - Stub-list order
     - Newest stub first, list of g then list of g ^ 1.
     - formats: Stub lists
   * - Combination order, 256 cap
     - Lexicographic over list positions, layer 5 fastest, roads in rank order. The first
       256 are fitted, later ones count as combination overflow (COMBINATION_OVERFLOWS,
       comb_ovf).
     - formats: Stub lists and combinations
   * - Set selection
     - Sector from the reference layer, set = 8 · sector + missing layer.
     - formats: Stub lists and combinations
   * - Constant bandwidth (DR-2)
     - Each fitter reads a whole set of 84 constants at 18 bits (1,512 bits) every 4
       cycles from 11 EBR (1,584 bits), so every combination can use a new set with no
       stall.
     - this page
   * - χ² cut
     - chi2 ≤ CHI2_CUT_6 for six layers, ≤ CHI2_CUT_5 for five.
     - formats: Linearized fit
   * - Duplicate removal
     - Candidates in combination order against 48 slots, DUP_SHARE shared layers make a
       duplicate, the better χ² stays, ties keep the earlier track.
     - formats: Duplicate removal
   * - 48 cap
     - A candidate with no duplicate and no free slot counts as track overflow
       (TRACK_OVERFLOWS, track_ovf).
     - formats: Duplicate removal

The stub store holds 128 stubs per layer and event, and a layer carries at
most 120, so the store never truncates.

Duplicate removal pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The duplicate removal takes one candidate in every core cycle. A candidate is
compared with the 48 slots in its stage 0, decided in stage 3 and written into
the slots at the end of stage 4. The pipeline from compare to write is
therefore five stages deep, and four candidates are in flight, because the
four ahead of a candidate have not yet been written when it is compared. Each
of them is compared with it directly. The fifth ahead was written at the end of
the cycle before, so it is seen in the slots.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Distance ahead
     - How its outcome reaches the candidate
   * - 1
     - Decided in the same cycle as the candidate's reduction, so both outcomes
       (take-over or not) are reduced and the decision picks one in stage 3.
   * - 2
     - Decided, its slot set masks the reduction in stage 2 and the take-over
       set in stage 3.
   * - 3 and 4
     - Decided, its slot set replaces the compare with those slots by the
       direct flag in stage 1.
   * - 5 and more
     - In the slot contents.

A hazard test must therefore place related candidates at every distance from
1 to 5. Two candidates never share a cycle, so distance 0 does not occur.

A take-over is written into every slot of its duplicate set, not only into the
lowest one. The other slots are empty in the rule above and are never reused,
so a copy there is not seen outside. A later duplicate of the track then finds
the whole set, whose lowest slot is the one the rule names. The output keeps
the lowest slot of each set, found after the decision. The track words wait
in LUT RAM and are written to the result writer's block RAM at the slot's
address, so the output needs no multiplexer over the slots.

No outcome crosses an event end. A candidate is compared directly only with
candidates of its own event. The used slots are cleared when an end marker is
decided in its stage 3, after the candidate that carries it. A candidate
samples the used slots in its stage 0, so it ignores every slot when an end
marker one to three ahead of it has not been decided yet. The output list of
an event is taken after the write of the candidate that carries its end
marker, and the next candidate starts a new list.

Latency and cycle budget
------------------------

The latency L is the time from the end of an event's trailer, which is a
period boundary, to the first character of its frame on the track lanes. L is
constant, LATENCY link cycles plus a fixed offset of under one link cycle at
the pins that the sync lane's phase sets, so LATENCY 1,000 can be just over
8 µs. The limit of the specification is L ≤ 8 µs, and the largest LATENCY
that meets it is 999 (7.992 µs). The default is 813 link cycles (6.504 µs) at
grade 8.

Budget at grade 8 and grade 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst event has 64 kept roads, all at the end of the sweep, and 256
combinations after the last road. The core runs at 150 MHz at grade 8 and is
expected at 125 MHz at grade 7.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 15

   * - Step
     - Core cycles
     - 150 MHz
     - 125 MHz
   * - Trailer end to event closed in the core
     - (fixed)
     - 0.25 µs
     - 0.25 µs
   * - Bitmap load to the engines
     - 24
     - 0.160 µs
     - 0.192 µs
   * - Sweep 448, readout 64, pipeline 12
     - 524
     - 3.493 µs
     - 4.192 µs
   * - Combinations after the last road 256, pipeline 24
     - 280
     - 1.867 µs
     - 2.240 µs
   * - Fit, duplicate removal, results to the framer
     - 40
     - 0.267 µs
     - 0.320 µs
   * - Total
     - 868
     - 6.037 µs
     - 7.194 µs

The stub path testbench (``make stub-bench``, cases worst and
model_worst_walk) measures 276 core cycles from the last road to the last
combination for 256 combinations, with lists of up to 120 stubs: 20 cycles
from ``road_end`` to the first combination, then one combination in every
cycle. The row keeps its 280 cycles.

The fit unit's own measurement (``make fit-latency``) does not fit its row.
The header word reaches the framer's FIFO 38 core cycles after the last
combination, but the last result word of an event with 48 tracks leaves 86
cycles after it, and the framer needs every word before the slot. The row
keeps its target of 40 cycles, and the measured 86 are 46 cycles over it.
With the measured figure in place of the row, the worst case becomes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Worst case with the fit row at 86 cycles
     - 150 MHz
     - 125 MHz
   * - Fit, duplicate removal, results to the framer
     - 0.573 µs
     - 0.688 µs
   * - Total
     - 6.343 µs
     - 7.562 µs
   * - Margin to LATENCY (813 link cycles at grade 8, 938 at grade 7)
     - 0.161 µs
     - −0.058 µs
   * - Margin to the 8 µs limit
     - 1.657 µs
     - 0.438 µs

At grade 8 the default LATENCY of 6.504 µs still covers the worst case, with
0.161 µs to spare, and the limit is met. At grade 7 the worst case is 58 ns
past LATENCY 938, so LATENCY must be raised to at least 946 link cycles
(7.568 µs) before the grade-7 port, or the results must reach the framer
sooner. A LATENCY of 984 link cycles (7.872 µs) keeps the 0.31 µs margin of
the paragraph below and stays 0.128 µs inside the limit.

The first row is mostly set by the skew window, so it is taken as the same
at both clocks. The event closes after SKEW_WINDOW link cycles (128 ns) plus the lane
decode and merge pipeline (8 link cycles, 64 ns), the FIFO crossing (about
6 core cycles, with the block RAM's output register and the registered read
stages) and the superstrip converter (about 4 core cycles), which is
0.128 + 0.064 + 0.040 + 0.027 = 0.259 µs. The table keeps 0.25 µs, and the
9 ns difference is well inside the margins below. The pipeline depths in it
are estimates to be measured in the top-level testbench.

At grade 8 the default LATENCY leaves 6.504 − 6.037 = 0.467 µs. At grade 7 the
worst case of 7.194 µs is past the default, so LATENCY must be at least 900
link cycles (7.2 µs) there. The value 938 (7.504 µs) keeps a margin of
0.31 µs and stays inside the limit.

The engines are busy 24 + 448 + 64 + 12 = 548 core cycles per event, out of
750 per period at 150 MHz and 625 at 125 MHz. The combinations of event N end
at most 0.25 + 0.192 + 4.192 + 2.240 = 6.874 µs after its trailer at 125 MHz,
after event N + 2 has started to arrive, so the stub store needs three event
buffers. The roads of event N + 1 can arrive while the combinations of event
N are still walked, so the stub path holds the kept roads of two events.

Reading of the limit
~~~~~~~~~~~~~~~~~~~~

The limit is read as the frame's first character by 8 µs after the trailer
(DR-8). The stricter reading, the last track out by 8 µs, would leave
8 − 4.02 = 3.98 µs from the trailer to the frame start, and 3.98 − 0.25 =
3.73 µs for the 868 core cycles. That needs 868 / 3.73 µs = 233 MHz for the
whole core, far above the 150 MHz at which it is planned, so the stricter
reading is not taken. The plan's earlier figures of 4.0 µs for the longest frame and 230 MHz
are corrected here to 4.02 µs and 233 MHz, because a lane also sends its
K27.7 before its 200 data characters.

Where two figures conflict, the external one is kept. The requirements
estimate 32 EBR for the fitters, and the constant bandwidth needs 44 (11 per
fitter, 1,584 bits per 4 cycles against the 1,512 bits of a set). The EBR
count follows from the 5 µs period and the 256-combination cap, which are
external, so 44 is kept. The plan's device total was 134 of 208 EBR. The
stub path's walk now takes 26 EBR instead of 20, the spy 8 of its 12 and the
host port and flash unit 3 of their 6.

Clocks, crossings and resets
----------------------------

Clocks
~~~~~~

=============  ==============================================  =========  ==========================
Clock          Source                                          Frequency  Users
=============  ==============================================  =========  ==========================
ref            backplane LVDS pair into the left GPLL input    125 MHz    PLL reference, detector
eclk_left      left PLL, ECLKSYNCB                             250 MHz    IDDRX2F, layers 0 to 2
eclk_right     right PLL, ECLKSYNCB                            250 MHz    IDDRX2F, ODDRX2F, right
link_left      CLKDIVF of eclk_left                            125 MHz    layer links 0 to 2
link_right     CLKDIVF of eclk_right                           125 MHz    layer links 3 to 5, sync,
                                                                          counter, track link
core           left PLL                                        150 MHz    stub path, match, fit
host           host PLL from the 25 MHz board oscillator       125 MHz    register file, host port,
                                                                          flash, RGMII transmit
eth_rx         PHY receive clock                               125 MHz    RGMII receive
sdram          host PLL                                        100 MHz    SDRAM controller
sdram_clk pin  host PLL, shifted by 5.0 ns                     100 MHz    SDRAM clock pin
=============  ==============================================  =========  ==========================

The PLL settings and the edge-clock start sequence are in :doc:`pins`. The
host port, the flash loader and the fallback boot run from the board
oscillator, so they work without the backplane reference.

Crossings
~~~~~~~~~

Every crossing is an asynchronous FIFO with Gray-coded pointers, a held value
with a synchronized toggle, or a two-flop synchronizer. The bound on each is
checked in the routed delays by the crossing check that :doc:`pins`
describes. A Gray pointer or a single flag must arrive within one period of
the capturing clock, and a held value within two, as that page lists.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Signals
     - From, to
     - Synchronizer
   * - layer words 0 to 2
     - link_left, core
     - three asynchronous FIFOs of 33-bit words
   * - layer words 3 to 5
     - link_right, core
     - three asynchronous FIFOs of 33-bit words
   * - period boundary, event number, phased
     - link_right, link_left
     - held event number with a toggle
   * - results
     - core, link_right
     - asynchronous FIFO of 64-bit words
   * - core reset state
     - core, link_right
     - two-flop synchronizer (reset flag)
   * - register bus
     - host, core, links
     - held request with a toggle, acknowledge toggle back (joint reinitialization)
   * - configuration values
     - host, core, links
     - held value with a toggle
   * - counters' event pulses
     - core, links, host
     - toggle per pulse, two-flop synchronizer
   * - lock and reference flags
     - any, host
     - two-flop synchronizer
   * - receive frames
     - eth_rx, host
     - asynchronous FIFO of bytes
   * - spy data
     - core, link_right, sdram
     - asynchronous FIFOs
   * - spy readout
     - sdram, host
     - asynchronous FIFO
   * - reset requests
     - host, any
     - reset synchronizer, asynchronous assertion

The register crossing follows one rule. After a timeout, or a reset of either
half, the host half cancels the pending access and resets both halves
together, and it takes no further access until it has seen the unit half in
reset and then ready. A late acknowledge is dropped, and a timed-out access
never executes later or swallows the next one. While the unit half cannot
become ready, because its clock is stopped or its domain is in reset, every
access to that unit ends at once with status 1. A window write waits at most
24 host cycles for the crossing to finish the write before it, and ends with
status 2 without executing when the crossing is still busy then. Otherwise the
crossing gives the core 100 host cycles to take the word. With the cycles of
the hand-over, the write ends at the latest 126 host cycles after the register
file took it, inside the 128 of every access.

Resets
~~~~~~

Each domain has its own synchronous reset from a synchronizer that asserts at
once and releases on the domain's clock. :doc:`pins` lists what holds each
reset. No port accepts a transfer while the logic behind it is in reset: a
register access to such a unit ends with status 1, the host port takes no
packet, a FIFO whose other side is in reset drops what is written to it and
the affected events are flagged, and the track lanes send K28.5. Every
register access ends with a status within 128 host cycles (1.024 µs), status 2
when the unit did not answer in time.

=============  ===========================================================================
Domain reset   What it does alone
=============  ===========================================================================
core           The pipelines are flushed, and the bank and constants are kept. The track
               buffer and framer sit in link_right, outside the core reset, so the frame on
               the pins completes unchanged. Every event whose input or processing overlaps
               the reset is sent at its slot as an empty frame with the reset flag, and
               RESET_FRAMES counts it (DR-3). An event whose input starts after the reset
               has ended is processed normally. The stub path's intake waits about 260
               core cycles after the reset for cleared buffers, and the link FIFOs hold
               the words meanwhile.
link_left      Lanes 0 to 5 lose alignment and retrain. Their events are marked bad until
               they are aligned again, and every other unit keeps running.
link_right     Lanes 6 to 11 and the sync lane retrain, and the counter loses its phase.
               The frame on the pins is cut, the track lanes send K28.5, and no event
               closes until the counter phases itself again at the first valid sync
               boundary. The events of those periods are lost.
host           The session is closed and a new session identifier is issued, the pending
               register access is cancelled and both halves of the register write crossing
               restart. The configuration registers and SPY_CONTROL keep their values, so
               the datapath and the spy keep their settings. The counters are cleared. A
               flash write in progress ends as it would at a power loss. The lock monitors,
               the reference detector and the edge-clock start have their own reset, so the
               core, link and sdram domains keep running and every frame keeps its slot and
               contents.
eth_rx         The frame being received is dropped.
sdram          The spy capture in progress is dropped and the held records are released.
=============  ===========================================================================

The host domain is reset while the host PLL is unlocked, at power-up and when
the board oscillator fails, and by nothing else. That also resets the
supervisor that watches the other clocks, so the core and link domains are held
as well until the host PLL locks again.

The core and link domains are held in reset while their PLL is unlocked or
the reference is absent (DR-6). Register accesses to them then end with
status 1, and the host port, the flash and PROGRAMN keep working. When the
reference returns, the edge clocks start again and each link clock comes back
in the same phase against the reference as before, so every frame comes back
in its slot once the counter has phased again. :doc:`pins` describes how the
phase is checked.

Host port
---------

The host port is a gigabit RGMII MAC with ARP, IPv4 and UDP. The board
answers ARP requests for its own address and UDP datagrams to port 19540, and
drops everything else. Its MAC and IP address come from the factory sector of
the flash. Both images read that sector before the host port answers, and no
field update writes it, so every board of a rack keeps its own addresses.

Request and answer
~~~~~~~~~~~~~~~~~~

Every field is big-endian.

======  ====  =====================================================
Offset  Size  Request field
======  ====  =====================================================
0       4     magic 0x4C315446
4       4     host tag, chosen at random whenever a host starts
8       4     session identifier, 0 for a first contact
12      4     sequence number
16      2     kind: 1 open, 2 operations
18      2     number of operations
20      …     operations
======  ====  =====================================================

An operation is a 4-byte header (code, zero, word count), a 4-byte address
and, for writes, the data words. The codes are 1 read, 2 write, 3 block read
with incrementing address, 4 block write with incrementing address, 5 block
read at one address and 6 block write at one address. A block is at most 256
words, and a request or answer is at most 1,472 bytes of UDP payload. The
operations of a request run in order, each one runs, and each has its own bus
status.

======  ====  =====================================================
Offset  Size  Answer field
======  ====  =====================================================
0       4     magic 0x4C315446
4       4     host tag of the request
8       4     the board's current session identifier
12      4     sequence number of the request
16      4     session identifier of the request
20      1     kind of the request
21      1     answer: 1 opened, 2 operations done, 3 session reset,
              4 refused
22      2     number of operations
24      …     per operation: status byte, three zero bytes, read data
======  ====  =====================================================

Sessions and replay
~~~~~~~~~~~~~~~~~~~

After power-up or a host-domain reset the port executes nothing and answers
every request with the session-reset status. That answer carries a fresh
session identifier. The identifier is the configuration count in its upper
16 bits and a count of host-domain resets and accepted opens in its lower 16
bits. When the lower count wraps, the image takes the next configuration
count from the flash, so an identifier is never reused across resets,
reconfigurations or power cycles. The lower count runs from 1 to 0xFFFF and
keeps its value through a host-domain reset, so identifier 0 of a first
contact never matches. It moves once in the first cycle after each reset.
When it wraps, the port pulses count_request, goes back to 1 and answers
nothing until count_done, so the next identifier already carries the new
configuration count. A session opens with a request of kind 1
that carries the current identifier, and its sequence number is the base. An
accepted open replaces the identifier with a new one, which the opened answer
carries. A refusal carries the current identifier too, so a restarted host
can always open a new session.

In a session the port executes only the next sequence number. It resends its
stored answer unchanged for a repeat of the last executed number, and refuses
every other number and every request with another identifier. A delayed
duplicate of an open, or a request from an earlier session, therefore never
executes, and a retry after a lost answer never executes twice (DR-7). A
repeat that arrives after a host-domain reset finds no session and gets the
session-reset status. The host then opens a new session and reads back
whatever it needs, because the outcome of its last request is unknown.

A host takes an answer only when its host tag, session identifier, sequence
number and kind echo its own outstanding request. A restarted host picks a
new tag, so answers meant for its earlier run are ignored.

Register bus
~~~~~~~~~~~~

Each operation becomes one or more accesses on the register bus of the
register file, with the status codes 0 ok, 1 unit in reset or clock absent,
2 timeout and 3 bad address. The register map is in :doc:`interface`. Block
transfers with an incrementing address serve the bank and constant tables,
the spy window and the flash buffer. A block at one address repeats one
register access, for example to poll FLASH_STATUS.

The status byte of an operation is the first non-zero status of its
accesses, or 0 when every access ended with status 0. Every access of a block
runs, also after one has failed, and a read that failed returns whatever read
data the bus gave with its status. Bits 31:24 of an operation's address are
ignored.

Ethernet and IP
~~~~~~~~~~~~~~~

The port runs at 1000 Mb/s only, on the PHY's 125 MHz receive clock and the
125 MHz host clock. A frame is taken when its FCS is correct and it is one of
these:

* an ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4) for the
  board's IP address, sent to the broadcast or the board's MAC address;
* an IPv4 packet to the board's MAC and IP address with a 20-byte header and
  a correct header checksum, that is not a fragment (MF clear, offset 0) and
  carries UDP to port 19540, with a UDP length that agrees with the IPv4
  length and the frame.

The port drops everything else without an answer, including IPv4 options,
fragments, ICMP, broadcast IPv4 and frames longer than 2,047 bytes. It checks
the UDP checksum when it is not zero and sends every answer with a zero UDP
checksum, which IPv4 allows. Answers go to the MAC address, IP address and
UDP port that the request came from, with the DF flag set and a TTL of 64. An
ARP reply is padded to the minimum frame. Every frame leaves with preamble,
SFD, FCS and an inter-frame gap of 12 bytes.

Nothing is answered, not even ARP, while identity_valid is low or a new
configuration count is awaited.

Request handling
~~~~~~~~~~~~~~~~

The port handles one frame at a time. The receive buffer holds the UDP
payload of one request (512 words of 32 bits), and a frame that starts while
it is held, or while the answer is still leaving, is dropped and counted in
FRAMES_DROPPED. A host therefore waits for each answer, and a dropped request
looks like a lost one to it.

A request is well formed when its magic is right, its length is a multiple of
4, and its operations fill it exactly. An open carries no operations and is 20
bytes long. Codes 1 and 2 move one word, codes 3 to 6 move 1 to 256 words, and
the answer must fit 1,472 bytes. All of this is checked before the first
access, so a malformed request runs nothing. It is dropped without an answer
and does not pulse host_request. Every well-formed request pulses
host_request once, also when it is refused or answered with the session-reset
status, so any request keeps the fallback image waiting.

The answer of the last executed request is kept in block RAM and resent
unchanged for a repeat. Refusals, session-reset answers and opened answers
carry only the 24-byte header and never replace the kept answer.

Port resets
~~~~~~~~~~~

A host-domain reset closes the session and clears the frame counters. The
access that is running ends without an answer, the receive buffer is emptied,
and the port takes no frame while the reset lasts. The receive side reads and
drops whatever the FIFO holds during the reset.

The eth_rx domain has its own reset synchronizer. Its reset is held during a
host-domain reset, while phy_reset_n is low and for 16 host cycles after
PORT_CONTROL bit 0 is written. It drops the frame that is being received, and
the first frame whose preamble starts after the reset ends is taken. A reset
of eth_rx alone leaves the session open.

phy_reset_n is low during a host-domain reset and for 10 ms (1,250,000 host
cycles) after it, so the PHY is reset with every lock of the host PLL.

Flash, update and boot
----------------------

Flash map
~~~~~~~~~

The board holds a 128 Mbit QSPI flash with 64 KB sectors.

=====================  =======================================  =========================
Address                Content                                  Written by
=====================  =======================================  =========================
0x000000 – 0x3FFFFF    fallback image                           factory only
0x400000 – 0x7FFFFF    operational image slot                   field update
0x800000 – 0x8FFFFF    bank and constants, copy A               field update
0x900000 – 0x9FFFFF    bank and constants, copy B               field update
0xA00000 – 0xA0FFFF    boot record                              field update and the
                                                                images
0xA10000 – 0xA2FFFF    configuration count, two sectors         both images
0xFE0000 – 0xFEFFFF    factory sector: MAC and IP address       factory only
0xFF0000 – 0xFFFFFF    jump command in the last 256 bytes       factory only
=====================  =======================================  =========================

The flash commands of the host port refuse every erase or program of a
factory-only region, of the boot record and of the configuration count. Only
the flash unit's own steps write the record and the count.

Each copy of the bank and constants has a header with a sequence number, its
length and a CRC-32. An image loads the valid copy with the higher sequence
number, and an update writes the other copy, so a cut update leaves the
previous tables in use.

The configuration count is kept as one 32-bit word per configuration. Each
image, before its host port answers, programs the next erased word with the
last count plus one and reads it back. A torn word is skipped. When a sector
is full, the next count goes to the other sector before the full one is
erased.

Boot record
~~~~~~~~~~~

The boot record holds three markers, each a 32-bit value with check bits.

==========  =================================================================
Marker      Meaning
==========  =================================================================
verified    the slot holds an image of the stated length and CRC-32, checked
            by the board after it was written
attempt     the fallback has loaded, or is about to load, the verified image
confirm     a host request through the operational image's own port has
            confirmed it
==========  =================================================================

A marker reads as erased, valid, or torn (anything else), and a marker is
programmed only over an erased one. These rules follow from the flash model:

* The image slot can be erased or programmed only while the whole record is
  erased. The record cannot vouch for a slot that is changing.
* Erasing the record first programs the verified marker to zero and then
  erases the sector. A power loss during the erase can leave the other
  markers in any state, but never a valid verified marker over an attempt
  that reads erased.
* COMMIT checks the CRC-32 of the slot against FLASH_CRC and then programs
  the verified marker. It needs an erased record.
* A torn confirmation reads as unconfirmed. You then erase the record and
  commit the image again.

Boot selection
~~~~~~~~~~~~~~

Power-up always loads the fallback image from address 0. The fallback first
waits 10 s for a host request. Any request that reaches its host port keeps it
in the fallback, where the host can update the flash, read the record and ask
for a boot. When the wait ends without a request, the fallback loads the
operational image only when the verified marker is valid and either no
attempt is recorded or the attempt is confirmed. Before the first load of a
verified image it programs the attempt marker, and then it pulses PROGRAMN
with the operational slot as boot address.

The operational image never confirms itself. Only a host request received
through its own host port writes the confirmation (DR-5). An image that does
not configure, or whose host port does not work, therefore leaves an
unconfirmed attempt, and the fallback stays in the fallback image at the next
power-up or reconfiguration. Once confirmed, the image is loaded at every
power-up without a new attempt, until the record is erased for the next
update.

The update sequence is: erase the record, erase and program the slot, write
FLASH_LENGTH and FLASH_CRC, COMMIT, then BOOT from the fallback, and confirm
through the new image. A power loss or host reset at any step never lets the
fallback load an image that was not verified, loads a failing image at most
once, and leaves the flash in a state from which the same sequence succeeds.
The flash boot model checks all three.

Device behaviour
~~~~~~~~~~~~~~~~

The configuration of the device itself is taken from Lattice's "ECP5 and
ECP5-5G sysCONFIG Usage Guide" (sections on master SPI configuration and on
dual and multiple boot). The design relies on these statements of it, which
are assumptions until checked on hardware:

* In master SPI mode the device configures from flash address 0 at power-up.
* A low pulse on PROGRAMN starts a new configuration from the boot address
  that the running image carries (set by ``ecppack --bootaddr``). The user
  I/O are released during configuration, so the board pulls PROGRAMN high.
* When a configuration fails (no preamble, wrong device ID or a CRC error),
  the device reads the jump command in the last 256 bytes of the flash and
  configures from the golden address it holds, which is 0 here. Without that
  command the device stays unconfigured until the next power cycle.

The protocol model of the boot selection checks that a failing image returns
the board to the fallback without a power cycle only with the jump command in
place.

The jump command bytes are given in :doc:`formats` (Flash contents). Its
layout is also an assumption. The usage guide's text gives the jump opcode as
0xFE, while bitstreams of the vendor's own tool carry 0x7E, and the image
script follows the tool.

Fallback image
~~~~~~~~~~~~~~

The fallback image is built from the same source as the operational image
with the top-level parameter OPERATIONAL set to 0. It contains the clocks, the
host port, the flash unit and the register file. It has no datapath and no
spy, and both track lanes hold a static level. Its register map is the
operational image's. CONTROL, LATENCY to SKEW_WINDOW, every counter and lane
register, the spy registers and the windows end with status 3, while ID,
VERSION, STATUS, SCRATCH and the flash and host port registers work as in the
operational image. ``make full`` builds both images, and the fallback
bitstream is packed with ``ecppack --bootaddr 0x400000`` so that its PROGRAMN
pulse loads the operational slot. The operational bitstream is packed without
``--bootaddr``.

``flow/flash_image.py`` assembles the 16 MB flash image from the two
bitstreams, the bank and constants of ``data/`` with the sequence numbers you
give, an erased or verified boot record, the factory sector and the jump
command. Run it with ``--help`` for its options. No image or bitstream is
kept in the repository.

Flash interface
~~~~~~~~~~~~~~~

The flash unit drives the flash through the bank 8 configuration pins, and
CCLK through USRMCLK. It uses seven commands of a 128 Mbit QSPI NOR flash.
The codes and the status register layout follow the Winbond W25Q128FV, whose
JEDEC identifier EF4018 the testbench flash reports, and every timing figure of
the flash below is assumed from a typical part's data sheet, so check both
against the part fitted to the board.

======  =======================  ==============================================
Code    Command                  Use
======  =======================  ==============================================
0x06    write enable             before every program and erase
0x05    read status register 1   bit 0 busy, bit 1 write enable latch, read
                                 again until busy clears
0x6B    quad output fast read    command and address on D0, 8 dummy clocks,
                                 data on D0 to D3
0x02    page program             command, address and 1 to 256 bytes on D0
0xD8    64 KB block erase        command and address on D0
0x35    read status register 2   bit 1 quad enable (QE), at start-up only
0x31    write status register 2  one byte on D0, at start-up only, after write
                                 enable
======  =======================  ==============================================

The quad read needs the quad enable bit, which the W25Q128FV keeps as a
non-volatile bit 1 of status register 2. While it is clear, D2 and D3 are the
WP# and HOLD# inputs and the quad commands do not work. This is stated in the
data sheet ("W25Q128FV 3V 128M-bit Serial Flash Memory with Dual/Quad SPI &
QPI", sections 7.1.10 "Quad Enable (QE)", 8.2.4 "Read Status Register-1 (05h),
Status Register-2 (35h) & Status Register-3 (15h)" and 8.2.5 "Write Status
Register-1 (01h), Status Register-2 (31h) & Status Register-3 (11h)").

The flash unit sets the bit itself at start-up, before its first quad read,
rather than leaving it to a factory step of the host client. The factory
sector with the board's addresses is read with quad reads before the host
port answers, so with QE clear a factory step could only reach the board at
its default addresses, and a flash replaced or written by a programmer would
go unnoticed until then. After the start-up poll the unit reads status
register 2. When QE is clear it sends write enable, checks the write enable
latch, writes status register 2 back with bit 1 set, polls the busy bit and
reads status register 2 again. The other bits are written back as read,
because the security register lock bits in it are one-time programmable. A
set bit is never written again, so the non-volatile write happens once in the
life of a part. When QE still reads clear, FLASH_STATUS bit 1 is set with code
0, the start-up goes on, and its quad reads return wrong data, so the board
comes up at its default addresses.

The unit drives D2 and D3 high during single-bit commands, so they also act
as inactive WP# and HOLD#. After write enable the unit checks the write enable
latch, and a flash that does not set it fails the command at once.

CCLK is the host clock divided by four, 31.25 MHz. Each bit takes four host
cycles. CCLK falls with the new output bit and rises two host cycles later,
and the unit takes the input bit three host cycles after the fall. CS# falls
while CCLK is low (mode 0) and stays high for at least 16 host cycles between
commands.

=================================  =============  ====================================
Check                              Available      Needed, assumed
=================================  =============  ====================================
read data, from the CCLK fall      24 ns          CCLK to the pin 9 ns, tCLQV 7 ns,
                                                  pin to flip-flop 4 ns, setup 0.5 ns,
                                                  20.5 ns in all
read hold after the capture        8 ns + tCLQX   0 ns
D0 setup before the CCLK rise      16 ns          tDVCH 2 ns plus a D0 to CCLK skew of
                                                  at most 9 ns
D0 hold after the CCLK rise        16 ns          tCHDX 3 ns plus a CCLK to D0 skew of
                                                  at most 9 ns
CS# setup and hold around CCLK     16 ns          tSLCH and tCHSH 5 ns plus the same
                                                  skew
CS# high between commands          128 ns         tSHSL 50 ns
=================================  =============  ====================================

The 9 ns for CCLK are the 4.7 ns of routing from the flip-flop to USRMCLK that
the unit's own place and route reports (``runs/ooc-flash.md``) and an assumed
4 ns from USRMCLK to the pin. nextpnr times neither USRMCLK itself nor the
flash pins, so these margins stay assumptions until they are measured on the
board.

The flash is taken to need at most 3 ms for a page program and 2 s for a block
erase. The unit polls the busy bit and gives up after 3 s, which ends the
command with FLASH_STATUS bit 1. A quad read takes 13 host cycles per byte, so
COMMIT checks a 4 MB image in about 0.45 s and one table copy of the full bank
and constants (180,240 bytes) in about 19 ms.

The flash serves one sequence at a time: a start-up step, a host command or
the table load. When a host command and the table load meet, the command that
runs or has been accepted goes first and the load waits for it, while a
command written during the load is refused with FLASH_STATUS bits 2 and 3 and
writes nothing (Table loading). A full table load reads both copies and the
chosen one again, about 57 ms of quad reads, and adds one window write per
word, and the unit is busy for all of it.

Start-up
~~~~~~~~

Both images run the same steps at start-up, and their host port answers from
step 3 on:

1. The unit reads the status register until a program or erase that a reset
   cut has finished, for at most 3 s. It then sets the quad enable bit when
   it is clear (Flash interface).
2. It reads the factory sector. When the sector is erased, or its magic word
   or CRC is wrong, the unit uses the MAC address 02:4C:31:54:46:00 and the IP
   address 192.168.1.254, so the board can still be reached. Every board with
   an invalid factory sector has these addresses, so connect such a board to
   the host on its own.
3. It advances the configuration count and raises identity_valid.
4. It reads the boot record into BOOT_STATUS, which holds the record once
   FLASH_STATUS bit 0 has cleared after start-up.
5. The operational image loads the tables once the core runs (Table
   loading), and the fallback starts its 10 s wait. A request that arrives after identity_valid has risen but before the
   wait has started keeps the fallback too.

A host-domain reset repeats steps 1 and 4, and a table load that had not
finished. The MAC and IP address, the configuration count and the fallback's
decision to stay belong to the configuration and are kept, so a host reset
takes no new count and never ends a stay in the fallback.

The configuration count is found with a binary search for the end of the
programmed words in each sector (14 reads), followed by a look at the 16 words
below the end for the last good one. A torn word fails its check bits and is
skipped. The sector whose last count is newer, modulo 2^16, is current, and
the next count is its last count plus one, or 1 on a blank flash. The unit
programs the count into the first erased word and reads it back. A word that
reads back wrong is left behind and the next word is tried. After four tries,
or when the flash does not answer, the count is used without being stored and
FLASH_STATUS shows bit 1 with code 0. When the current sector is full, the
unit erases the other sector, programs the count into its first word, and
only then erases the full sector. count_request from the host port runs the
same steps and ends with count_done.

Table loading
~~~~~~~~~~~~~

The operational image loads the bank and constants once after configuration
and on LOAD_TABLES. The unit checks the header and the CRC-32 of both copies,
reads the valid copy with the higher sequence number again (copy A when the
numbers are equal) and writes each word through the memory windows over its
loader_bus port. When neither copy is valid nothing is written, and the core
keeps the tables it was built with. Status 3, a block outside the windows or
a block that runs past the end of the copy also ends the load. Either failure
sets FLASH_STATUS bit 5, which the next load that ends clears.

The load needs a running core, and the unit sees the core as running when
the core PLL is locked, the reference is present and no CORE_RESET is held
(core_ready). While the core is in reset a due load waits and FLASH_STATUS
bit 4 is set, but the unit is idle and serves every flash command, so a
field update and CONFIRM never depend on the backplane reference. The load
starts as soon as the core runs and no command is running or accepted. A
command that runs or has been accepted goes first, and the load follows when
it ends. A command written while the load runs is refused as busy (Flash
interface).

A window write that ends with status 1 or 2 while the core runs is repeated
after 255 host cycles, because the register crossing restarts for a few
cycles after a short core reset and a timed-out write never executes. A write
that ends with status 1 or 2 while the core is in reset cuts the load. The
load then stays due and starts again from the headers once the core runs. The
words written before the cut stay in the core, which a core reset does not
clear, and are written again with the same values. A load that
has ended is not repeated after a later core reset, because the core keeps
its bank and constants through it (Resets).

The automatic load reports only in bits 4 and 5, so the code and bits 1 to 3
of FLASH_STATUS keep the outcome of the last command written by the host.
LOAD_TABLES reports like any other command. When the core is in reset it ends
at once without failure, sets bit 4 and leaves the load to start when the
core runs. A LOAD_TABLES that a core reset cuts ends the same way. A host
that must know the tables are loaded polls FLASH_STATUS until bits 0 and 4
are clear and then checks bit 5.

Resets during a flash write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host-domain reset stops the unit at the first host clock edge of the reset.
CS# goes high and CCLK and the data pins are released at that edge, so while
the oscillator is stopped a CS# that was low stays low, with CCLK still, until
the clock returns. The flash sees a controller that stopped either way.
A page program whose data ended at a byte boundary programs the bytes that
arrived, a command cut inside a byte or inside its address is ignored, and a
program or erase that was already running completes in the flash. The start-up
then waits for the busy bit before its first read. A COMMIT, BOOT or CONFIRM
cut this way leaves its marker erased, valid or torn, which the boot record
rules above cover.

After BOOT, or when the boot selection loads the operational image, the unit
waits 1 to 2 ms so that the answer to the last request can leave the port, and
then drives programn_n low for 1 µs.

==================  ===========  ===================================================
Parameter           Default      Meaning
==================  ===========  ===================================================
OPERATIONAL         0            1 in the operational image, 0 in the fallback
TICK_CYCLES         125,000      host cycles per millisecond tick
WAIT_TICKS          10,000       the fallback wait, in ticks
BUSY_TICKS          3,000        the longest program or erase, in ticks
PROGRAMN_CYCLES     125          length of the PROGRAMN pulse in host cycles
RETRY_CYCLES        255          pause before a window write is repeated
DEFAULT_MAC         see above    address used without a valid factory sector
DEFAULT_IP          see above    address used without a valid factory sector
==================  ===========  ===================================================

The unit testbench sets TICK_CYCLES to 100, which shortens the fallback wait to
20,000 host cycles and the busy limit to 100,000.

You run the unit tests with ``make flash-test``. They lint the three modules,
run 33 scenarios of ``tb/flash/flash_unit_tb.v`` against a behavioural flash
stand-in that checks the command protocol, plant sixteen faults in copies of
the unit and check that a scenario catches each one, and run the pytest tests
of the flash contents. The scenarios cover every command and refusal, COMMIT with
a good and a bad CRC, the table load with either copy newer, a torn copy, both
copies invalid, a core that answers status 1 for a few writes, a core held in
reset from configuration with commands served meanwhile, a load cut by a core
reset, a command meeting a load either way, a flash with QE clear and one whose
QE cannot be set, the configuration count with a torn word
and a full sector, the fallback wait with and without a request, the four boot
selection cases, failing and unconfigurable images over power cycles,
host-domain resets during a page program, and buffer reads while a page is
programmed. ``make flash-test-full`` loads the
full tables of ``data/`` from an image of ``flow/flash_image.py``, which takes
about nine minutes and is kept outside CI.

Spy capture
-----------

The spy captures one event in N, with N from SPY_CONTROL (at least 8), into
the 32-bit SDR SDRAM at 100 MHz. A record holds the decoded inputs of the
event, which are the core-side words of the six layers in merged order as the
stub path takes them, and its output frame as the framer sends it. Records
take 1,024 words (4 KB) each in a ring of 4,096, which fills the 16 MB SDRAM.
Word w of record r is at bank ``w[9:8]``, row r and column ``w[7:0]``, so a
record fills one row in each bank.

=========  ==================================================================
Word       Content
=========  ==================================================================
0          event number in bits 31:16, ring index in bits 11:0
1          bad_lanes in bits 11:0, frame words W in bits 22:16, bit 24 set
           when a layer had no words for the event, bit 25 set when no
           frame was found
2 to 7     stub count of layers 0 to 5 (0 to 120)
8 …        stub words of layer 0, then layers 1 to 5
then       the W frame words, each as two words, bits 63:32 first
=========  ==================================================================

bad_lanes is taken from the end words of the six layers (lane ``2l`` from
bad0 and lane ``2l + 1`` from bad1 of layer l). A record is at most
8 + 720 + 100 = 828 words. The words of a record beyond its last frame word
are not written. The model writes the same record with ``l1tf.spy``.

Which events are captured
~~~~~~~~~~~~~~~~~~~~~~~~~

When you set SPY_CONTROL bit 0, the core side takes the event number E of the
first end word that any layer delivers after the write. It captures event
E + 2 and then every event whose number is N higher than the last, modulo
65,536. The first capture skips one event because a layer can be one end
word ahead of the others. The selected number moves on only when all six
layers have passed it. Every write of SPY_CONTROL with bit 0 set, a core reset
and an end word more than 256 events before the selected number (the event
numbers were moved back by a REPHASE) restart the rule at the next end word,
with the N last written. A write during a core reset takes effect when the
reset ends. Clearing bit 0 stops capture, and a host-domain reset keeps
SPY_CONTROL and leaves the rule running.

Capture path
~~~~~~~~~~~~

Each layer has a buffer of 512 words in a block RAM, written on the core clock
and read on the sdram clock. The core side writes the stubs of every event
into the buffer behind a slot kept for the layer's header, and at the layer's
end word it writes the header (event number, stub count and the two bad bits)
and moves the buffer's committed pointer only when the event is the selected
one. The committed and read pointers cross in Gray code. The output frames
are written on the link_right clock into a store of eight slots of 64 words,
and the sdram side keeps the event number and length of each complete slot.

The record writer on the sdram clock takes the six layer headers of an event
in turn, matching each with the event of layer 0. It drops a layer event
older than that one and leaves a newer one for a later record, which keeps
the layers in step after a reset of either side. It then writes the stub
words, finds the frame with the same event number in the store and writes
it, and writes words 0 to 7 last. A record becomes held, and SPY_HELD counts
it, when the controller has taken the last word of its last transfer, so a
window read issued later returns the new words.

A layer or a frame that has not arrived within 8,192 sdram cycles (82 µs) of
the writer waiting for it is given up. The record is then written with a
stub count of 0 or W = 0 and with bit 24 or 25 of word 1 set. A frame stays
in its slot for eight periods, so the writer finds it as long as it is less
than 40 µs behind.

Rates and limits
~~~~~~~~~~~~~~~~

The controller writes a record in transfers of at most 32 words, each within
one 32-word block of a row: ACTIVE, up to four write bursts of 8 with the words
outside the transfer masked, and PRECHARGE. A transfer occupies the SDRAM for
at most 37 cycles. A record of 828 words needs about 35 transfers, which with
the hand-over between transfers comes to about 15 µs, well within the 40 µs
between captures at N = 8.

Host reads and refreshes go between transfers, with reads first. A window read
therefore waits at most one transfer and one refresh (7 cycles) and then takes
17 cycles, which is 610 ns or 77 host cycles, plus about 10 host cycles for the
two crossings. The register file allows 120. The spy port gives up after 100
host cycles with status 2 and restarts both halves of its crossing, as the
write crossing of the core does. The longest access in the testbench took 73
host cycles.

A capture never stalls the datapath. The core side arms a selected event
only when all six layer buffers have room for a full layer event (121 words).
Otherwise the capture is dropped, and SPY_SKIPPED counts it when the event
has passed all six layers. When 4,096 records are held, the record writer
reads the event's words from the buffers without writing them, and
SPY_SKIPPED counts that capture too. You read a record through the spy window
and free the oldest records with SPY_RELEASE, which frees only held records.

Resets
~~~~~~

A reset of the sdram domain drops the record being written and every event
waiting in the buffers, releases all held records, starts the ring again at
index 0 and clears SPY_SKIPPED. The controller then precharges all banks,
gives eight refreshes and sets the mode register again. The 200 µs power-up
wait is kept only after configuration, so that no row stays open and no
refresh is missed while the domain restarts. The window ends with status 1
until the SDRAM is ready again, and every other spy register except
SPY_CONTROL and SPY_SELECT ends with status 1 while the sdram half of the
spy port is in reset.

A core reset drops the stubs of the event in progress in every layer buffer
and restarts the capture rule. Events already committed are still written. A
link_right reset restarts the frame store at the next frame. The buffer
pointers have no reset, so neither side ever sees the other's pointer move
back.

Protocol models
---------------

The link phasing, the host session, the flash commit and boot selection, and
the register crossing are model-checked in Murphi with Rumur. You run them
with ``make model``, outside CI, which installs Rumur when it is missing,
compiles each generated verifier with ``-O2 -mcx16`` and fails on any error,
deadlock, invariant violation or a run over five minutes. ``make
model-variants`` clears each design rule of the models in turn and checks that
the run fails with the failing case that the rule fixes. The runs are
recorded in ``runs/protocol-models.md``. The host session model ends when the
host has finished and the board has used its last identifier, which is not a
deadlock, so it runs without deadlock detection and checks instead that the
host can always finish.

=====================  ==================================  ===============================================
Model                  Size                                Checks
=====================  ==================================  ===============================================
link_events.m          two data lanes (one per side),      frames only at the phased slot, no frame for an
                       sync lane, 4-character period,      event that never started, no stubs of another
                       window of one character, lane       period accepted, a broken or unfinished lane
                       skew 0 to 2, sync offset 0 or 1     frame never accepted, an intact or steady lane
                                                           never marked bad, the slot moving only by
                                                           command or with SELF_PHASED, events flowing
                                                           again after any fault
host_session.m         one host that restarts once, two    no write runs twice, out of order or after a
                       writes per run, six identifiers,    later host run has written, no answer taken for
                       two packets in flight each way,     a write never sent, the host can always finish
                       loss, duplication, reordering,
                       board resets
flash_boot.m           any host command sequence, power    fallback and factory sector never written, a
                       loss at every flash write, images   verified record vouches for a complete image, a
                       that work, lack a host port or do   failing image is loaded automatically at most
                       not configure                       once, an image without a port is never
                                                           confirmed, a failed configuration returns to
                                                           the fallback, a confirmed working image stays
                                                           reachable
register_crossing.m    three accesses, unit clock that     no access runs twice or after its timeout, no
                       stops, separate resets              ok status for an access that did not run, the
                                                           host can always go on
=====================  ==================================  ===============================================

The models leave out what the testbenches cover: the character-level decode,
the CRCs, the lane merge order, the host's read-back after an unknown
outcome, the bank and constant copies and the configuration count (which the
host session model represents as fresh identifiers). The host session model
runs with two packets in flight each way, because three take it past the
five-minute limit. The host-tag case needs three and is run only as a
variant.

Each counterexample that the models found is a scenario in
``tests/cases/protocol/``. A scenario file names the model and rule it comes
from, then lists ``step`` lines of stimulus and ``expect`` lines of checks for
the top-level testbench, in the terms of this page. The design review table
in :doc:`design_review` lists them with the test that covers each.
