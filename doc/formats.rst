Data formats
============

This page fixes every format that crosses a unit boundary, a pin or a file.
The RTL, the model and the testbenches are all written against it, so a change
here is a change to all three. Bit 0 is the least significant bit, and multi-byte
fields are sent most significant byte first.

Link characters
---------------

Every lane, input and output, runs at 500 Mb/s with standard 8b/10b coding and
running disparity. A 10-bit symbol is sent with bit ``a`` first. One period of
5 µs is exactly 625 cycles of the 125 MHz link clock and exactly 250 characters
per lane. The control characters used are listed below.

========  =====  ==========================================
Symbol    Byte   Use
========  =====  ==========================================
K28.5     0xBC   idle fill and comma for word alignment
K28.1     0x3C   event boundary on the sync lane
K27.7     0xFB   start of frame on data and output lanes
K29.7     0xFD   start of trailer on data lanes
========  =====  ==========================================

In the model's text files a character is written as three hex digits, ``1xx``
for a control character and ``0xx`` for a data byte (``1BC`` is K28.5).

Input lane frame
----------------

Each of the twelve data lanes carries one frame per period. Character positions
are counted from the period boundary, which is the first character of the sync
lane's boundary frame.

==========  ====================================================
Position    Content
==========  ====================================================
0           K27.7
1, 2        event number, bits 15:8 then 7:0
3 to 242    stubs, 4 characters each, stub k at 3 + 4k, k < 60
…           K28.5 after the last stub, up to position 245
246         K29.7
247         stub count n (0 to 60)
248, 249    CRC-16, bits 15:8 then 7:0
==========  ====================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the data bytes in order: the two event-number
bytes, the 4n stub bytes and the count byte. The trailer's last character ends
exactly at the next period boundary, so the event's last input word is at a
fixed time.

Lane 0 of layer l is lane ``2l`` and lane 1 is lane ``2l + 1``. Layers 0 to 2 are
on the left side of the device and layers 3 to 5 on the right.

Sync lane frame
---------------

==========  =========================================
Position    Content
==========  =========================================
0           K28.1, the event boundary
1, 2        event number, bits 15:8 then 7:0
3 to 249    K28.5
==========  =========================================

Stub word
---------

=======  ======  =======================================================
Bits     Name    Meaning
=======  ======  =======================================================
31:20    phi     local φ, unsigned, 4096 units across the layer's range
19:10    z       local z, unsigned, 1024 units across the layer's range
9:6      bend    stub bend, signed, carried but not used by the datapath
5:0      —       zero
=======  ======  =======================================================

Lane merge order
----------------

The two lanes of a layer are merged by frame position, never by arrival time.
The merged order is A0, B0, A1, B1, … where Ak is stub k of lane 0 and Bk is
stub k of lane 1, and positions beyond a lane's stub count are skipped. A layer
therefore has at most 120 stubs in an event. The store index of a stub is its
position in the merged order, 0 to 119.

A lane contributes its stubs only when its header was received inside the skew
window. A CRC error, an 8b/10b code error, a wrong event number or a late
trailer marks the lane bad for the event, but stubs already stored stay in the
event.

Superstrips and Gray code
-------------------------

A layer has 32 superstrips in φ and 8 in z. The binary superstrip number and
its Gray code are:

.. code-block:: text

   phi_ss = phi[11:7]
   z_ss   = z[9:7]
   b      = {z_ss, phi_ss}
   g      = b ^ (b >> 1)

Because φ is in the least significant bits of b, the codes g and ``g ^ 1``
belong to the superstrips ``2k`` and ``2k + 1`` in φ at the same z.

Hit bitmap
----------

The bitmap of an event is 6 × 256 bits, with bit g of layer l set when any
stub of layer l has Gray code g. It is broadcast to the engines in 16 cycles of
96 bits. In cycle c (0 to 15) the word carries, for each layer l, the 16 bitmap
bits whose codes satisfy ``g[5:2] == c``, at word bit ``16l + 4·g[7:6] + g[1:0]``.

Pattern word and bank order
---------------------------

A pattern is 54 bits, nine per layer, with layer l at bits ``9l + 8 : 9l``.

=========  ======  =============================================
Bits       Name    Meaning
=========  ======  =============================================
9l + 7:9l  g       Gray-coded superstrip of layer l
9l + 8     dc      don't-care bit, the field also matches ``g ^ 1``
=========  ======  =============================================

Layer l matches when bitmap bit g is set, or when dc is set and bit ``g ^ 1``
is set. A pattern fires when at least five of its six layers match. The match
mask of a pattern has bit l set when layer l matches.

The bank holds 14,336 patterns. The bank index n is ordered by sweep address a
(0 to 447), engine e (0 to 15) and lane (0 or 1), so ``n = 32a + 2e + lane``.
Every bank slot holds a real pattern, and patterns are placed in decreasing
popularity along n.

Road
----

The fired vector of sweep address a is 32 bits, bit ``2e + lane`` for bank
index ``32a + 2e + lane``. Roads are ranked by bank index, so the first 64 fired
roads of the sweep are kept with rank 0 to 63 and every later fired road counts
as road overflow. A road passed to the combination builder is:

============  ======  ==================================
Bits          Name    Meaning
============  ======  ==================================
5:0           rank    0 to 63
19:6          index   bank index n
73:20         word    pattern word
79:74         mask    match mask
============  ======  ==================================

Stub lists and combinations
---------------------------

Each layer's store keeps a list per Gray code, with the newest stub at the
head, so a list is walked in decreasing store index. The list of layer l in a
road is the list of code g followed, when dc is set, by the list of code
``g ^ 1``. A layer is present in the road when its list is not empty, which is
exactly when its mask bit is set.

The combinations of a road are every choice of one stub from each present
layer, in lexicographic order of the list positions (i0, …, i5) with layer 5
varying fastest and absent layers skipped. The event's combinations are the
roads' combinations in rank order. The first 256 are fitted, numbered 0 to 255,
and every later one counts as combination overflow. Combination k goes to
fitter ``k mod 4``.

The missing code of a combination is 6 when all six layers are present and
otherwise the number of the absent layer. The sector is taken from a reference
layer, layer 2 when it is present and layer 3 otherwise:

.. code-block:: text

   b      = binary superstrip of the reference layer's g (Gray decoded)
   sector = {b[7:6], b[4:3]}          // z_ss[2:1], phi_ss[4:3]
   set    = 8 * sector + missing      // 0 to 127, code 7 unused

A combination sent to a fitter is:

===========  ========  ===================================================
Bits         Name      Meaning
===========  ========  ===================================================
131:0        coords    layer l at ``22l + 21 : 22l``, {phi, z}, zero if absent
173:132      stubs     layer l store index at ``7l + 138 : 7l + 132``, zero if absent
179:174      mask      layers present
186:180      set       constant set
194:187      index     combination number 0 to 255
===========  ========  ===================================================

Linearized fit
--------------

A constant set has 12 rows of 7 signed 18-bit constants, six coefficients
(one per layer) and an offset. Rows 0 to 3 give the parameters rinv, phi0, cot
and z0, and rows 4 to 11 give the constraints. Rows 0, 1 and 4 to 7 use the φ
coordinates, and rows 2, 3 and 8 to 11 use z. Constant ``7r + c`` is
coefficient c of row r for c < 6 and the offset for c = 6.

.. code-block:: text

   x_l   = phi_l - 2048  (φ rows)   or   z_l - 512  (z rows),   0 when absent
   acc_r = sum_l C[r][l] * x_l + (C[r][6] << 12)       // exact, 36-bit signed
   v_r   = acc_r >>> 12                                // floor
   p_r   = clamp(v_r, -2048, 2047)                     // r = 0..3
   c_j   = clamp(v_(4+j), -256, 255)                   // j = 0..7
   chi2  = sum_j c_j * c_j                             // 20-bit unsigned

For a five-layer set the absent layer's coefficients are zero, and rows 7 and
11 are all zero, so the sum has six non-zero terms. The model scales the
constraint rows so that each has a standard deviation of 8 LSB on single
tracks, so χ² per degree of freedom is about 64.

A candidate passes the cut when ``chi2 <= CHI2_CUT_6`` for six layers or
``chi2 <= CHI2_CUT_5`` for five.

Duplicate removal
-----------------

Candidates that pass the cut are taken in combination order against the kept
list, which has 48 slots and starts empty each event. Two tracks share a layer
when both have a stub there with the same store index. A kept track K is a
duplicate of the candidate T when they share at least ``DUP_SHARE`` layers. Let
D be the set of such K.

* When D is empty, T takes the next unused slot. When all 48 slots have been
  used, T is dropped and counts as track overflow.
* When any K in D has ``chi2(K) <= chi2(T)``, T is dropped. Ties keep the
  earlier track.
* Otherwise T replaces the member of D in the lowest slot, and every other
  member of D is removed and leaves its slot empty. Empty slots are never
  reused within the event.

The output tracks are the filled slots in slot order.

Track word
----------

======  =========  ===========================================
Bits    Name       Meaning
======  =========  ===========================================
63:52   rinv       p_0, signed
51:40   phi0       p_1, signed
39:28   cot        p_2, signed
27:16   z0         p_3, signed
15:6    chi2       ``min(chi2 >> 4, 1023)``
5:0     mask       layers with a stub
======  =========  ===========================================

Output frame
------------

An event's frame is a list of 64-bit words: the header, one word per track
and the trailer. Word i goes to output lane ``i mod 2``. Each lane sends K27.7,
then its words most significant byte first, then K28.5 until the next frame.
Both lanes send their K27.7 in the same link cycle, which is the frame start.

Header word:

======  ===============  ============================================
Bits    Name             Meaning
======  ===============  ============================================
63:48   event            event number from the period counter
47:42   tracks           number of track words, 0 to 48
41      track_ovf        track overflow in this event
40      comb_ovf         combination overflow in this event
39      road_ovf         road overflow in this event
38      reset            input or processing overlapped a core reset
37      sync_err         sync boundary missing or off the counter
36      late             results were not ready at the slot
35:24   bad_lanes        bit i for data lane i bad in this event
23:16   roads            roads kept, 0 to 64
15:7    combinations     combinations fitted, 0 to 256
6:0     —                zero
======  ===============  ============================================

A frame with the reset or late flag carries no tracks, and its roads and
combinations fields are zero.

Trailer word:

======  ===========  =================================================
Bits    Name         Meaning
======  ===========  =================================================
63:48   event        event number, as in the header
47:32   words        number of words in the frame, header and trailer included
31:0    crc          CRC-32 of the header and track words
======  ===========  =================================================

The CRC is CRC-32/MPEG-2 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection, no final XOR) over the bytes of the header and track words in word
order, most significant byte first.

The frame of an event starts exactly ``LATENCY`` link cycles after the period
boundary at which its trailer ends. The longest frame is 50 words, 25 per lane,
which is 201 characters or 4.02 µs.

Core-side event stream
----------------------

Each layer crosses into the core through its own FIFO of 33-bit words. A word
with bit 32 clear is a stub in merged order. A word with bit 32 set ends the
event and carries its status:

======  ===========  ==========================================
Bits    Name         Meaning
======  ===========  ==========================================
31:16   event        event number from the period counter
15:2    —            zero
1       bad1         lane 1 of the layer bad in this event
0       bad0         lane 0 of the layer bad in this event
======  ===========  ==========================================

Every layer sends exactly one end word per period while the period counter is
phased, also for lanes that are down, so the core closes an event when it has
the end word of all six layers.

Result stream to the framer
---------------------------

The core sends each event's results to the link_right domain as a sequence of
64-bit words through an asynchronous FIFO: the header word with the fields the
core knows (event, tracks, the overflow flags, bad_lanes, roads,
combinations), then the track words. The framer adds the reset, sync_err and
late flags and the trailer.

Configuration inputs
--------------------

These are the values that the units take from the register file. Their
addresses are in the register map.

================  ======  =========  ==========================================
Name              Width   Default    Use
================  ======  =========  ==========================================
LATENCY           12      813        link cycles from period boundary to frame
CHI2_CUT_6        20      2048       χ² cut for six-layer candidates
CHI2_CUT_5        20      1536       χ² cut for five-layer candidates
DUP_SHARE         3       3          shared layers that make a duplicate
SKEW_WINDOW       6       16         link cycles either side of the boundary
================  ======  =========  ==========================================

The bank and the constants are written through memory ports in the core
domain, one pattern (bank index, 54 bits) or one constant (``128·set + c``,
18 bits) per write. In synthesis and simulation the memories start with the
model's files below.

Model files
-----------

Every file is plain text, one value per line, in lower-case hex without a
prefix, and is written by the model.

=======================  ===================================================
File                     Content
=======================  ===================================================
data/bank.hex            14,336 lines of 14 digits, line n is pattern n
data/bank_eNN.hex        engine NN (00 to 15), 448 lines of 27 digits,
                         ``{lane 1, lane 0}`` of address a on line a
data/constants.hex       16,384 lines of 5 digits, line ``128·set + c`` is
                         constant c of the set (18-bit two's complement),
                         zero for c ≥ 84 and for unused sets
=======================  ===================================================

A test case is a folder in tests/cases/ with these files:

=================  =========================================================
File               Content
=================  =========================================================
config.txt         ``NAME value`` lines for the configuration inputs
lanes.txt          per period, 13 lines (data lanes 0 to 11, then sync) of
                   250 characters, space separated, three digits each,
                   ``200`` for an invalid 10-bit symbol of neutral
                   disparity, which is received as a code error
events.txt         per event, ``event E`` then ``layer l n`` and n stub words
roads.txt          per event, ``event E fired F kept K`` then K lines
                   ``rank index word mask``
combinations.txt   per event, ``event E count C overflow O`` then C lines
                   ``index road set mask stub0 … stub5 coord0 … coord5``
tracks.txt         per event, ``event E candidates N`` then N lines
                   ``index rinv phi0 cot z0 chi2 pass``
expected.txt       per event, ``frame E words W`` then W words of 16 digits
=================  =========================================================

In roads.txt and combinations.txt the numbers are decimal except the pattern
word, the mask, the stub indices and the coordinates, which are hex. In
tracks.txt the parameters are signed decimal, chi2 is the full 20-bit value in
decimal and pass is 0 or 1. A period with no frame on the data lanes writes
K28.5 throughout.

Flash contents
--------------

Every word in the flash is a 32-bit big-endian word, so byte 0 of a word holds
bits 31:24. ``host/l1tf_host/flash_image.py`` builds every structure below,
and ``flow/flash_image.py`` places them in the 16 MB image.

=========================  ===============================================================
Address                    Content of the image
=========================  ===============================================================
0x000000                   fallback bitstream, at most 4 MB
0x400000                   operational bitstream, at most 4 MB
0x800000, 0x900000         table copies A and B, each a header page and a body
0xA00000                   boot record: verified marker, length, CRC-32
0xA00100                   boot record: attempt marker
0xA00200                   boot record: confirm marker
0xA10000, 0xA20000         configuration count words
0xFE0000                   factory sector
0xFFFF00                   jump command
=========================  ===============================================================

Every byte that the table does not cover reads 0xFF, as erased flash does.

Table copy
~~~~~~~~~~

======  ======================================================================
Offset  Content
======  ======================================================================
0x000   magic 0x4C315454
0x004   sequence number, the higher of two valid copies is loaded
0x008   body length in bytes, a multiple of 4 from 4 to 0xFFF00
0x00C   CRC-32 of bytes 0x000 to 0x00B followed by the body
0x010   0xFF up to the end of the page
0x100   body
======  ======================================================================

The body is a list of blocks. A block is a window byte address, a word count
below 65,536 and that many words, which are written to consecutive window
addresses. The address must lie in the bank window (0x100000 to 0x1FFFFC) or
the constant window (0x200000 to 0x2FFFFC). The script writes the full tables
of ``data/`` as two blocks. The first is 28,672 words at 0x100000, the low and
then the high word of each pattern (bits 53:32 in bits 21:0). The second is
16,384 words at 0x200000, constant c of a set at word ``128·set + c`` in bits
17:0. The body is 180,240 bytes. An update programs the header page last, so a
cut update leaves a header that is erased or fails the CRC.

The CRC-32 is that of zlib (reflected polynomial 0xEDB88320, start value and
final inversion 0xFFFFFFFF), and the same CRC serves the image slot and the
factory sector.

Boot record
~~~~~~~~~~~

A marker is a 16-bit tag in bits 31:16 and its complement in bits 15:0.

=========  ============  ===================================================
Marker     Valid value   Address
=========  ============  ===================================================
verified   0x5646A9B9    0xA00000, then the image length at 0xA00004 and its
                         CRC-32 at 0xA00008
attempt    0x4154BEAB    0xA00100
confirm    0x434EBCB1    0xA00200
=========  ============  ===================================================

A marker reads as erased (0xFFFFFFFF), valid (its value), revoked
(0x00000000) or torn (anything else), which BOOT_STATUS shows as 0, 1, 3 and
2. A cut program only leaves bits at 1 and a cut erase only sets bits, so a
torn word always has a bit pair with both bits at 1 and never reads valid.
COMMIT programs the length and the CRC-32 first and the verified marker in a
second page program, so a valid marker always follows a complete length and
CRC.

Configuration count word
~~~~~~~~~~~~~~~~~~~~~~~~

A count word holds the count in bits 31:16 and its complement in bits 15:0.
The words of a sector are programmed in order from its first word, so the
count of configuration 1 is 0x0001FFFE at 0xA10000. A word that fails the
complement check is torn and is skipped.

Factory sector
~~~~~~~~~~~~~~

======  ==============================================================
Offset  Content
======  ==============================================================
0x00    magic 0x4C31464D
0x04    bits 15:0 the first two bytes of the MAC address, bits 31:16 zero
0x08    the last four bytes of the MAC address
0x0C    the IPv4 address, first byte in bits 31:24
0x10    CRC-32 of bytes 0x00 to 0x0F
======  ==============================================================

Jump command
~~~~~~~~~~~~

The last 256 bytes of the flash start with the ECP5 jump command, and the
rest reads 0xFF. The layout below follows the output of the vendor's tool as
it is known from public programming scripts, and is an assumption until it is
tested on hardware (:doc:`specification`, Device behaviour).

===========  =====  ==========================================================
Bytes        Size   Content
===========  =====  ==========================================================
0 to 17      18     0xFF
18, 19       2      preamble 0xBD 0xB3
20 to 23     4      0xFF
24           1      jump opcode 0x7E
25 to 27     3      0x00
28           1      SPI read opcode 0x03 used to load the golden image
29 to 31     3      golden image address, 0x000000
32 to 49     18     0xFF
===========  =====  ==========================================================
