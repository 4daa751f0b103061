Jodhpur-SRC design review
=========================

The plan of Jodhpur-SRC was reviewed before design work by working concrete
cases through it: traffic at full occupancy, the limits of the latency and the
buffers, resets and mode changes, and the timing and power budgets across the
levels. A second review followed once the specification was written. Every
fault below was shown with a failing case. The specification now holds the
fix, and the last column names the testbench run or flow run that covers it.
A run marked *planned* does not exist yet. Whether a run passes is shown by
the sign-off report, not here.

Top-level runs are runs of ``tb/jodhpur_src_tb.sv`` (top bench) and partition
runs are runs of ``tb/straw_group_tb.sv`` (partition bench), both started by
``signoff run --only bench`` with the plusargs shown.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One trigger at full occupancy with 4 credits per group, where the merger
       takes blocks in group order. Group 3 waits for credits until about
       cycle 34, so the 19-cycle bound fails for groups 1 to 3.
     - high
     - Each group has a 12-word receive FIFO in the top. The sequencer
       dispatches only when every group has 6 unreserved words, so a
       dispatched group never waits. The bound is taken at the partition's
       ``group_last``.
     - Partition bench ``+test=workload``, ``FIGURE dispatch_latency_cycles``
       at most 19. Top bench ``+test=burst`` with an assertion that
       no receive FIFO overflows (planned).
   * - R2
     - Latency 200 with the frame buffer nearly full, or one trigger per
       crossing. Dispatch is paced by the merger or the uplink, a trigger waits
       more than the 56 crossings before row t is rewritten, and it reads
       another crossing's hits with good parity.
     - high
     - Each FIFO entry carries the crossing count of its trigger. The count
       is also brought into clk_core as a Gray count, and a trigger whose
       window would be rewritten before its third read is discarded and
       counted. This also keeps port A and port B off the same row.
     - Top bench ``+test=latency_limits``, with a full frame buffer and
       trigger bursts at latency 8 and 200. Every frame's hits are checked
       against the model, and every discarded trigger must show in the lost
       count and as a gap (planned).
   * - R3
     - Crossing-counter reset every 3,564 crossings. An 8-bit ring row that
       jumped from 235 to 0 made every trigger of the next L crossings read
       the wrong rows (5.6% of triggers at latency 200).
     - high
     - The ring row is the low byte of the free-running crossing count, which
       only ``bx_reset_n`` clears. The command clears only the 12-bit crossing
       number. After ``bx_reset_n`` triggers are discarded for L + 3
       crossings.
     - Top bench ``+test=counter_reset``, with periodic crossing-counter
       resets in mid-traffic and triggers on both sides of each reset, checked
       against the model (planned).
   * - R4
     - Hit inputs under the south macro row. Metal1 to Metal4 are blocked over
       the macros and Metal5 is horizontal and carries straps, so about 84 of
       the 108 hit bits had no path to the logic band.
     - high
     - The south row is one 256x32 (west) and the 256x16 (east) with a 300 um
       gap for ``hit_capture``. The row stands 40 um above the partition edge,
       and that strip is kept free for east-west hit routing. The outline
       grows to about 6,175 x 1,025 um.
     - Partition flow run to global route with no overflow in the south
       strip, its congestion map and layout picture kept under ``runs/``
       (planned).
   * - R5
     - An idle word after every frame made a full frame 27 word slots, 78.5%
       of the uplink at 1 MHz instead of 75.6%.
     - medium
     - Idle words are sent only when no complete frame is waiting. Frames go
       out back to back, delimited by the header's type and word count.
     - Top bench ``+test=workload``, ``FIGURE uplink_load_pct`` between 74 and
       78 (planned).
   * - R6
     - Core reset alone with 5 triggers queued. Both FIFO pointers cleared,
       the trigger number restarted in the sequencer and the lost triggers
       were counted nowhere.
     - medium
     - The 13-bit trigger number is assigned at arrival on the clk_bx side,
       cleared only by ``bx_reset_n`` and carried through the FIFO, so every
       loss is a gap.
     - Top bench ``+test=core_reset`` and ``+test=bx_reset``, each reset alone
       in mid-traffic, with the trigger numbers after the reset accounting for
       every trigger sent (planned).
   * - R7
     - Back-to-back triggers at full occupancy. One merger word per cycle and
       the uplink cannot take a window every 6 cycles at the top (26 cycles a
       frame in the merger, 104 at the uplink).
     - medium
     - Stated as a property of the top, with the requirement unchanged. A
       group accepts a window every 6 cycles, the receive FIFOs take two
       windows per group at that rate, and then the merger sets the pace. Full
       frames are sustained up to 1.32 MHz by the uplink.
     - Partition bench ``+test=workload``, ``FIGURE window_interval_cycles``
       at most 6. Top bench ``+test=burst``, dispatch paced by the
       merger with no loss until the trigger FIFO fills (planned).
   * - R8
     - TopMetal2 is horizontal in the kit and TopMetal1 vertical, so
       north-south TopMetal2 straps fed at the north and south edges would not
       cross the partitions' TopMetal1 supply pins.
     - medium
     - TopMetal2 straps run east-west across the partitions' TopMetal1 pins
       and are fed at the east and west ends, which are the IR-drop sources.
     - Top power grid with ``check_power_grid`` clean, and the ``grid`` and
       ``ir`` checks of ``signoff run signoff/jodhpur_src.toml`` within 1.0%
       with those sources (planned).
   * - R9
     - 2.4 ns to the partition pin plus 2.7 ns inside equals the 5.1 ns limit
       exactly, so the 5% late derate at the slow corner takes insertion to
       5.36 ns.
     - medium
     - Budget 2.0 ns to the partition pin and 2.5 ns inside, which leaves
       0.6 ns.
     - Insertion-delay script at the slow corner, for each level and flat
       (planned).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - how the specification handles it
     - covered by
   * - S1
     - An 8-bit age check wraps, so a trigger that waited more than 256
       crossings passes it and reads rows of another crossing.
     - high
     - The FIFO entry carries the 12-bit crossing count, and the age is taken
       at dispatch at 12 bits against the synchronized 12-bit count. This is
       exact for waits under 3,840 crossings, while the buffers bound the wait
       to about 490.
     - Top bench ``+test=latency_limits`` at latency 200 with the frame buffer
       full, so that triggers wait longer than 256 crossings (planned).
   * - S2
     - The dense record cannot tell an empty straw from a straw hit in bin 0.
     - high
     - A straw that is not hit has first = 31 and last = 31 in the dense
       format, and the hit map in the group header names every hit straw.
     - Partition bench ``+test=formats``, and top bench ``+test=formats``
       (planned), with dense blocks that hold empty straws and straws hit in
       bin 0 only.
   * - S3
     - ``bx_reset_n`` clears core-side FIFO logic asynchronously, so a pointer
       can jump under logic that is still reading it.
     - high
     - Each side sees the other domain's reset through a two-flop
       synchronizer and holds itself in clear. A pointer is cleared only a
       fixed number of its own cycles after its reset asserts, once the other
       side has stopped using it.
     - Top bench ``+test=bx_reset``, ``+test=core_reset`` and
       ``+test=both_resets``, with resets of minimum length in each cycle of a
       trigger transfer (planned). The ``crossings`` check of
       ``signoff run signoff/jodhpur_src.toml`` (planned).
   * - S4
     - ``core_reset_n`` acting as a reset of the divider can cut a high phase
       of clk_up and put a runt pulse on ``uplink_clk``.
     - medium
     - The divider's run signal is a synchronous two-flop copy of
       ``core_reset_n`` applied at the divider's D input, so every high phase
       lasts one full clk_core period and the clock stops low.
     - Top bench ``+test=core_reset`` measures every high phase of
       ``uplink_clk`` (planned). Pulse-width slack in the ``slack`` check at
       the top (planned).
   * - S5
     - The partition's hit inputs were timed with the block's input delays
       only, so hold inside the partition had no room for the top's clk_bx
       trunk latency.
     - high
     - The partition's input delays are the block's less the trunk latency at
       each corner, and hold is repaired inside the partition.
     - Hold at every corner in the ``slack`` check of
       ``signoff run signoff/straw_group.toml``, and the flat timing script
       across both levels (planned).

Cases that were worked through and hold as planned:

* the sparse and dense formats and the limit of 5 data words per group
* frames of 6 to 26 words and the 39 full frames in the frame buffer
* 108 hit bits and 4 parity bits per ring row
* the margin between write and read at latency 8
* the SRAM read path (5.25 to 5.57 ns clock to output at the slow corner)
* SRAM input hold of about 1 ns against the 10% hold-buffer budget
* the partition area at 52% utilization
* the north pin count against the 74 um gap and the 25 um channels
* the split of the IR drop and the TopMetal2 spacing rule
* scan shift with every chain on one tree

Two subjects were not examined, and we keep them open: the time that CI takes,
and the relative timing of the clk_bx and clk_core trees in scan shift.
