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

The sequencer on clk_core pops one entry at a time. It holds the popped entry
outside the FIFO, so 16 more triggers can wait behind it. It takes at most one
entry every 4 clk_core cycles, so a discarded entry costs 4 cycles. It takes
the latency L when it pops the entry and decides at dispatch:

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
  crossing t to the crossing whose downlink bits are being numbered, two
  crossings before the last one sampled at the pins, a trigger with an age of
  248 or less is never discarded by this rule. The full 12-bit width is exact as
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
0x06    parity_errors    15:0   0       flagged group blocks, cleared by a write
======= ================ ====== ======= =========================================

Release 1.1 adds ``parity_errors``. In release 1.0 address 0x06 was rejected
like 0x07 to 0x3F, and nothing else differs between the two releases. The
merger counts a group block when it starts the block's frame, if any of the
header's bits 26:24 is set, so one frame adds 0 to 4. The count saturates at
0xFFFF. A write of any value clears it and its reply carries 0. A read replies
with the count before the cycle in which it is carried out, while blocks
counted in that cycle still reach the register. A write and a count in the same
cycle leave the count of that cycle in the register. The count is reset by
``core_reset_n`` and kept through ``bx_reset_n``, as the other registers are.

A write carries a 16-bit value. For the latency the whole value must lie in 8
to 200. The other registers take their low bits and ignore the rest. Unused
register bits read as 0. Writes to other addresses (0x07 to 0x3F) are
rejected and reads of them return 0 with the rejected flag. The registers are reset by
``core_reset_n``.

Every configuration write or read that reaches the registers is answered by a
reply frame on the uplink. A rejected write changes nothing. The reply is made
ready in the clk_core cycle in which the register is written, which is 3
clk_bx cycles and at most 4 clk_core cycles after the clk_bx edge that samples
the packet's last CRC bit, unless the previous reply still waits.

A trigger is processed with the latency present when the sequencer takes it
from the FIFO, and the format and masks present at its dispatch, and the four
group blocks of one frame use the same settings. After a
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
15:0    register value after the access (0 when rejected by address, and
        for ``parity_errors`` as described above)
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
fills, and the uplink does after that. Short frames are paced by the receive
FIFOs instead. Each 12-word receive FIFO holds two 6-word reservations, and a
reservation comes back only when the merger has read its block, so a burst of
header-only frames gets two dispatches every 19 clk_core cycles, about one
every 9.5 cycles.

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
configuration packets are dropped. A trigger bit, or the last CRC bit of a
packet, is judged by what the synchronizer's first stage sampled at the same
clk_bx edge, so a trigger sampled while the pin is low is always refused.
Crossing-counter resets still act. A
configuration request that is in its handshake when the reset asserts is
dropped without a reply. Every trigger whose frame had not been sent
completely is lost, those waiting in the trigger FIFO included. The trigger
numbers go on, so the loss shows as a gap, while the first frame after the
reset carries status bit 17 and a lost count of 0.

After the release the trigger FIFO takes the triggers sampled from the first
or second clk_bx edge on, while the read side stays closed until about 17
clk_core cycles after the release. Triggers written in between wait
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

Power at the operating point
----------------------------

The operating point is full occupancy with triggers at 1 MHz on average, as
in the top's workload run. Its power is measured with two power-only
configurations, which keep the sign-off layouts, port loads and typical
corner and change only the activity:

* ``straw_group-operating`` simulates the partition netlist with the bench
  run ``test=operating``. That run replays group 0 of the top's workload
  case, with the hits of every crossing and each window at the clk_core
  cycle in which the top dispatches it, and the power is averaged between
  its figures ``operating_start_ns`` and ``operating_end_ns``, the trigger
  window.
* ``jodhpur_src-operating`` simulates the top's workload over the same
  trigger window (6,500 to 106,500 ns) and counts each partition at the
  partition variant's figure, which is entered as ``power.macro_mw`` and
  must come from the same partition layout.

The sign-off configurations keep ``test=workload``, so that the static IR
drop stays judged at the heaviest sustained load. The variants are run with
``--only bench,placement,power,goals`` and split up by
``scripts/power_breakdown.tcl``. Release 1.1's layouts give the following on
both bases (typical corner, mW):

============================== ================= ===============
figure                         ``test=workload`` operating point
============================== ================= ===============
partition                      21.93             16.37
top, own standard cells        31.80             32.03
top, frame buffer macros       0.26              0.30
top, total                     119.78            97.79
============================== ================= ===============

The partition's ``test=workload`` offers a window in every cycle. At the
operating point its clk_core pipeline is busy for about 14 of the 137.5
cycles between windows, while its clock tree (6.07 mW) and flip-flops
(5.07 mW) are clocked in every cycle. The ring writes on clk_bx (4.75 mW)
do not change with the trigger rate.

Gating removes, in each cycle in which a gate is closed, the power that its
flip-flops draw at their clock pins and the power of the clock tree below
it. We estimate the tree below the gates as the leaves of release 1.1's tree,
the cells that drive register or macro clock pins together with their nets,
and keep the trunk as built. Each share is scaled by the fraction of the
clock's flip-flops (or leaf sinks) that the gates cover and by the fraction
of edges at which their enables are closed:

* In the partition, 882 of 900 clk_core flip-flops are gated, and their
  enables are high at 5.3 edges per window on average, 3.9% of the edges.
* At the top, the gates cover 2,054 of 2,287 clk_core, 624 of 810 clk_bx
  and 288 of 366 clk_up flip-flops. Their enables are high at 1.5%, 0.16%
  and 8.4% of the edges, mostly for the merger, the CRC and the frame
  buffer inputs during the 26 cycles of a frame, and for the uplink queue.

================================== =========== ===============
item (mW)                          partition   top, own cells
================================== =========== ===============
release 1.1, operating point       16.37       32.03
flip-flop clock power removed      -4.46       -12.22
clock tree leaves removed          -3.09       -8.78
flip-flops and gates added         +0.07       +0.18
estimate                           8.88        11.22
allowance, 5% of release 1.1       +0.82       +1.60
target                             9.7         12.8
================================== =========== ===============

The allowance covers what the estimate leaves out: the new clock tree with a
gate in each path to a gated register, the enable logic, the spare cells and
the buffers of a new layout. The top's total target is four partitions at
9.7 mW, its own cells at 12.8 mW and the frame buffer macros at 0.3 mW,
rounded to 52.0 mW. The targets are goals of the variant configurations:

================================ ====================== ======== =============
configuration                    figure                 at most  release 1.1
================================ ====================== ======== =============
``straw_group-operating``        ``power_mw``           9.7 mW   16.37 mW
``jodhpur_src-operating``        ``power_mw``           52.0 mW  97.79 mW
``jodhpur_src-operating``        ``own_cells_mw``       12.8 mW  32.03 mW
================================ ====================== ======== =============

The partition's target is 59% of release 1.1's figure, and the top's total
is 47% below it, so both are within the release's limits of 60% and of at
least 30% below. Note that the power check charges a ring macro's read
energy in proportion to the product of the probabilities of ``B_MEN`` and
``B_REN``, although the two are one signal, so the reads count at about
0.01 mW per partition instead of 0.28 mW at the operating point. Both
releases drive the read port alike, so the comparison holds.

Clock gating
------------

Release 2.0 adds clock gates to both levels. At every port it behaves as
release 1.1, cycle for cycle, in functional mode. The sources after release
2.0 differ from both releases in one case only: a trigger sampled at one of
the last two clk_bx edges before ``core_reset_n`` rises, which both releases
accepted, is refused (section Resets). Every gate is the
``clock_gate`` wrapper around the kit's latch-based gate
(``sg13g2_slgcp_1``), with ``scan_enable`` on its test input:

* In functional mode a gate passes a clock edge only when its enable was
  high in the cycle before. The latch holds the enable while the clock is
  low, so the gated clock has no glitch when the enable changes.
* In shift mode ``scan_enable`` is 1, so every gate is open and every
  flip-flop shifts. In capture, with ``scan_enable`` low, the gates follow
  their functional enables.

A gate's enable is high before every edge at which any register of its
group can take a new value: a load, a shift, a clear and a flag that falls.
Where that needs the register's own state, the register stays on the free
clock instead. Gated registers therefore hold release 1.1's values in every
cycle once loaded, and the registers whose hold multiplexer is removed load
at exactly the edges at which they did before. Note that while
``scan_enable`` holds the gates open, registers without a hold multiplexer
take a new value at every edge, so a functional comparison with release 1.1
holds only with ``scan_enable`` low.

Never gated are the reset and data synchronizers, the clk_up divider, the
crossing counter and the ring row, and every state machine, pointer and
counter that waits for a start or runs freely. The clk_bx side of the
partition writes the ring at every crossing and is not gated either.

The gate's clock pin is earlier than its flip-flops by the tree below it,
so we budget each enable at about 60% of the clk_core period (4.36 ns),
and the sign-off times the gating checks in both modes at every corner.
Gates are placed at their groups, and the clock tree is built through them.

Partition gates
~~~~~~~~~~~~~~~

The partition has six gates, one in front of each stage of the window
pipeline, and they clock 882 of its 911 clk_core flip-flops. Each enable is
high before every edge at which a register of its group can take a new value,
so every gated register holds release 1.1's value in every cycle once it has
been loaded. Edges are numbered as in the window processing table, with edge 0
registering the accept. Flip-flops are counted in the synthesized netlist.

==================== ===================================== ===== ============================== ===========
gate                 registers                             flops enable                         edges
==================== ===================================== ===== ============================== ===========
``u_gate_context``   dispatch and window context (row,     47    ``trigger_valid``,             0, 5
                     mask, format, parity flags)                 ``phase[4]``
``u_gate_read``      read address, captured ring word      120   ``trigger_valid``,             0 to 4
                                                                 ``read_enable``,
                                                                 ``read_done``
``u_gate_rows``      row codes of rows t to t+2            288   ``row_valid``, ``row_history`` 3 to 7
                                                                 bits 0 and 1
``u_gate_records``   records, hit map, hit and skip counts 205   ``row_history``                4 to 8
``u_gate_block``     block register of the packer          188   ``record_valid``,              7 to 13
                                                                 ``load_history``
``u_gate_output``    ``group_valid``, ``group_last``,      34    ``emit_valid``,                8 to 9+n
                     ``group_data``                              ``group_valid``
==================== ===================================== ===== ============================== ===========

n is the data word count of the block. A few points need care:

* ``read_done``, ``row_valid`` and ``row_history`` are ``read_enable`` delayed
  by one to five edges, and ``load_history`` is ``record_valid`` delayed by one
  to six. They have no reset, so a row read just before a core reset is still
  captured and encoded, and a block cut off by a core reset still shifts out,
  as on the free clock.
* The captured word loads at every edge in release 1.1. ``B_DOUT`` changes only at
  an edge that reads and holds its last row otherwise, so the edges after the
  three reads cover every change.
* The block register is six words and is zero after six shifts. The output
  register clears at the edge after the last word, which ``group_valid`` keeps
  in the enable.
* The context and read gates take ``trigger_valid`` in place of the accept. The
  port arrives at 3.6 ns, and the accept's fanout left the gate's enable at
  4.37 ns in the synthesized netlist (slow corner, ideal clocks) against about
  4.36 ns available (60% of the period). With the port itself it arrives at
  3.72 ns. A trigger that waits for ``trigger_ready`` only adds edges, so both
  gates stay open in the workload run, where a trigger is always offered.

The 117 clk_bx flip-flops (hit capture and ring write) act at every crossing
and are not gated. On clk_core, 29 flip-flops stay on the free clock: the
ready counter and phase register, which wait for a dispatch, the read enable,
the valid flags and the word counter, the parity flags of rows t and t+1, and
the delayed flags of the enables.

The ring's read port is enabled only before edges 1 to 3 (``B_MEN`` and
``B_REN`` are ``read_enable``). ``B_CLK`` is not gated, because the macros'
Liberty charges no internal power at ``B_CLK`` while ``B_MEN``, ``B_WEN`` and
``B_REN`` are low, at every corner and for both sizes. A read costs 26.0 pJ in
a 256x32 macro and 14.2 pJ in the 256x16 at the typical corner, while an idle
edge only charges the pin's 3.8 fF.

Top gates
~~~~~~~~~

The top has 90 gates, which clock 2,966 of its 3,467 flip-flops (counted in
the synthesized netlist). Every gated register loads at the same edges as in
release 1.1, or at more edges with an unchanged value, so its content equals
release 1.1's in every functional cycle. Where the gate gives exactly the old
load condition, the hold multiplexer is removed. Groups with an asynchronous
reset also keep their gate open while ``core_rst_n`` is low, because a reset
that is low from power-up has no falling edge and simulation then clears a
flip-flop only at a clock edge.

================================ ===== ======================================== ===== =========================================
gate                             count registers                                flops enable
================================ ===== ======================================== ===== =========================================
``u_gate_word`` (receive FIFOs)  48    one 32-bit storage word each             1,536 ``write_valid`` with the write pointer
                                                                                      at the word
``u_gate_head`` (receive FIFOs)  4     head word ``read_data``                  128   ``head_load``
``u_gate_entry`` (trigger FIFO)  16    one 39-bit entry each, on clk_bx         624   ``write_accept`` with the write address
                                                                                      at the entry
``u_gate_metadata_head``         1     merger metadata entry 0                  26    ``metadata_pop``, or a dispatch into an
                                                                                      empty queue
``u_gate_metadata_next``         1     merger metadata entry 1                  26    a dispatch that lands in entry 1
``u_gate_frame``                 1     frame fields taken at the frame start    44    ``frame_start``
``u_gate_lost``                  1     ``lost_triggers``                        8     state ``HEADER``
``u_gate_previous``              1     ``previous_trigger_number``,             14    state ``TRAILER``, core reset
                                       ``first_after_core_reset``
``u_gate_merge_word``            1     ``merge_word``                           32    any state but ``IDLE``,
                                                                                      ``merge_trailer``, ``head_changed``
``u_gate_crc``                   1     ``frame_crc``                            16    ``merge_valid``
``u_gate_registers``             1     configuration registers and              74    ``execute``, a nonzero
                                       ``parity_errors``                              ``parity_blocks``, core reset
``u_gate_reply`` (registers)     1     ``reply_word``                           25    ``execute``, core reset
``u_gate_entry`` (sequencer)     1     entry taken from the trigger FIFO        38    ``take_entry``
``u_gate_window``                1     ``window_start``, ``warm_up_discard``    13    first cycle of a held entry
``u_gate_dispatch``              1     ``trigger_row``, ``trigger_number``,     34    ``dispatch``, core reset
                                       ``crossing_number``,
                                       ``first_after_bx_reset``
``u_gate_macro_input``           1     frame buffer write address and data      40    ``write_moved``
``u_gate_capture``               4     read data at each macro, on clk_up       128   ``capture_enable`` of the macro
``u_gate_queue``                 4     one uplink queue word each, on clk_up    128   ``read_captured`` with the write pointer
                                                                                      at the word
``u_gate_reply`` (uplink)        1     ``reply_held``, on clk_up                32    free word slot between frames with
                                                                                      ``reply_seen_low``
================================ ===== ======================================== ===== =========================================

The FIFO gates act at the edges of writes and pops:

* A write into an empty receive FIFO opens the gate of the word at the write
  pointer. At the next edge ``head_load`` opens the head gate and the word
  moves to ``read_data``.
* A write and a pop in one cycle open the word gate and the head gate at the
  same edge. The head register takes the word at the read pointer.
* A write into the slot that is being popped while 12 words are stored opens
  both gates at one edge. The head register still takes the old word, since
  both registers sample at that edge.
* A core reset clears the pointers and the count, and the storage and head
  words keep their content as in release 1.1. A trigger FIFO entry is written
  only on ``write_accept``, which stays low while the write side is cleared by
  ``bx_reset_n`` or by the core reset seen on clk_bx, so each reset alone and
  both together leave the entries as release 1.1 did.

Between frames ``merge_word`` follows the head word of the group at
``group_index``, so its gate stays open for the edge after the trailer and
for the edge after any head register load (``head_changed``, which resets to
1 because a core reset moves ``group_index`` to 0). Over one frame the merger
gates open as follows:

================================= =============================================
cycle of the frame                gates open at the following edge
================================= =============================================
``frame_start``                   ``u_gate_frame``, ``u_gate_metadata_head``
``HEADER``                        ``u_gate_lost``, ``u_gate_merge_word``
each ``BLOCK`` cycle              ``u_gate_merge_word``, ``u_gate_crc`` once a
                                  word has been taken
``TRAILER``                       ``u_gate_previous``, ``u_gate_merge_word``,
                                  ``u_gate_crc``
first cycle after the trailer     ``u_gate_merge_word``, ``u_gate_crc``
================================= =============================================

The frame buffer's macro input registers follow ``frame_write_data`` and the
write pointer one edge later, so their gate takes the merger's
``merge_word`` enable delayed by one edge (``write_moved``, which resets to
1). The read data of a macro changes only at an edge that reads it, so each
capture register is clocked in the cycle after a read of its own macro. Its
enable is the macro's read enable delayed by one clk_up edge in a flip-flop
without reset (``capture_enable``). A core reset stops clk_up one edge after
``up_rst_n`` falls, and a word read just before the reset must still be
captured at that edge, as in release 1.1.

The uplink's reply gate leaves out ``reply_valid``. It is a clk_core
register, and in simulation it changes in the same step as the clk_up edge,
so the hold multiplexer keeps that choice.

The reset and data synchronizers, the divider, the crossing counter with the
trigger entry register, the downlink decoder and the clk_bx request fields of
the configuration registers stay on the free clock. So do the state machines,
the pointers and counters, the flags that fall (``merge_valid``,
``reply_valid``, ``acknowledge``, ``trigger_valid``), the frame buffer's space
accounting, which follows the read pointer in every cycle, its capture
enables, and the uplink output halves, which change in most cycles at the
operating point.

While ``scan_enable`` is high every gate is open, and the gated registers
without a hold multiplexer load their functional input at every edge. Stored
FIFO words, the merger's metadata and the frame fields are overwritten, so
the frames built from them and ``uplink_data`` differ from release 1.1. This
is expected, and the top is compared with release 1.1 only with
``scan_enable`` low.

Size
----

We count the synthesized netlists of both levels by unit in
``cell_counts.rst``. ``python3 scripts/cell_table.py`` writes that file from
the synthesis statistics after ``make synth-group synth-top`` and fails when a
report or a unit is missing. The plan estimated about 14,000 cells per
partition and 10,000 at the top, 66,000 in all. Synthesis, with
``STRAWS_PER_GROUP`` at its largest value of 12, gives:

========== ======== ============ ========== ===========
level      planned  synthesized  flip-flops SRAM macros
========== ======== ============ ========== ===========
partition  14,000   5,096        1,017      4
top        10,000   18,032       3,308      4
block      66,000   38,416       7,376      20
========== ======== ============ ========== ===========

These are standard cells, with the macros counted apart (``cell_counts.rst``
counts them among its cells). No function was
added or left out to come near the estimates, and the floorplans were sized
from the synthesized netlists instead.

The partition keeps its history in the four ring macros (12 cells with their
tie cells), so its 1,017 flip-flops are those of the hit capture and the
window pipeline. Its largest units are the hit packer (2,416 cells) and the
edge finder (1,565 cells), and the whole partition comes to about a third of
its estimate.

The top comes to nearly twice its estimate because its FIFOs are built from
flip-flops. The trigger FIFO holds 16 entries of 39 bits and each of the four
receive FIFOs 12 words of 32 bits, 2,160 bits in all, each with its write
enable and its share of a read multiplexer. These five FIFOs take 12,845
cells, 71% of the top and more than its whole estimate. Tie cells play no
part (27 at the top). Both counts include the buffers of the synthesized
netlist (1,480 at the top, 434 in the partition), most of which the floorplan
stage removes before placement.

Floorplan and clocking as built
-------------------------------

Every size below follows from the constants of the floorplan, power grid and
clock tree scripts of each level (``flow/straw_group`` and
``flow/jodhpur_src``). Cells stand on a site of 0.48 um in rows of 3.78 um.

Partition
~~~~~~~~~

============== =================== =============================================
item           value               derivation
============== =================== =============================================
width          1,519.68 um         2 x 702.83 um (two 256x32 rings) + 74 um north
                                   gap + 2 x 20 um halo = 1,519.66 um, rounded up
                                   to the site
south strip    41.58 um            the 40 um cell-free strip rounded up to
                                   11 rows
core           111 rows, 419.58 um 110,441 um2 of cells (flip-flops at the area
                                   of their scan equivalents) at 52%, plus the
                                   rows that the rings and halos take
north row      3.78 um             one row kept free under the north pins, which
                                   would block the rail vias
height         464.94 um           41.58 + 419.58 + 3.78 um
============== =================== =============================================

Two 256x32 rings stand along the north edge in R0 and flush with the core
(y = 461.16 - 136.97 = 324.19 um), ring1 to the west and ring2 to the east,
73.81 um apart. The third 256x32 (ring0, west) and the 256x16 (ring3, east)
stand in MX on the south strip at y = 41.58 um and leave a gap of 356.53 um
for ``hit_capture``. Every ring turns its pin edge to the logic band between
the rows. The script asks for x positions on the site grid (20.16, 796.80 and
1,079.52 um) and ``place_macro`` puts each ring 0.08 um further east, at
20.24, 796.88 and 1,079.60 um. Rows keep a 20 um halo on every side of a ring.
The strip holds no cells, so that the hit inputs under the south rings run
east or west in it to the gap on Metal3 and Metal5. The B_DOUT capture
registers are placed along each ring's pin edge, because the read access alone
is 5.3 to 5.5 ns at the slow corner.

The 108 hit pins are on Metal2 along the south edge, one in each of 108 equal
slots of 1,519.68 / 108 = 14.07 um, bit 0 at x = 7.20 um and bit 107 at
1,512.48 um. The other 77 pins are on Metal2 along the north edge, 0.96 um
(two sites) apart and centred on the north gap, from 723.36 to 796.32 um. That
row of 72.96 um just fits the 73.81 um gap. ``clk_core`` is at 750.24 um and
``clk_bx`` at 751.20 um.

Top
~~~

============== ======================= =========================================
item           value                   derivation
============== ======================= =========================================
partition      1,544.64 um             1,519.68 um + a channel of at most 25 um,
pitch                                  rounded down to the site
channel        24.96 um                1,544.64 - 1,519.68 um
width          6,173.76 um             2 x 10.08 um margin + 3 x 1,544.64 +
                                       1,519.68 um
strip          30.24 um                8 rows under the partitions
band           223.02 um               above the partitions, 495.18 to 718.20 um
height         718.20 um               30.24 + 464.94 + 223.02 um = 190 rows,
                                       8.6:1
core           x 10.08 to 6,163.68 um, one row in from the south and north
               y 3.78 to 714.42 um     edges
============== ======================= =========================================

The partitions stand in R0 at y = 30.24 um and x = 10.08, 1,554.72, 3,099.36
and 4,644.00 um, group 0 to the west, so that each stands over its own hit
pins. The core covers the whole outline, so that the TopMetal2 straps cross the
partitions. Rows under the partitions and in the channels are cut away.

The strip under the partitions is there for the hit port buffers. Placement
gives every input port a buffer, and without rows under the partitions the 432
hit buffers would land in the channels or the band, far off the straight
30 um path from a pin to the partition pin above it. The strip keeps six rows
(3.78 to 26.46 um, the seventh is the partitions' halo), and each hit buffer
is placed at y = 15.12 um right under its pin. The first TopMetal2 pair runs
over the strip and feeds its rows through short TopMetal1 stubs, because no
other strap reaches them.

Rows keep a halo of 20 um beside every block and one row above and below it.
Above the partitions cells start two rows up, at 502.74 um, to leave access to
the partitions' north pins, and under the frame buffer macros 20 um down, for
theirs.

The frame buffer macros (four 256x32, R0) stand flush with the core's north
edge at y = 718.20 - 3.78 - 136.97 = 577.45 um, with their pins facing down.
They are in pairs at the west and east ends of the band, 40 um apart within a
pair, which the site grid makes 39.73 um:

========== ========== =========================================
macro      x (um)     derivation
========== ========== =========================================
g_macro[0] 10.08      the margin
g_macro[1] 752.64     10.08 + 702.83 + 40 um, rounded down to the site
g_macro[2] 4,717.92   6,173.76 - 10.08 - 2 x 702.83 - 40 um, rounded down
g_macro[3] 5,460.48   6,173.76 - 10.08 - 702.83 um, rounded down
========== ========== =========================================

The middle of the band between the pairs' halos (1,475.47 to 4,697.92 um)
keeps the band's full height for the top's logic, where the trigger path and
the merger meet the north pins. Under each pair, 54.71 um of rows remain
(502.74 to 557.45 um). The units are held in regions at a density of 0.65,
the trigger path at 0.6, and global placement fills a bin to 0.7 at most. Each
receive FIFO stands over its partition's ``clk_core`` pin, or at the nearest
end of the middle where a pair covers that pin. The trigger path (downlink
decoder, crossing counter, trigger FIFO, sequencer, configuration registers,
clock control, uplink framer) takes the north 65% of the middle, and the
merger with its CRCs and the frame buffer control the south 35%. The registers
that capture the macros' read data are left free to sit at the macros.

Each of the 432 hit pins is on Metal2 on the south edge right under the
partition pin that it feeds, ``hit_data[108g+b]`` under bit b of group g
(``hit_data[0]`` at x = 17.28 um, ``hit_data[431]`` at 6,156.48 um). The other
58 pins are on Metal2 on the north edge, 0.96 um apart and centred on the
middle of the block (3,086.88 um), from 3,059.52 to 3,114.24 um, with the
clocks in the middle. The integration notes give their order.

Power grid
~~~~~~~~~~

========== ========== ============================================= ===========
level      layer      straps                                        pitch
========== ========== ============================================= ===========
partition  Metal1     rails, 0.44 um                                every row
partition  Metal5     1.6 um, over the rings to their Metal4 pins   25 um
partition  TopMetal1  VDD and VSS pairs, 2.2 um wide, 2.0 um apart, 75.6 um
                      one pair centred on the north gap, supply
                      pins
top        Metal1     rails, 0.44 um                                every row
top        Metal5     1.6 um, over the frame buffer macros          25 um
top        TopMetal1  pairs, 2.2 um wide, 2.0 um apart              75.6 um
top        TopMetal2  pairs, 10 um wide, 6 um apart, east to west   40 um
========== ========== ============================================= ===========

Metal5 straps cross every macro to reach its Metal4 ``VDD!``, ``VDDARRAY!``
and ``VSS!`` pins. The TopMetal2 straps are wider than 5 um, so the two
straps of a pair stand 6 um apart to keep the kit's 5 um rule for lines that
run side by side for over 50 um (TM2.bR). Between pairs there are
40 - 2 x 10 - 6 = 14 um. The first strap is centred 5.0 um above the core's
south edge (3.78 to 13.78 um) and its partner runs from 19.78 to 29.78 um, so
18 pairs fit the core, the last ending at 709.78 um. All 36 straps run out to
both edges. The partitions' TopMetal1 pins span y = 71.60 to 491.62 um in the
top and are crossed by 21 of them. The 3% static drop is shared as 2.0% inside
a partition and 1.0% in the top, measured from the east and west strap ends,
because the drops of the two levels add. The drops measured on the routed
layout are given in the README.

Routing layers
~~~~~~~~~~~~~~

========== ================= ======================= ========================
level      signals           clock nets              power
========== ================= ======================= ========================
partition  Metal2 to Metal5  Metal3 to Metal5        Metal1, Metal5, TopMetal1
top        Metal2 to         Metal4 to TopMetal1     Metal1, Metal5, TopMetal1,
           TopMetal1                                 TopMetal2
========== ================= ======================= ========================

The partition's abstract blocks Metal1 to TopMetal1 over its whole outline,
so the top crosses a partition only on TopMetal2, which carries power. Top
signals between the band and the hit pins use the channels and the strip.
Tracks are at 0.48 x 0.42 um on Metal1 to Metal5, 2.28 um on TopMetal1 and
4.0 um on TopMetal2 at both levels.

Clock trees
~~~~~~~~~~~

Every tree starts at its root mux in ``clock_control`` (``u_clk_core_mux``,
``u_clk_bx_mux``, ``u_clk_up_mux``), which passes ``scan_clk`` in shift mode.
``scan_clk`` reaches the three muxes through one buf_8 at its pin.
The partition builds its own trees from its clock pins with a buf_16 root,
buf_8 and buf_16 stages, clusters of at most 8 sinks within 100 um and
buffers at most 200 um apart. The top builds its trees in three parts:

* Trunks. clk_core and clk_bx each have a buf_16 head at the root mux, which
  drives four buf_16 trunk buffers on a line 12 um above the partitions
  (y = 507.18 um). Each trunk buffer drives one partition clock pin. The two of
  the west half stand at the middle of the west pins, x = (760.32 +
  2,304.96) / 2 = 1,532.64 um, and the two of the east half at the mirror
  point, 4,641.12 um. The wire from a trunk buffer to its pin is 772.32 um in
  the west half and 752.88 or 791.52 um in the east half, because the pin is
  9.6 um west of the centre of every partition.
* Taps. The top's own registers of each clock are cut into clusters at most
  450 um wide along the band, and each cluster gets a buf_8 tap at its centre.
  A tap within 1 mm of the root hangs on the trunk head, and a farther one on
  the trunk buffer of group 0 or group 3 on its side. clk_up has no trunk. Its
  buf_16 head stands at the root, and its far taps hang on a branch buffer at
  the trunk buffer's place in each half. The tree builder then builds each
  tap's leaves with buf_4 and buf_16, clusters of 8 within 50 um and buffers
  at most 150 um apart.
* SRAM taps. Every clock pin of the frame buffer (port A on clk_core, port B on
  clk_up) has a buf_8 tap of its own 25 um below it. The clk_up divider
  register has a buf_4 tap at the root, ahead of the other clk_core
  registers, because its clock-to-output and the clk_up mux come on top of the
  clk_up tree. Its clock pin is a through pin of the clk_up tree and is not
  counted in clk_core's skew. It leads the clk_core registers by 2.1 ns at
  slow. Its data input, from the divider's run synchronizer, is timed with
  that lead.

Trunk and tap nets are routed with the default width. A double width and
spacing rule on them was tried, and the detailed router then reported their
routed pieces unconnected on its next incremental pass (DRT-0206), so the
rule was dropped. Placement estimates clock wires at 0.8 ohm and 0.16 fF per
um and signal wires at 0.24 fF per um, 1.4 times the platform's figure.
Delay cells (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd1_1`` or ``sg13g2_buf_2``, at most 16 a place) only add
delay, so each clock's target at the slow corner is the latest of the groups
it balances, and every other group is delayed to within 0.04 ns of it:

============================ ==================================================
group                        target (mean arrival)
============================ ==================================================
clk_bx partition pins and    the latest of the partitions' clk_bx registers
top clusters                 (pin arrival plus the partition's insertion from
                             its timing view) and the top's clk_bx clusters
clk_core partition pins and  the latest of the partitions' clk_core
top clusters                 registers, the top's clk_core clusters and the
                             latest clk_up cluster less 0.15 ns
clk_up clusters              the later of the clk_core target and the latest
                             clk_up cluster
frame buffer clock pins      0.25 ns ahead of the target of their clock
``uplink_clk`` pin           top's clk_up registers plus 1.2 ns
============================ ==================================================

The delay cells of a partition pin stand 10 um above it, those of a cluster
in front of its tap. The ECO stage repeats the balance once on the extracted
layout, adding cells only where a group lags its target by more than 0.1 ns.
Before that it gives any tree buffer over the fanout limit of 8 a copy on
the same input net, which takes half of its loads, so the tree keeps its
depth.

The insertion delay from a block pin is limited to 5.1 ns and to 2.7 ns inside
a partition. We split it as follows:

========== ===================== ================ ========
clock      block pin to          inside the       sum
           partition pin         partition
========== ===================== ================ ========
clk_core   2.0 ns                2.5 ns           4.5 ns
clk_bx     1.0 ns, every corner  2.5 ns           3.5 ns
========== ===================== ================ ========

The clk_core split leaves 0.6 ns for the 5% late derate (0.23 ns on 4.5 ns)
and the timing views (design review, finding R9). The clk_bx trunk budget is taken off the partition's hit
input window (design review, finding S5), so the partition's ``hit_data``
inputs carry 8.0 ns maximum and 0.0 ns minimum input delay against its own
clock pin, and hold inside the partition covers the trunk. The top's registers
are balanced to the partitions' registers and so share their budget. clk_up
has no partition part, and its registers meet the top's clk_core registers.
Skew is held to 0.6 ns in a partition and 0.8 ns flat. The insertion delays
of the routed layout at each corner are given in the integration notes.

The constraints of both levels carry the uncertainties of the Clocks table,
which are 3% of each period for setup and 0.05 ns for hold, and a derate of
0.95 early and 1.05 late on cell and net delays.

Budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port other than ``hit_data`` is registered at the partition
edge. A path between the levels runs from a register, through up to 2.4 mm of
wire, to a register. We give each level half of the clk_core period (3.6 ns).
The top's half covers its register, the buffered wire and the 0.8 ns flat
skew, about 2.8 ns at the slow corner. The ports on clk_bx take the same
3.6 ns, which is far more than they need. An input changes no sooner than
0.2 ns after the clock, and an output holds for 0.2 ns after it. These budgets
hold in the partition's own sign-off:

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
