Jodhpur-SRC specification
=========================

Jodhpur-SRC is the straw readout concentrator of the 48-straw transition-radiation
tracker front-end ASIC. It sits between the TDC strip and the serializer. Every
bunch crossing it stores the hits of all 48 straws in four latency rings. On a
trigger accept it cuts a three-crossing window out of each ring, reduces every
straw to its leading and trailing edge, packs the result and sends one event
frame per trigger to the serializer over a 16-bit, 68.75 MHz uplink.

The block is built in IHP SG13G2 at 137.5 MHz as four hardened copies of one
partition, ``straw_group`` (instances ``u_group0`` to ``u_group3``, west to
east), under the top level ``jodhpur_src``. The ports, the registers and the
outcome of requests that meet are given in ``interface.rst``. Pins, budgets and
hand-off views for chip integration are in ``integration.rst``.

Clocks
------

========== ================================= ========== =========================
clock      source                            period     uncertainty setup / hold
========== ================================= ========== =========================
clk_core   port ``clk_core``                 7.272 ns   0.22 / 0.05 ns
clk_up     clk_core divided by 2             14.545 ns  0.44 / 0.05 ns
uplink_clk clk_up forwarded on port          14.545 ns  0.44 / 0.05 ns
clk_bx     port ``clk_bx``, asynchronous     25.0 ns    0.75 / 0.05 ns
scan_clk   port ``scan_clk``, shift only     40.0 ns    1.20 / 0.05 ns
========== ================================= ========== =========================

clk_core and clk_up are synchronous and are timed both ways. clk_bx is
asynchronous to both. In shift mode (``scan_mode`` = 1) a clock mux at the root
of each tree selects ``scan_clk``.

Crossings and triggers
----------------------

We number crossings from the release of ``bx_reset_n``. Crossing 0 is the first
rising edge of clk_bx at which the block sees ``bx_reset_n`` high, which is the
first rising edge after the pin rises. A release inside the recovery window of
the reset synchronizer may be taken one edge later, so a testbench releases the
reset away from a rising edge. At crossing k the block samples ``hit_data``
(the hits of crossing k) and ``downlink_data``.

The top keeps three counters on clk_bx. All three are cleared by
``bx_reset_n``, the crossing number also by the crossing-counter reset command,
and nothing else clears them.

================= ====== ====================================================
counter           bits   behaviour
================= ====== ====================================================
crossing count    12     k mod 4096, free running. Its low 8 bits are the
                         ring row.
crossing number   12     labels frames
trigger number    13     one per trigger bit, refused triggers included
================= ====== ====================================================

The hits of crossing k are written to ring row k mod 256. A trigger bit at
crossing k with latency L (a configuration register, 8 to 200) names the window
of crossings k-L, k-L+1 and k-L+2, that is ring rows t, t+1 and t+2 with
t = (k - L) mod 256.

The crossing number N(k) of a frame is the value of the crossing number at the
trigger's crossing, so N(k) = k mod 4096 until the first crossing-counter
reset. A crossing-counter reset command whose last CRC bit is sampled at
crossing m makes N(m+1) = 0. A trigger at crossing m still gets the old count.
Otherwise N(k+1) = N(k) + 1 mod 4096.

Trigger path
~~~~~~~~~~~~

A trigger enters a 16-entry asynchronous FIFO with Gray pointers (clk_bx to
clk_core). An entry is 39 bits:

======= ================ ==================================================
bits    field            meaning
======= ================ ==================================================
38      early            k < 256 since the release of ``bx_reset_n``
37:25   trigger number
24:13   crossing number  N(k)
12      spare            always 0
11:0    crossing count   k
======= ================ ==================================================

A trigger is refused when the FIFO is full or while the FIFO's write side is
being cleared by a reset. A refused trigger still uses up its trigger number.
The trigger of crossing 0 is always refused in this way, because the write
side leaves its clear only after it, and it is numbered 0. The warm-up rule
would discard it anyway. The write side counts an entry as free two to three
crossings after the read side has popped it, because the read pointer reaches
it through a two-flop synchronizer.

The sequencer on clk_core pops one entry at a time and decides at dispatch,
with the latency L present at that moment:

* Warm-up. A trigger with k < L + 3 (counted since the release of
  ``bx_reset_n``, before the crossing count first wraps) is discarded, because
  its window holds rows from before the reset.
* Age. The crossing count is also brought into clk_core as a 12-bit Gray count
  w (two-flop synchronizer). The count is that of the crossing whose hits the
  partitions sample at the next clk_bx edge (``crossing_row``). It runs 3
  crossings ahead of the crossing whose downlink bits are being numbered,
  because those bits pass three registers first. The trigger is discarded when
  (w - t) mod 4096 > 251, where t is taken at full 12-bit width (k - L). The
  synchronizer lags the true count by at most 3 crossings, so a trigger whose
  row t is rewritten before its third read is always discarded. Counted from
  crossing t to the crossing now on the downlink, a trigger with an age of 248
  or less is never discarded by this rule. The full 12-bit width is exact as
  long as a trigger waits less than 3,840 crossings. The FIFO depth and the
  uplink rate bound the wait to about 490 crossings.
* Otherwise the trigger is dispatched once every receive FIFO has 6 unreserved
  words and the frame buffer has 26 unreserved words. The words are reserved
  at dispatch. A receive FIFO gets its 6 words back when the merger has read
  the group block, and the frame buffer its 26 words when the frame is
  complete, so the words that a short block or frame leaves unused are
  released then.

At dispatch the sequencer raises ``trigger_valid`` to all four groups and
holds it until the clk_core edge at which all four have ``trigger_ready``
high, which is the groups' accept. The four groups are always in step. A
dispatch made while the groups are still in their 6-cycle window interval
is therefore accepted at most 5 cycles later.

A discarded trigger produces no frame. A trigger that is refused or discarded
shows as a gap in the trigger numbers of the frames and in the lost-trigger
count of the next frame's trailer. Losses caused by a reset are described under
Resets.

At dispatch the true age of row t is at most 254 crossings, so row t is
rewritten no sooner than 2 crossings (50 ns) later. Row t is read one cycle
after the accept, at most 6 clk_core cycles (44 ns) after dispatch. Rows t+1
and t+2 are read in the next two cycles and are rewritten one and two
crossings after row t. Row t+2 is at least 6 crossings old because L is at
least 8. Port A and port B of a ring macro therefore never address the same
row at the same time.

Partition
---------

Each partition serves 12 straws (``STRAWS_PER_GROUP`` = 12). Group g takes
straws 12g to 12g+11. Straw s of the group uses ``hit_data[9s+7:9s]`` for
drift-time bins 0 to 7, bin b on ``hit_data[9s+b]``, and ``hit_data[9s+8]`` for
its high-threshold (HT) bit.

Latency ring
~~~~~~~~~~~~

Every clk_bx cycle the partition registers its 108 hit bits with
``crossing_row`` and writes them one cycle later to that row of its ring. The
partition's ``bx_reset_n`` is released by the top's synchronizer just after
crossing 1, so the hits of crossings 0 and 1 are not stored. The warm-up rule
never reads those rows. The ring is three 256x32 two-port macros and one
256x16 macro. Each word holds data bits and one even parity bit in its MSB:

====== ============= =========================
macro  bits [30:0]   bit 31 (15 for the 256x16)
====== ============= =========================
ring0  hits[30:0]    even parity
ring1  hits[61:31]   even parity
ring2  hits[92:62]   even parity
ring3  hits[107:93]  even parity (bits [14:0])
====== ============= =========================

Port A writes on clk_bx, port B reads on clk_core. ``A_DLY`` and ``B_DLY`` are
tied to 1 and the BIST pins are tied off in the wrapper.

Window processing
~~~~~~~~~~~~~~~~~

Cycle 0 is the clk_core edge at which the partition registers
``trigger_valid`` with ``trigger_ready`` high. At that edge it also registers
``trigger_row`` (t), ``config_straw_mask`` and ``config_format``, so a window is
processed with the settings present at its dispatch.

=========== =================================================================
edge        stage
=========== =================================================================
1 to 3      port B addresses rows t, t+1 and t+2
2 to 4      each row's data is captured at the macro pins, parity-checked and
            encoded (first and last set bin of 8, HT bit) as it arrives
6           the three rows are combined per straw, masked straws cleared,
            hit map and hit count formed
7           format chosen, sparse entries compacted, the block register
            loaded with the group header and up to five data words
8 to 13     the block register shifts out one word per cycle
=========== =================================================================

The packer needs no residual-word loop. Every sparse entry is moved to its
final bit position in the compaction stage, where the offset of entry i is
17i, and dense records sit at fixed positions. Each output word is then a
fixed 32-bit slice of the block register.

``trigger_ready`` is a level. After an accept it is low at the next five
edges, rises for the sixth and stays high until the next accept. A group
therefore takes at most one window in 6 cycles, and with a trigger always
offered it takes one every 6 clk_core cycles. ``trigger_valid`` that arrives
while ``trigger_ready`` is low is taken at the first edge at which it is high,
as long as it is held. ``group_last`` is high at most 13 cycles after the
accept and so at most 18 cycles after dispatch, against the bound of 19
cycles from dispatch that the board's trigger throttle relies on.

Bins of the window are numbered 0 to 23. Bins 0 to 7 are row t, 8 to 15 row
t+1 and 16 to 23 row t+2, each with its own bin 0 first. A straw is *hit* when
at least one of its 24 bins is set and its mask bit is 0. Only hit straws are
reported. The HT bits alone never make a straw hit.

Straw record (13 bits), most significant field first:

======= ======= =====================================================
bits    field   meaning
======= ======= =====================================================
12:8    first   lowest set bin, 0 to 23
7:3     last    highest set bin, 0 to 23
2:0     ht      HT bits of rows t+2, t+1, t (bit 0 is row t)
======= ======= =====================================================

A straw that is not hit has the record first = 31, last = 31, ht = 000 wherever
a record is sent for it (dense format only). Its HT bits are not reported.

Formats. With h hit straws:

* sparse: one 17-bit entry per hit straw, the 4-bit straw number (0 to 11)
  then its record, in ascending straw order, 17h bits.
* dense: the records of all 12 straws, straw 0 first, 156 bits.

Fields are packed most significant bit first into 32-bit words. The first bit
goes to bit 31 of the first data word, and the last word is padded with zeros.
``config_format`` selects:

====== ===================================================================
value  format
====== ===================================================================
0, 3   automatic. No data words if h = 0, sparse if 17h < 156 (h <= 9),
       dense otherwise.
1      dense always, five data words even if h = 0
2      header only, no data words
====== ===================================================================

A group never sends more than 5 data words. The group block is the group header
followed by its data words:

======= ================================================================
bits    group header field
======= ================================================================
31:29   data word count, 0 to 5
28:27   format of the data words (00 none, 01 sparse, 10 dense)
26:24   parity error of window rows t+2, t+1, t (bit 24 is row t)
23:20   hit count h, 0 to 12
19:12   window row t
11:0    hit map, bit s set when straw s of the group is hit
======= ================================================================

A parity error is flagged when any of the four words of that row fails its
even-parity check. The data of a row with a parity error are used as read.

Top level
---------

Downlink
~~~~~~~~

``downlink_data[1]`` is the trigger line. A 1 at crossing k is one trigger
accept. ``downlink_data[0]`` is a serial command line that idles at 0. A command
packet is 33 bits, sent one bit per crossing, most significant bit first:

======= ====== ===============================================================
bits    field  meaning
======= ====== ===============================================================
1       start  always 1, the decoder aligns on it
2       cmd    00 crossing-counter reset, 01 configuration write,
               10 configuration read, 11 reserved (ignored, no reply)
6       addr   register address
16      data   write data (ignored by the other commands)
8       crc    CRC-8 over cmd, addr and data (24 bits)
======= ====== ===============================================================

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of 0,
no reflection and no final XOR. A packet with a wrong CRC is ignored entirely.
After the last CRC bit the decoder hunts for the next start bit from the next
crossing on, so packets may follow back to back.

A configuration write or read is passed to the clk_core registers by a
request/acknowledge handshake. A write or read packet that completes while the
previous request is still in its handshake is dropped with no effect and no
reply. A request waits in its handshake only while the previous reply has not
yet been taken by the uplink, so packets whose last CRC bits are at least 40
crossings apart are never dropped for this reason. A crossing-counter reset
needs no handshake and is never dropped while a request is busy.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

======= ================ ====== ======= =========================================
address name             bits   reset   rule
======= ================ ====== ======= =========================================
0x00    latency          7:0    100     L. A write outside 8 to 200 is rejected.
0x01    format           1:0    0       ``config_format`` of every group
0x02    straw_mask0      11:0   0       mask of group 0, bit s masks straw s
0x03    straw_mask1      11:0   0       group 1
0x04    straw_mask2      11:0   0       group 2
0x05    straw_mask3      11:0   0       group 3
======= ================ ====== ======= =========================================

A write carries a 16-bit value. For the latency the whole value must lie in 8
to 200. The other registers take their low bits and ignore the rest. Unused
register bits read as 0. Writes to other addresses are rejected and reads of
them return 0 with the rejected flag. The registers are reset by
``core_reset_n``.

Every configuration write or read that reaches the registers is answered by a
reply frame on the uplink. A rejected write changes nothing. The reply is made
ready in the clk_core cycle in which the register is written.

A trigger is processed with the latency, format and masks present at its
dispatch, and the four group blocks of one frame use the same settings. After a
write the frames therefore change from the old to the new value once, in
trigger order. Every event frame that the uplink starts before the write's
reply frame uses the old value, and every trigger whose bit arrives after the
reply frame has started uses the new one.

Event frame
~~~~~~~~~~~

========== ==================================================================
word       content
========== ==================================================================
0          header
1 ...      group blocks of groups 0, 1, 2, 3 in that order
last       trailer
========== ==================================================================

======= =================================================================
bits    header field
======= =================================================================
31:30   frame type, 10 event frame, 11 reply frame (00 is an idle word)
29:25   word count of the whole frame, header and trailer included, 6 to 26
24:13   crossing number N(k)
12:0    trigger number
======= =================================================================

======= =================================================================
bits    trailer field
======= =================================================================
31:24   lost triggers since the previous event frame, saturating at 255
23:16   status flags
15:0    CRC-16
======= =================================================================

Status flags:

* Bit 16 is set when any group header of the frame flags a parity error.
* Bit 17 marks the first event frame after ``core_reset_n``. Its lost count
  is 0.
* Bit 18 marks the first event frame whose trigger arrived after a release of
  ``bx_reset_n``. Its lost count is its own trigger number (the triggers
  numbered since that reset), saturated at 255. When bits 17 and 18 are both
  set, this rule gives the lost count. The bit is decided at dispatch. It goes
  to the first trigger dispatched after the bx reset has been seen on
  clk_core, and ``core_reset_n`` does not clear it (see Resets).
* Bits 23:19 are 0.

The lost count of any other frame is (n - p - 1) mod 8192, saturated at 255,
where n is its trigger number and p that of the previous event frame.

The CRC-16 is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR). It covers every bit of the frame before the CRC
field, most significant bit of each word first, which is the header, all group
words and trailer bits 31:16.

The merger starts a frame once the frame's metadata and all four group headers
are at the heads of their receive FIFOs, writes the header first and the
trailer last, one word per clk_core cycle. The frame is handed to the uplink
only when its trailer is written.

Reply frame
~~~~~~~~~~~

A reply frame is two words. Word 0:

======= =================================================================
bits    field
======= =================================================================
31:30   11
29:25   word count, 2
24      1 for a write, 0 for a read
23      rejected
22:17   address
16      0
15:0    register value after the access (0 when rejected by address)
======= =================================================================

Word 1 is a trailer with lost count 0, flags 0 and the CRC-16 of word 0 and the
16 zero bits that follow it.

Uplink
~~~~~~

The frame buffer holds 1,024 words (four 256x32 two-port macros, written on
clk_core, read on clk_up). The uplink sends each word as two 16-bit halves on
``uplink_data``, high half first, one half per clk_up cycle. Complete frames go
out back to back. A reply frame that is waiting is sent at the next frame
boundary, before any waiting event frame. When no complete frame or reply is
waiting, the framer sends idle words (0x00000000). Idle words are whole words,
so every frame starts with a high half, and on an idle uplink a reply or a
frame starts within one word. After ``core_reset_n`` the first half is a high
half. A receiver aligns on the first non-zero half after idle.

A full frame (all 48 straws hit, dense in all groups) is 26 words, 52 clk_up
cycles. At a 1 MHz trigger rate that is 832 Mb/s, 75.6% of the 1.1 Gb/s uplink.
The uplink drains full frames at up to 1.32 MHz. The merger needs 26 clk_core
cycles for a full frame, so it sets the pace of a burst until the frame buffer
fills, and the uplink does after that.

Resets
------

There are two reset inputs, both active low with asynchronous assertion.
Both must be asserted at power-up.

``bx_reset_n`` clears the clk_bx domain: the downlink decoder, the three
counters, the write side of the trigger FIFO, the request side of the
configuration handshake and every partition's hit capture. Ring contents are
kept. The downlink is ignored while the reset is low, so its trigger bits are
not numbered. The clk_core side sees the reset through a two-flop synchronizer
on clk_core (synchronous assertion and release). While it is seen, the read side
of the trigger FIFO is cleared and nothing is popped. Windows already dispatched
finish normally, and frames already in the merger or the frame buffer are
sent. Triggers that were still waiting are lost, and because the numbering
restarts they are counted in no trailer. Status bit 18 of the next frame marks
the break. A configuration request that is in its handshake when the reset
asserts is either carried out and answered, or dropped without a reply. It is
never written in part, because the request's address and data registers on the
clk_bx side are not reset.

``core_reset_n`` clears the clk_core and clk_up domains: the configuration
registers (to their reset values), the sequencer, the merger, the receive FIFOs,
the frame buffer pointers (its contents are lost), the uplink framer and every
partition's window pipeline. clk_up and ``uplink_clk`` stop low while it is
asserted. The divider is stopped through a synchronizer on its D input, so
every high phase of clk_up lasts one full clk_core period. ``uplink_data`` is 0
during the reset, and a frame that was being sent is cut off. The clk_bx side
sees the reset through a two-flop synchronizer on clk_bx. While it is seen, the
write side of the trigger FIFO is cleared, triggers are refused and
configuration packets are dropped. Crossing-counter resets still act. A
configuration request that is in its handshake when the reset asserts is
dropped without a reply. Every trigger whose frame had not been sent
completely is lost, those waiting in the trigger FIFO included. The trigger
numbers go on, so the loss shows as a gap, while the first frame after the
reset carries status bit 17 and a lost count of 0.

After the release the write side of the trigger FIFO takes triggers again
from the third or fourth clk_bx edge, while the read side stays closed until
about 17 clk_core cycles after the release. Triggers written in between wait
in the FIFO and are not lost.

The two resets may overlap in any order. Each then does its own part, and the
first event frame after both carries status bits 17 and 18 with the lost count
of bit 18. This holds also for a bx reset that begins and ends inside a core
reset, and for a core reset that follows a bx reset before any trigger has
been dispatched. A frame that already carried bit 18 and is lost to a later
core reset is not repeated, so the first frame after that core reset carries
bit 17 only.

A FIFO pointer is cleared only after the other side has stopped using it. Each
side clears its own pointer a fixed number of its own cycles after its reset
asserts (4 clk_bx cycles, 16 clk_core cycles), which is later than the other
side's synchronizer can see that reset.

Minimum reset lengths:

================= ============================= ==============================
reset             minimum low time              what it must cover
================= ============================= ==============================
``bx_reset_n``    8 clk_bx cycles (200 ns)      synchronizer, delayed pointer
                                                clear, clk_core synchronizer
``core_reset_n``  32 clk_core cycles (233 ns)   synchronizer, 16-cycle pointer
                                                clear, clk_bx synchronizer,
                                                divider stop
================= ============================= ==============================

No port accepts a transfer while the logic behind it is in reset. A partition
holds ``trigger_ready`` low, the top refuses and counts triggers during a core
reset, the decoder ignores command packets during a bx reset and drops
configuration packets during a core reset.

Scan
----

In shift mode ``scan_mode`` and ``scan_enable`` are 1. Reset synchronizers are
bypassed and every clock tree is driven by ``scan_clk``. There are 16 chains,
each on one tree:

============== ========== ===================
chain          tree       level
============== ========== ===================
3g             clk_bx     group g
3g+1, 3g+2     clk_core   group g
12             clk_bx     top
13, 14         clk_core   top
15             clk_up     top
============== ========== ===================

No chain hops between trees and no chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is 6,173.76 x 718.20 um (8.6:1). The four partitions stand side
by side along the south edge, about 25 um apart. The top's logic and its frame
buffer form a band along the north edge.

========================= ========================================================
item                      size and place
========================= ========================================================
partition                 1,519.68 x 464.94 um
channels                  24.96 um between partitions, top routing only
top band                  full width, 241.9 um, frame buffer row at the north
                          edge, top logic below it
========================= ========================================================

The partition's width is set by two 256x32 macros side by side
(2 x 702.83 um, a 74 um gap and two 20 um halos). Its height follows from
the starting utilization of 52%. The first synthesis of the partition gave
about 5,100 cells (110,441 um2 once the flip-flops are counted at the area of
their scan equivalents), well under the plan's estimate of 14,000, with
``STRAWS_PER_GROUP`` at its largest value of 12. The core above the macro rows
is therefore only a band of about 130 um, and the partition is 465 um high
rather than the 740 um of the first estimate.

In a partition two 256x32 macros (702.83 x 136.97 um) stand along the north
edge in R0 with a 74 um gap. The third 256x32 (west) and the 256x16 (east) form
a south row in MX, with a gap of 356.5 um for ``hit_capture``. The south
row stands 40 um above the south edge. That strip holds no cells, so that hit
inputs under a macro run east or west to the gap on Metal3 and Metal5. All
macro pins are on one long edge, and every macro turns that edge to the central
logic band. Macros keep a 20 um halo. The B_DOUT capture registers are placed
along each macro's pin edge, because the read access alone is 5.3 to 5.5 ns at
the slow corner.

Power
-----

Partitions route Metal1 to Metal5, with Metal1 rails, straps on Metal5 and
TopMetal1, and supply pins on TopMetal1. Metal5 straps cross every macro to
reach its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. The top routes
signals up to TopMetal1 and carries power on horizontal TopMetal2 straps that
cross the partitions' TopMetal1 pins and are fed at the east and west ends.
TopMetal2 straps are at most 5 um wide, or 5 um apart where they run side by
side for over 50 um. The 3% static drop is shared as 2.0% inside a partition and
1.0% in the top.

Clock trees
-----------

Each tree is rooted at its mux in ``clock_control``. The top trunk to the four
partition clock pins is balanced, with equal wire and buffer stages west and
east. We budget 2.0 ns from the block pin to a partition pin and 2.5 ns inside
the partition, against limits of 5.1 and 2.7 ns, which leaves 0.6 ns for the
5% derate and the timing views. Skew is held to 0.6 ns in a partition and
0.8 ns flat. SRAM clock pins are placed at the early end of the window, up to
0.5 ns ahead of the flip-flops. The clk_up tree is built shorter by the
divider's delay, so that clk_up sinks arrive within 0.3 ns of the top's
clk_core sinks.

The partition's ``hit_data`` inputs are timed against the block's clock pin.
The partition's input delays are the block's (1.0 ns min, 9.0 ns max) less the
top's clk_bx trunk latency at each corner, so that hold inside the partition
covers the trunk. The clk_bx trunk is held to 1.0 ns at every corner, so the
partition's hit inputs carry 8.0 ns maximum and 0.0 ns minimum input delay, and
the partition's own clk_bx tree is kept as short as its sinks allow.

Every other partition port is registered at the partition edge. A path between
the levels runs from a register, through up to 2.4 mm of wire, to a register.
We give each level half of the clk_core period (3.6 ns). The top's half covers
its register, the buffered wire and the 0.8 ns flat skew, about 2.8 ns at the
slow corner. The ports on clk_bx take the same 3.6 ns, which is far more than
they need. An input changes no sooner than 0.2 ns after the clock, and an output
holds for 0.2 ns after it. These budgets hold in the partition's own sign-off:

========================================== ========= ====== ======== ========
ports                                      clock     mode   min (ns) max (ns)
========================================== ========= ====== ======== ========
``trigger_valid``, ``trigger_row``         clk_core  func   0.2      3.6
``config_*``, ``core_reset_n``             clk_core  func   0.2      3.6
``trigger_ready``, ``group_*`` (outputs)   clk_core  func   hold 0.2 3.6
``crossing_row``, ``bx_reset_n``           clk_bx    func   0.2      3.6
``scan_in``, ``scan_out``                  scan_clk  shift  0.0      12.0
========================================== ========= ====== ======== ========

The partition's resets are released synchronously by the top, so they carry
input delays and are timed for recovery and removal like other inputs. The scan
ports keep the top's 10 ns scan budget plus 2 ns for the wire between the top's
pins and the partition.

Throughput figures
------------------

The partition testbench prints ``FIGURE dispatch_latency_cycles``, the worst
number of clk_core cycles from the edge that accepts ``trigger_valid`` to the
edge at which ``group_last`` is high, and ``FIGURE window_interval_cycles``, the
longest interval in clk_core cycles between two accepted windows while a
trigger is always offered.

The top testbench prints ``FIGURE uplink_load_pct``, the share of clk_up cycles
in the trigger window that carry frame words, and ``FIGURE event_rate_khz``,
the event frames delivered complete and correct per millisecond of the trigger
window, in a run at full occupancy with a 1 MHz mean trigger rate.
