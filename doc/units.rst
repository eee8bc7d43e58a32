Unit interfaces
===============

The core datapath is three units in the core clock domain, fed and drained by
the link unit. Every event moves through them as a stream with an end pulse,
and no stream has backpressure. A unit must accept one word per cycle on every
input, because the caps bound each event's traffic and the pipeline never
stalls. Field formats are in the data formats page.

.. code-block:: text

   layer_link x6 --FIFO--> stub_path --hits, close--> match_unit
                           stub_path <--roads-------- match_unit
                           stub_path --combinations--> fit_unit --results--> track_link

Event descriptor
----------------

Each end pulse comes with the event's descriptor, and each unit passes it on
with its own fields added.

=============  ======  ==================================================
Signal         Width   Meaning
=============  ======  ==================================================
event          16      event number
bad_lanes      12      bit i for data lane i bad in this event
buffer         2       stub store buffer holding the event (0 to 2)
=============  ======  ==================================================

Link to stub path
-----------------

Six first-word-fall-through FIFOs, read in the core domain. The word format is
the core-side event stream. After a core reset, the link side writes nothing
until the close of the event that the reset cut, then writes that event's end
word. The stub path drops every word up to and including its first end word
after a reset. To avoid losing a whole event there, track_core puts one end
word with both lanes bad ahead of each FIFO after a core reset, and that is
the word the stub path drops. The event that the reset cut then closes with no
stubs and goes out with the reset flag, and the first event after power-up is
kept.

=============================  ======  ==============================
Signal                         Dir     Meaning
=============================  ======  ==============================
layer_empty[5:0]               in      FIFO l is empty
layer_read[5:0]                out     pop FIFO l
layer_data[6*33-1:0]           in      word of FIFO l at ``33l``
=============================  ======  ==============================

Eye scan and lanes
------------------

Each side has one scan unit (``lane_scan``) in its link clock. It drives the
DELAYF of every lane of its side and keeps the run records of the eye search,
while each lane keeps its own tap, its dwell counts and its alignment. Lane
0 of the right side's unit is the sync lane, and lanes 1 to 6 are data lanes
6 to 11. The left side's lanes 0 to 5 are data lanes 0 to 5. The buses carry
one field per lane at ``4i`` (control) and ``7i`` (status).

=============================  ======  ==============================================
Signal                         Dir     Meaning
=============================  ======  ==============================================
shared[6:0]                    out     tap of the lanes being loaded or moved
shared[7]                      out     the dwell is counting commas and errors
shared[8]                      out     one cycle every 2,048, for the comma timeout
lane_control[4i]               out     DELAYF LOADN of lane i, low to return to tap 0
lane_control[4i+1]             out     DELAYF MOVE of lane i, one tap up
lane_control[4i+2]             out     lane i clears its dwell counts and hunts
lane_control[4i+3]             out     lane i is set to its eye centre and hunts
lane_status[7i]                in      lane i asks for a pass
lane_status[7i+1]              in      three commas and no error in this dwell
lane_status[7i+5:7i+2]         in      comma phase of the first comma in this dwell
lane_status[7i+6]              in      DELAYF CFLAG of lane i
=============================  ======  ==============================================

Stub path to match unit
-----------------------

=============================  ======  ==============================================
Signal                         Dir     Meaning
=============================  ======  ==============================================
hit_valid[5:0]                 out     a stub of layer l is stored this cycle
hit_gray[47:0]                 out     its Gray code at ``8l``
close_valid                    out     the event is complete, one cycle
close_event, close_bad,        out     its descriptor
close_buffer
=============================  ======  ==============================================

The hits of an event all come before its close pulse, and the hits of the next
event can start in the cycle after it.

Match unit to stub path
-----------------------

=============================  ======  ==============================================
Signal                         Dir     Meaning
=============================  ======  ==============================================
road_valid                     out     a kept road this cycle
road_data[79:0]                out     road word
road_end                       out     the event's roads are complete, one cycle
road_event, road_bad,          out     descriptor
road_buffer
road_kept[6:0]                 out     roads kept, 0 to 64
road_overflow                  out     at least one fired road was not kept
=============================  ======  ==============================================

Stub path to fit unit
---------------------

=============================  ======  ==============================================
Signal                         Dir     Meaning
=============================  ======  ==============================================
comb_valid                     out     a combination this cycle
comb_data[194:0]               out     combination word
comb_end                       out     the event's combinations are complete
comb_event, comb_bad           out     descriptor
comb_roads[6:0]                out     roads kept
comb_road_overflow             out     road overflow flag
comb_count[8:0]                out     combinations fitted, 0 to 256
comb_overflow                  out     at least one combination was not fitted
=============================  ======  ==============================================

The stub store buffer of an event is released when comb_end is sent.

Fit unit to track link
----------------------

=============================  ======  ==============================================
Signal                         Dir     Meaning
=============================  ======  ==============================================
result_write                   out     a result word this cycle, core clock
result_data[63:0]              out     header word first, then the track words
result_last                    out     the last word of the event
=============================  ======  ==============================================

Configuration and memory ports
------------------------------

The configuration inputs of the data formats page reach each unit as plain
ports named ``cfg_`` plus the lower-case name (``cfg_chi2_cut_6``). They are
static while events flow. The memories are written through:

=============================  ======  ==============================================
Signal                         Unit    Meaning
=============================  ======  ==============================================
bank_write                     match   write one pattern, core clock
bank_address[13:0]             match   bank index n
bank_data[53:0]                match   pattern word
const_write                    fit     write one constant to every fitter, core clock
const_address[13:0]            fit     ``128·set + c``
const_data[17:0]               fit     constant
=============================  ======  ==============================================

Every memory parameter named ``INIT_FILE`` or ``INIT_PREFIX`` takes a path to
the model's files, so synthesis and simulation start with the model's bank and
constants.

Host side
---------

The host port, the flash unit and the spy unit meet the register file on the
host clock. The host port and the flash unit are both masters of the register
bus, through an arbiter that grants one whole access at a time. The register
file passes the flash and boot registers to the flash unit, the host port's
own registers to the host port, and the spy registers and window to the spy
unit.

.. code-block:: text

   host_port ----master--+
                         +-- bus_arbiter --> register_file --> core, links (crossings)
   flash_unit ---master--+                        |  |
   flash_unit <---------flash registers-----------+  |
   spy_unit   <---------spy registers---------------+
   spy_unit   <-- layer words (core), frame words (link_right)

Bus masters
~~~~~~~~~~~

Each master has the signals of the register bus in :doc:`interface` with a
prefix (``host_bus_``, ``loader_bus_``). The arbiter holds a grant from the
cycle it takes an access to the cycle of its bus_ready, and it alternates
between the two masters when both wait. Each access still ends within 128 host
cycles of the register file taking it, so a master can wait up to 256 cycles.

Register ports of the units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file forwards an access whose address is in a unit's range to
that unit and waits for its answer. The unit must answer within 120 host
cycles, and the register file ends the access with status 2 at 128. In the
fallback image the spy range ends with status 3 in the register file.

=============================  ======  ==============================================
Signal                         Dir     Meaning
=============================  ======  ==============================================
unit_valid                     out     an access for the unit, held until its ready
unit_write                     out     write when high
unit_address                   out     byte address, 24 bits
unit_write_data                out     write data
unit_ready                     in      one-cycle answer
unit_read_data                 in      read data, valid with ready
unit_status                    in      bus status, valid with ready
=============================  ======  ==============================================

The prefix ``unit_`` stands for ``flash_``, ``port_`` and ``spy_``.

=====================  ======  ============================================
Unit                   Prefix  Address range
=====================  ======  ============================================
flash_unit             flash   0x000300 to 0x0004FC
host_port              port    0x000500 to 0x0005FC
spy_unit               spy     0x000200 to 0x0002FC and 0x300000 to 0x3FFFFC
=====================  ======  ============================================

Host port and flash unit
~~~~~~~~~~~~~~~~~~~~~~~~

The flash unit reads the factory sector and advances the configuration count
before the host port may answer. Both units are on the host clock.

=============================  ======  ==============================================
Signal                         Dir     Meaning
=============================  ======  ==============================================
identity_valid                 flash   the addresses and the count below are valid
mac_address[47:0]              flash   the board's MAC address, first byte in 47:40
ip_address[31:0]               flash   the board's IPv4 address, first byte in 31:24
config_count[15:0]             flash   the configuration count of this start
count_request                  host    one cycle: the session count wrapped, take the
                                       next configuration count
count_done                     flash   one cycle: config_count holds the new count
host_request                   host    one cycle: a valid request reached the port
session_id[31:0]               host    the current session identifier
=============================  ======  ==============================================

The host port answers nothing, not even ARP, while identity_valid is low.
The fallback image ends its wait on the first host_request.

Spy unit
~~~~~~~~

=============================  ======  ==============================================
Signal                         Dir     Meaning
=============================  ======  ==============================================
layer_read[5:0]                in      core clock, a word of layer l is taken by the
                                       stub path
layer_data[197:0]              in      core clock, the words at ``33l``
frame_word_valid               in      link_right clock, a word of the frame on the
                                       pins
frame_word[63:0]               in      the word, header first, trailer last
frame_word_last                in      the trailer word of the frame
=============================  ======  ==============================================

The frame words are those of the output frame in :doc:`formats` as the framer
sends them, with the reset, sync_err and late flags and the CRC in place.

Modules outside the images
--------------------------

``encode_8b10b`` and ``link_clock`` are delivered in ``rtl/link`` for the link
testbenches and are instantiated by neither image.

* ``encode_8b10b`` gives ``code[9]`` as bit a, which is sent first, and takes
  rd_in and gives rd_out as 1 for RD+.
* ``link_clock``'s locked is clocked by the reference, so it keeps its value
  while the reference is stopped, when both clocks stop too.
