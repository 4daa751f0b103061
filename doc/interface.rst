Jodhpur-SRC interface
=====================

``jodhpur_src`` takes the hits of 48 straws and a two-bit downlink on clk_bx and
sends event and reply frames on a 16-bit uplink with its own forwarded clock.
Inside it, four copies of ``straw_group`` each hold the hits of 12 straws and
answer every dispatch with one group block. The formats, the pipeline and the
reset behaviour are defined in the specification, and section names below refer
to it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 14 55

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 137.5 MHz (7.272 ns)
   * - ``clk_bx``
     - in
     - 1
     -
     - crossing clock, 40 MHz (25.0 ns), asynchronous to clk_core
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 25 MHz (40.0 ns), used only while ``scan_mode`` is 1
   * - ``core_reset_n``
     - in
     - 1
     - asynchronous assertion
     - resets the clk_core and clk_up domains, active low
   * - ``bx_reset_n``
     - in
     - 1
     - asynchronous assertion
     - resets the clk_bx domain, active low
   * - ``hit_data``
     - in
     - 432
     - clk_bx
     - hits of crossing k, sampled at crossing k. Straw s uses bit 9s+b for
       drift-time bin b (0 to 7) and bit 9s+8 for its HT bit.
   * - ``downlink_data``
     - in
     - 2
     - clk_bx
     - bit 1 is the trigger line, bit 0 the command line (idles at 0)
   * - ``uplink_data``
     - out
     - 16
     - uplink_clk
     - frame and idle words as halves, high half first. It is 0 during
       ``core_reset_n``.
   * - ``uplink_clk``
     - out
     - 1
     -
     - clk_up forwarded (68.75 MHz). It can still rise at the first or second
       clk_core edge after ``core_reset_n`` falls, with ``uplink_data`` already
       0, and is low from the third (from the fourth when the fall is too close
       to the first edge to be seen there).
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every tree root and bypasses the reset
       synchronizers
   * - ``scan_enable``
     - in
     - 1
     - static
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs, bit c for chain c
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs, bit c for chain c

Both data inputs are sampled at the rising edge of clk_bx, hits and downlink
bits of one crossing at the same edge. ``uplink_data`` changes after a rising
edge of ``uplink_clk`` and is taken by the serializer at the next rising edge.
Every half carries a defined value. Between frames the uplink carries idle
words, which are whole words of 0.

The operating modes are set by the two static scan inputs:

=============== ================= ==============================================
``scan_mode``   ``scan_enable``   mode
=============== ================= ==============================================
0               0                 functional (``func``)
1               1                 scan shift (``shift``), every tree on scan_clk
1               0                 scan capture, used by the tester only and not
                                  a signed-off mode
0               1                 not used
=============== ================= ==============================================

The chains are numbered as in the specification, section Scan. Chain c runs
from ``scan_in[c]`` to ``scan_out[c]``. Group g owns chains 3g to 3g+2, and the
top owns chains 12 to 15. In the RTL ``scan_out`` is tied to 0, because the
chains are inserted after synthesis.

Configuration registers
-----------------------

Registers are reached by command packets on ``downlink_data[0]`` (specification,
section Downlink) and answered by reply frames (section Reply frame).

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 7 30 34

   * - address
     - name
     - bits
     - reset
     - write
     - effect
   * - 0x00
     - latency
     - 7:0
     - 100
     - whole 16-bit value in 8 to 200, otherwise rejected
     - L for every trigger dispatched after the write
   * - 0x01
     - format
     - 1:0
     - 0
     - bits 1:0 taken, the rest ignored
     - ``config_format`` of all four groups
   * - 0x02
     - straw_mask0
     - 11:0
     - 0
     - bits 11:0 taken, the rest ignored
     - ``config_straw_mask`` of group 0, bit s masks straw s
   * - 0x03
     - straw_mask1
     - 11:0
     - 0
     - as straw_mask0
     - group 1
   * - 0x04
     - straw_mask2
     - 11:0
     - 0
     - as straw_mask0
     - group 2
   * - 0x05
     - straw_mask3
     - 11:0
     - 0
     - as straw_mask0
     - group 3
   * - 0x06
     - parity_errors
     - 15:0
     - 0
     - any value, which clears the count
     - count of group blocks whose header flags a ring parity error,
       cleared by any write (release 1.1)
   * - 0x07 to 0x3F
     - none
     -
     -
     - rejected
     - none, a read returns 0 with the rejected flag

Every register can be read and written. Unused bits read as 0. Every write or
read that reaches the registers gets exactly one reply frame, unless
``core_reset_n`` intervenes, and its value field holds the register after the
access, except for ``parity_errors`` (below). A crossing-counter reset gets
none. A write that is rejected for its latency
value is answered with the latency that stays in force. All registers return to
their reset values with ``core_reset_n`` and keep their values through
``bx_reset_n``.

Release 1.1 adds ``parity_errors`` at 0x06, which release 1.0 rejected like
0x07 to 0x3F. Nothing else at the ports differs between the releases.
Release 2.0 gates clocks inside the block and is release 1.1 at every port,
cycle for cycle, in functional mode. The sources after release 2.0 refuse a
trigger sampled at one of the last two clk_bx edges before ``core_reset_n``
rises, which both releases accepted. Nothing else at the ports differs.

The register counts group blocks, not frames. The merger takes the four group
headers of a frame together, at the clk_core edge at which it starts the
frame, and each header with any of its bits 26:24 (the parity flags of its
three window rows) at 1 counts once, so one event frame adds 0 to 4. The
register holds the new count one clk_core edge later, before the frame's first
word is written to the frame buffer. A block that waits in its receive FIFO
while the merger stalls is counted when its frame starts, and only then. The
count stops at 0xFFFF.

At the ports, a read's reply includes every flagged block of every event frame
that starts on the uplink before the reply frame, and none of a trigger whose
bit arrives after the reply frame has started. Frames in between may be
counted or not. After a write, the count holds no block of a frame that
started on the uplink before the write's reply frame, and every block of a
trigger whose bit arrives after that reply frame has started.

Inside the block, a read returns the count held at the clk_core edge at which
the access is carried out. Blocks counted at that edge are added to the
register but are not in the reply. A write of any value sets the count to 0,
and its reply carries 0 and the written bit set, never the rejected flag.

The masks and the format apply to a trigger at its dispatch, and all four
group blocks of one frame use the same settings. The latency is read earlier,
when the sequencer takes the trigger from the FIFO, because the window row is
computed from it then. Its age is judged at dispatch. A trigger that waits
across two writes can therefore combine the old latency with a new mask. The frames switch from the old value to the
new one once, in trigger order. Every event frame that starts on the uplink
before the write's reply frame uses the old value, and every trigger whose bit
arrives after the reply frame has started uses the new one. Frames in between
may use either. The window row t in each group header shows which latency a
frame used.

Partition ports
---------------

Every port of ``straw_group`` is registered at the partition edge. The clocks
are the roots of the top's trees and the resets come from the top's reset
synchronizers, so both resets assert asynchronously and release at a clock edge
of their own domain.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock (scan_clk in shift mode)
   * - ``clk_bx``
     - in
     - 1
     -
     - crossing clock (scan_clk in shift mode)
   * - ``core_reset_n``
     - in
     - 1
     - clk_core
     - resets the window pipeline and the outputs, active low
   * - ``bx_reset_n``
     - in
     - 1
     - clk_bx
     - resets the hit capture, active low. The ring is not written while it
       is low.
   * - ``hit_data``
     - in
     - 108
     - clk_bx
     - hits of straws 12g to 12g+11, straw s of the group at bits 9s+8 to 9s
   * - ``crossing_row``
     - in
     - 8
     - clk_bx
     - ring row for the hits sampled at the same edge
   * - ``trigger_valid``
     - in
     - 1
     - clk_core
     - dispatch request
   * - ``trigger_row``
     - in
     - 8
     - clk_core
     - window start row t, taken with the dispatch
   * - ``trigger_ready``
     - out
     - 1
     - clk_core
     - 1 while the partition can take a dispatch (a level)
   * - ``config_straw_mask``
     - in
     - 12
     - clk_core
     - straw mask, taken with the dispatch
   * - ``config_format``
     - in
     - 2
     - clk_core
     - format select, taken with the dispatch
   * - ``group_valid``
     - out
     - 1
     - clk_core
     - 1 for every word of a group block
   * - ``group_last``
     - out
     - 1
     - clk_core
     - 1 with the last word of a group block
   * - ``group_data``
     - out
     - 32
     - clk_core
     - group header, then the data words
   * - ``scan_enable``
     - in
     - 1
     - static
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - scan_clk
     - chain 0 on the clk_bx tree, chains 1 and 2 on the clk_core tree (top
       chains 3g to 3g+2). ``scan_out`` is tied to 0 in the RTL.

A dispatch is taken at a clk_core edge at which ``trigger_valid`` and
``trigger_ready`` are both 1. That edge is cycle 0 of the window (specification,
section Window processing), and ``trigger_row``, ``config_straw_mask`` and
``config_format`` are taken at it. They are not read at any other edge.

``trigger_ready`` is 0 while ``core_reset_n`` is 0 and becomes 1 within two
clk_core edges after the release. It is a level, not a pulse. After a dispatch
it is 0 at the next five edges, 1 again at the sixth, and stays 1 until the
next dispatch, so ``trigger_valid`` held at 1 gives a dispatch every 6 cycles.
``trigger_valid`` while ``trigger_ready`` is 0 has no effect. The top raises
``trigger_valid`` after its own dispatch and holds it until the edge at which
all four groups have ``trigger_ready`` at 1, so it is taken by all four at
the same edge, at most 5 cycles after it rose.

Every dispatch gives one group block of 1 to 6 words, in dispatch order. Its
words come in consecutive cycles with ``group_valid`` at 1, the group header
first, and ``group_last`` is 1 with the last word only. A header-only block has
``group_valid`` and ``group_last`` at 1 in the same cycle. The last word is on
the port 13 cycles after the dispatch edge at the latest (specification,
section Window processing). While ``group_valid`` is 0,
``group_last`` and ``group_data`` are 0. There is no flow control on the output,
because the top reserved room for the block at dispatch.

At every rising edge of ``clk_bx`` with ``bx_reset_n`` at 1 the partition takes
``hit_data`` and ``crossing_row`` and writes the row one cycle later. Ring
contents are kept through both resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A trigger and the last CRC bit of a crossing-counter reset in the same
       crossing m
     - The trigger gets N(m), the count before the reset. A trigger at m+1
       gets N = 0.
   * - Configuration write while windows are in flight or triggers are queued
     - Windows already dispatched finish with their old settings. Queued
       triggers take the masks and format present at their dispatch and the
       latency present when the sequencer took them. The switch is
       bounded by the reply frame as described under Configuration registers.
   * - Read and write on one ring row
     - Never at the same time. The age rule leaves at least 2 crossings
       (50 ns) between the top's dispatch and the next write of row t, and
       row t is read at most 6 clk_core cycles (44 ns) after it. Rows t+1 and
       t+2 are read in the next two cycles and are rewritten later than row t.
   * - Read and write on one frame-buffer row
     - Never. A row is written only into space that the uplink has already
       read, and is read only after its frame is complete.
   * - Trigger FIFO full
     - The trigger is refused and keeps its trigger number, so it shows as a
       gap and in the lost count of the next event frame. The write side sees
       a freed entry two to three crossings after the pop.
   * - Frame buffer or receive FIFO without room for one more window
     - Dispatch waits, and triggers wait in the trigger FIFO. No frame is cut
       or overwritten. Triggers are then lost only by a full trigger FIFO or by
       the age rule, and both are counted.
   * - Trigger in the first L + 3 crossings after ``bx_reset_n``
     - Numbered and discarded at dispatch. The first frame after the reset
       counts it through its own trigger number.
   * - Configuration packet while the previous request is still in its
       handshake
     - Dropped with no effect and no reply. A request stays in its handshake
       only while the previous reply waits for the uplink, so packets whose
       last CRC bits are 40 crossings or more apart are never dropped.
   * - Crossing-counter reset while a configuration request is busy
     - Acts normally, because it needs no handshake.
   * - Packet with a wrong CRC, or command 11
     - Ignored, no reply. The decoder hunts for a start bit from the next
       crossing on.
   * - Write followed by a read of the same register
     - Requests are carried out in packet order, so the read returns the
       written value.
   * - Write of ``parity_errors`` at the same clk_core edge at which group
       blocks are counted (release 1.1)
     - The write clears first and the blocks are counted after it, so the
       register holds their number (1 to 4). The reply carries 0.
   * - Read of ``parity_errors`` at the same clk_core edge at which group
       blocks are counted (release 1.1)
     - The reply carries the count before that edge, and the register holds
       the sum, or 0xFFFF once the sum passes it.
   * - Reply frame and event frames waiting together
     - The reply frame is sent at the next frame boundary, before every
       waiting event frame. Only one reply can wait, because a new request is
       not carried out until the previous reply has been taken.
   * - ``trigger_valid`` while ``trigger_ready`` is 0 (partition)
     - Ignored. Nothing is registered.

Resets at the ports
-------------------

Each row gives what becomes of a transfer or a store when a reset asserts. The
minimum reset lengths are in the specification, section Resets, and every case
holds for a reset of that length or longer.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - transfer or store
     - ``bx_reset_n`` alone
     - ``core_reset_n`` alone
     - both
   * - trigger bit on the downlink
     - ignored while the reset is low, not numbered
     - refused and numbered when sampled while the pin is low
     - ignored, not numbered
   * - trigger not yet dispatched
     - lost and not counted in any trailer. The frames that come out form a
       prefix of the triggers in arrival order.
     - lost, visible as a gap in the trigger numbers
     - lost
   * - window dispatched to the partitions
     - finishes, and its frame is sent
     - lost
     - lost
   * - frame in the merger or frame buffer
     - sent
     - lost
     - lost
   * - frame being sent on the uplink
     - finishes
     - cut off, ``uplink_data`` goes to 0 and ``uplink_clk`` stops low
     - cut off
   * - command packet being received
     - lost
     - completes. A crossing-counter reset acts, and a write or read that
       completes while the reset is seen on clk_bx is dropped.
     - lost
   * - configuration request in its handshake
     - carried out and answered, or dropped with no reply, never in part
     - lost with no reply
     - lost with no reply
   * - reply frame waiting
     - sent
     - lost
     - lost
   * - configuration registers
     - kept
     - reset values
     - reset values
   * - crossing count, crossing number, trigger number
     - cleared
     - kept and running
     - cleared
   * - ring contents
     - kept
     - kept
     - kept
   * - first event frame afterwards
     - status bit 18, lost count = own trigger number
     - status bit 17, lost count 0
     - status bits 17 and 18, lost count = own trigger number, also when the
       bx reset lies wholly inside the core reset

After a release the ports take new transfers as follows:

* ``bx_reset_n``. Crossing 0 is the first rising edge of clk_bx after the pin
  rises. The trigger bit of crossing 0 is numbered 0 and refused, because the
  write side of the trigger FIFO is still in its clear. From crossing 1 on
  triggers are taken. A start bit at crossing 0 begins a packet. The hits of
  crossings 0 and 1 are not written to the rings, which the warm-up rule
  never reads. Triggers in the warm-up are discarded as above.
* ``core_reset_n``. ``uplink_clk`` starts again within 4 clk_core cycles, and
  the first half is the high half of an idle word or a frame. A trigger, or
  the last CRC bit of a write or read packet, in the first 4 crossings after
  the pin rises may still be refused or dropped. Later ones are taken. Each
  partition's ``trigger_ready`` rises within two clk_core edges.
* Both. The rules of both apply, and the first event frame carries bits 17
  and 18.

Inside a partition, ``core_reset_n`` alone loses the windows in its pipeline
and holds ``trigger_ready``, ``group_valid``, ``group_last`` and ``group_data``
at 0. ``bx_reset_n`` alone stops the ring writes and leaves windows in flight
untouched.
