Jodhpur-SRC design review
=========================

The plan of Jodhpur-SRC was reviewed before design work by working concrete
cases through it: traffic at full occupancy, the limits of the latency and the
buffers, resets and mode changes, and the timing and power budgets across the
levels. A second review followed once the specification was written, and the
implementation added a few findings of its own. Every fault below was shown
with a failing case, and the specification now holds the fix.

The last column names the run that covers each finding and what that run
checks. Top runs are runs of ``tb/jodhpur_src_tb.sv`` (top bench) and
partition runs are runs of ``tb/straw_group_tb.sv`` (partition bench), both
started by ``signoff run --only bench`` with the ``+test`` shown. Every top run
compares each event frame with the reference model, word by word, and accepts
a lost trigger only with a cause (warm-up, reset, full FIFO or age). Every
partition run compares each group block with the model. All of these benches
pass on the current RTL. A physical run marked *not run yet* is planned but has
no result, and a case marked *not covered yet* has no run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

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
     - Partition ``workload``, where ``FIGURE dispatch_latency_cycles`` is 13
       (limit 19). The assertion ``receive_fifo_overflow`` in
       ``rtl/top/receive_fifo.sv`` is live in every top run, and ``burst``
       and ``workload`` fill every receive FIFO to its 12 words. The
       assertion ``dispatch_to_accept`` in the sequencer holds the wait from
       dispatch to the groups' accept to 6 cycles in every top run, which
       with the partition's 13 cycles keeps the bound of 19.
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
     - Top ``frame_buffer``. The frame buffer is filled at latency 8, then
       bursts come at latency 200 with the buffer full and into an empty
       buffer. Every delivered frame must match the model for its own
       crossing, and every discarded trigger must show as a gap and in the
       next lost count.
   * - R3
     - Crossing-counter reset every 3,564 crossings. An 8-bit ring row that
       jumped from 235 to 0 made every trigger of the next L crossings read
       the wrong rows (5.6% of triggers at latency 200).
     - high
     - The ring row is the low byte of the free-running crossing count, which
       only ``bx_reset_n`` clears. The command clears only the 12-bit crossing
       number. After ``bx_reset_n`` triggers are discarded for L + 3
       crossings.
     - Top ``counter_reset`` has ten crossing-counter resets at latency 200,
       with triggers in the crossings just before, at and after the last CRC
       bit. It checks the crossing number and the hits of every frame. Top
       ``resets`` checks that triggers at k = L + 2 are discarded and at
       k = L + 3 are taken.
   * - R4
     - Hit inputs under the south macro row. Metal1 to Metal4 are blocked over
       the macros and Metal5 is horizontal and carries straps, so about 84 of
       the 108 hit bits had no path to the logic band.
     - high
     - The south row is one 256x32 (west) and the 256x16 (east) with a gap for
       ``hit_capture``. The row stands 40 um above the partition edge, and
       that strip is kept free for east-west hit routing.
     - Run ``group_route_04``: global route with no overflow anywhere
       (27.4% of the resources), detailed route with no marker, and the hit
       nets in the south strip visible in ``runs/group_route_04.png``.
   * - R5
     - An idle word after every frame made a full frame 27 word slots, 78.5%
       of the uplink at 1 MHz instead of 75.6%.
     - medium
     - Idle words are sent only when no complete frame is waiting. Frames go
       out back to back, delimited by the header's type and word count.
     - Top ``workload``, where ``FIGURE uplink_load_pct`` is 75.64 (limit 74
       to 78). In ``burst``, ``frame_buffer``, ``resets`` and ``config`` the
       bench fails on any idle word in front of a frame that was already
       waiting.
   * - R6
     - Core reset alone with 5 triggers queued. Both FIFO pointers cleared,
       the trigger number restarted in the sequencer and the lost triggers
       were counted nowhere.
     - medium
     - The 13-bit trigger number is assigned at arrival on the clk_bx side,
       cleared only by ``bx_reset_n`` and carried through the FIFO, so every
       loss is a gap.
     - Top ``resets`` (each reset alone in mid-traffic, then both) and
       ``numbers`` (numbers past 8,191, a lost count past 255, triggers
       during a long core reset). Each checks status bits 17 and 18, the lost
       count and the gaps of every frame. The second part of
       ``reset_sweep_trigger`` puts a trigger in every crossing across 60
       core resets of 32 to 400 clk_core cycles, released at 21 phases of
       clk_bx, and fails on any frame of a trigger sampled while
       ``core_reset_n`` was low.
   * - R7
     - Back-to-back triggers at full occupancy. One merger word per cycle and
       the uplink cannot take a window every 6 cycles at the top (26 cycles a
       frame in the merger, 104 at the uplink).
     - medium
     - Stated as a property of the top, with the requirement unchanged. A
       group accepts a window every 6 cycles, the receive FIFOs take two
       windows per group at that rate, and then the merger sets the pace. Full
       frames are sustained up to 1.32 MHz by the uplink.
     - Partition ``workload``, where ``FIGURE window_interval_cycles`` is 6
       (limit 6). Top ``burst`` sends 100 triggers one per crossing and
       requires at least 25 frames (``FIGURE burst1_frames`` is 31), sent
       back to back.
   * - R8
     - TopMetal2 is horizontal in the kit and TopMetal1 vertical, so
       north-south TopMetal2 straps fed at the north and south edges would not
       cross the partitions' TopMetal1 supply pins.
     - medium
     - TopMetal2 straps run east-west across the partitions' TopMetal1 pins
       and are fed at the east and west ends, which are the IR-drop sources.
     - Run ``top_route_02``: the ``grid`` and ``ir`` checks pass with the 70
       strap ends at the east and west edges as the only sources, 0.55% on
       VDD and 0.46% on VSS against 1.0%.
   * - R9
     - 2.4 ns to the partition pin plus 2.7 ns inside equals the 5.1 ns limit
       exactly, so the 5% late derate at the slow corner takes insertion to
       5.36 ns.
     - medium
     - Budget 2.0 ns to the partition pin and 2.5 ns inside, which leaves
       0.6 ns.
     - ``scripts/clock_tree.sh`` at the slow corner: 1.06 ns inside the
       partition (``group_route_04``), 1.00 to 1.16 ns from the block pin to
       the partition pins and 3.85 ns flat to the latest register
       (``top_route_02``), against 2.7 and 5.1 ns.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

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
     - Top ``age_limit`` and ``frame_buffer``. In ``age_limit`` triggers at
       latency 200 wait behind a full frame buffer, so each is dispatched
       when the uplink has read the word that frees room for its frame. From
       that word the bench bounds each trigger's age at dispatch. A trigger
       of 248 or less must be sent, one of 252 or more must be discarded and
       counted in the next lost count, and no trigger sent may be older than
       one discarded. Of 63 triggers checked, one reaches its dispatch at an
       age of 253 to 264 crossings and must be discarded. In
       ``frame_buffer`` triggers queued at latency 8 are first examined at
       ages of about 280 to 440 crossings, past the 8-bit wrap, once the
       latency is written to 200. They must not come out and the next frame
       must count them (lost count 36).
   * - S2
     - The dense record cannot tell an empty straw from a straw hit in bin 0.
     - high
     - A straw that is not hit has first = 31 and last = 31 in the dense
       format, and the hit map in the group header names every hit straw.
     - Partition ``dense_edges``: 13 chosen windows with straws hit only in
       bin 0 beside empty straws that carry HT bits and masked straws with
       hits, at 9 and 10 hits and with dense forced at no hit. Every record
       and the hit map are checked. With the unhit record set to zeros in a
       copy of the RTL the run fails.
   * - S3
     - ``bx_reset_n`` clears core-side FIFO logic asynchronously, so a pointer
       can jump under logic that is still reading it.
     - high
     - Each side sees the other domain's reset through a two-flop
       synchronizer and holds itself in clear. A pointer is cleared only a
       fixed number of its own cycles after its reset asserts, once the other
       side has stopped using it.
     - Top ``reset_sweep_trigger`` asserts minimum-length resets (bx, core,
       both) in each of 32 clk_core cycles of a trigger's way in, from a
       random start state. ``reset_sweep_config`` does the same over a
       configuration handshake. The ``crossings`` check of the top passes
       once the top bits of the Gray pointers, which synthesis keeps in the
       binary counts' registers, are listed (``top_route_02``).
   * - S4
     - ``core_reset_n`` acting as a reset of the divider can cut a high phase
       of clk_up and put a runt pulse on ``uplink_clk``.
     - medium
     - The divider's run signal is a synchronous two-flop copy of
       ``core_reset_n`` applied at the divider's D input, so every high phase
       lasts one full clk_core period and the clock stops low.
     - Top ``resets``, ``reset_sweep_trigger``, ``reset_sweep_config`` and
       ``numbers``. After the first release the bench measures every high
       phase of ``uplink_clk``, those that end in a core reset included, to
       one clk_core period within 10 ps, and fails on a rising edge later
       than 4 cycles into the reset. Pulse width in the ``slack`` check of
       the top is met in ``top_route_02``.
   * - S5
     - The partition's hit inputs were timed with the block's input delays
       only, so hold inside the partition had no room for the top's clk_bx
       trunk latency.
     - high
     - The partition's input delays are the block's less the trunk latency at
       each corner, and hold is repaired inside the partition.
     - Hold at every corner in the ``slack`` check of the partition's whole
       run (``group_route_04``, +0.096 ns at fast), with the top's clk_bx
       trunk at 0.85 to 0.93 ns against the 1.0 ns taken off the window.
       ``scripts/flat_timing.sh`` on ``top_route_02`` shows no hit input among
       its hold misses, which all lie inside the top.

Implementation findings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

   * - id
     - finding
     - severity
     - change
     - covered by
   * - I1
     - The partition synthesized to about 5,100 cells against the plan's
       14,000, with ``STRAWS_PER_GROUP`` at its largest value of 12. At 52%
       the partition was far too tall.
     - medium
     - The partition is 465 um high instead of 740 um, and the outline
       shrinks to 718.20 um.
     - Partition run ``group_place_01`` (starting utilization 52.5%,
       target 52 +/- 2).
   * - I2
     - The planned residual-word loop of the packer was a known timing risk,
       a variable shift and OR in one cycle.
     - medium
     - Every sparse entry is moved to its final position in the compaction
       stage, and each output word is a fixed slice of the block register.
       The risk is removed.
     - Partition ``formats`` (blocks of 0 to 5 data words in every format),
       ``masks`` and ``workload``.
   * - I3
     - At integration no dispatch ever happened. The sequencer was written
       for a ``trigger_ready`` that pulses once in 6 cycles, while the
       partition holds it as a level.
     - high
     - The sequencer holds ``trigger_valid`` until all four groups take it.
       An assertion checks that the four ``trigger_ready`` agree.
     - Every top run (no frame would come out). Partition ``workload``
       checks that ``trigger_ready`` stays low for five cycles after an
       accept and that a held offer is taken at the sixth.
   * - I4
     - Status bit 18 was lost when a core reset overlapped a bx reset, found
       by top ``resets`` and ``numbers``.
     - medium
     - The pending flag of bit 18 has no reset, so a core reset no longer
       clears it.
     - Top ``resets`` (both resets together), ``reset_sweep_trigger`` and
       ``numbers`` (a core reset just after a bx reset).

Cases that were worked through and hold as planned:

* the sparse and dense formats and the limit of 5 data words per group
* frames of 6 to 26 words and the 39 full frames in the frame buffer
* 108 hit bits and 4 parity bits per ring row
* the margin between write and read at latency 8
* the SRAM read path (5.25 to 5.57 ns clock to output at the slow corner)
* SRAM input hold of about 1 ns against the 10% hold-buffer budget
* the north pin count against the 74 um gap and the 25 um channels
* the split of the IR drop and the TopMetal2 spacing rule
* scan shift with every chain on one tree

Two subjects were not examined, and we keep them open: the time that CI takes,
and the relative timing of the clk_bx and clk_core trees in scan shift.

Release 1.1 review
------------------

The change of release 1.1 (register ``parity_errors`` at 0x06) was reviewed
on its own, by working cases through the RTL patch and the interface text
cycle by cycle. The review had only the requirements and the change. It ran
the release 1.1 copy of the top bench, a unit bench of ``config_registers``
that drives the clk_bx handshake, and a probe copy of the merger that flags
headers at random. It found no fault in the logic and five faults in the tests
and the text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The release 1.1 copy failed top ``config``. Its case read 0x06 as an
       unused address and expected the rejected flag, the model still
       rejected 0x06, and the copy was made without a bench patch, which the
       source script skipped silently.
     - high
     - The model takes an explicit release and answers 0x06 in release 1.1.
       The unused-address probe moved to 0x07. The bench patch is in
       ``eco/``, and the source script stops when a patch is missing.
     - Top ``config`` on the 1.1 copy (writes 0x06, reads and writes 0x07),
       and the model tests, which also regenerate the 1.0 cases byte for
       byte.
   * - E2
     - Nothing tested the new register. A count of frames instead of blocks,
       a clear that does nothing or a count that wraps would pass every run.
     - medium
     - The top parity run reads the count after its faults, after frames of
       4, 4, 4, 2, 3 and 0 flagged blocks, after a clear and after each reset
       alone in mid-count. A unit bench covers saturation and the same-edge
       cases.
     - Top ``parity`` on the 1.1 copy, which checks every 0x06 reply against
       the flagged headers the bench received, and the unit bench
       ``config_registers_tb`` (two runs).
   * - E3
     - The count's timing was stated by internal events only, so a bench could
       not decide whether a read close behind a flagged frame returns N or
       N+k, or which frames a clear removes.
     - medium
     - interface.rst gives a port-level rule by the reply frame, as for the
       latency switch. The same-edge rows stay as register-level rules.
     - Top ``parity`` (reads placed after the frames they count), unit bench
       for the same-edge rows.
   * - E4
     - The register table called 0x06 read only while a write clears it, and
       the rule that a reply holds the register after the access is false
       for 0x06 in two cases.
     - low
     - The table says "cleared by any write", and the rule names the
       exception.
     - Text.
   * - E5
     - The text said the count reaches the register two cycles after the
       headers are taken. It is one clk_core edge after the frame start.
     - low
     - Corrected, and the headers of one frame are said to be taken together
       at the frame start.
     - Text, and the unit bench, which lines blocks up with the access edge.

Cases that were worked through and hold as planned: a block held in its
receive FIFO is counted once at its frame start; frames back to back and a
frame start in the trailer state; 0 to 4 flagged blocks in one frame;
``core_reset_n`` alone with a count in flight, ``bx_reset_n`` alone and both
together in mid-count; the first read and write after each reset; a request in
its handshake when a reset asserts; the held request fields from clk_bx under
the existing maximum delay; a clear or reply never sees a half-updated count;
saturation at 0xFFFE + 4, 0xFFFF + 0 and a clear at 0xFFFF with blocks at the
same edge; 0x07 and 0x3F rejected.

The same-edge cases are tested in the unit bench only, and saturation cannot
be reached from the ports in a short run (65,535 flagged blocks). The unit
bench's catches are not counted by the sign-off mutant check, which plants its
mutants in the top only.

Review of release 2.0 (clock gating)
------------------------------------

Release 2.0 adds clock gates at both levels and must keep release 1.1's
function at every port in every cycle. The plan of the change was reviewed
before the RTL was written (P1 to P5). The RTL change was then reviewed on its
own, with only the requirements, the change since the folded release 1.1 and
the gating sections of the specification. We worked the
cases through the gated RTL cycle by cycle and compared it with release 1.1 in
simulations written for the review:

* the partition beside its release 1.1 copy, with random hits at four
  occupancies, triggers held until accepted or offered every cycle, mask and
  format changes, and 300 resets of either domain or both at random points of
  a window, comparing the ports and every gated register at every edge
* the frame buffer beside its release 1.1 copy, with the clock control of the
  top, and a core reset 1 ns after a clk_up read, 40 times
* the twelve top benches in the lockstep pairing, comparing 190 gated
  registers of both levels at every edge as well as the ports, with the reset
  benches repeated on three more seeds
* a synthesis of the merger and of the window reader with the slow corner
  library and ideal clocks, to read the arrival at every gate's enable

These simulations and the synthesis are not kept in the repository.
``scripts/lockstep.sh`` passed its 22 runs on the reviewed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The gated ``group_output`` loses the falling edge of ``group_valid``.
       With the gate open only while ``emit_valid`` is high, the register
       keeps the last word and its valid flag after the block.
     - high
     - The output gate also opens while ``group_valid`` is high, so the edge
       after the last word clears the register.
     - The lockstep comparison with release 1.1 on every run
       (``scripts/lockstep.sh``).
   * - P2
     - The packer's block register shifts at every edge, and ``captured`` and
       the row codes load at every edge in release 1.1. A gate that opens only
       for the load or the read leaves them different from release 1.1.
     - high
     - The block gate opens for the load and the six shifts after it. The read
       gate opens at the edge after each read, and the row gate stays open two
       edges after the last row.
     - The lockstep comparison and the locked benches, on the RTL and on the
       netlists.
   * - P3
     - Rebalancing the top's chains after gating would put flip-flops of more
       than one clock tree in a chain.
     - medium
     - The top's chains keep one tree each, and the rebalancing is dropped.
     - Scan shift through all 16 chains.
   * - P4
     - The power targets are set at the operating point, while sign-off
       power and static IR drop are taken on the heavy load of
       ``test=workload``.
     - medium
     - The sign-off ``[power]`` run stays on ``test=workload``. The figures at
       the operating point come from variant power runs.
     - Sign-off ``ir`` on the heavy load, and the variant power runs.
   * - P5
     - The trigger FIFO's 624 bits are on clk_bx, at 40 MHz, so gating them
       saves less than the same bits on clk_core.
     - low
     - The top's expected saving is taken as smaller.
     - The baseline power record ``runs/power_01.rst``.
   * - P6
     - A core reset asserted just after a frame buffer read. ``up_rst_n``
       clears ``read_pending`` at once, but clk_up still gives one edge before
       it stops. The capture register of the macro that was read keeps the
       older word, while release 1.1 takes the new one, and it stays different
       until that macro is read again. The Top gates section states that every
       gated register equals release 1.1's. No port differs, because the queue
       only takes a word captured after a read.
     - low
     - Each capture gate takes its enable from a flip-flop without reset,
       ``capture_enable``, which holds the macro's read enable for one clk_up
       edge, as ``read_done`` does in the window reader. A word read just
       before a core reset is captured at the last clk_up edge, as in release
       1.1, and the enable now comes straight from a flip-flop.
     - ``make lockstep-frame-buffer`` (in CI) runs both frame buffers behind
       the top's clock control through 400 core resets, 243 of them 0.1 to
       6 ns after a read, and compares the ports and the macro input, capture
       and queue registers at every edge: 401 passed, 0 failed. With the
       former enable (``make lockstep-frame-buffer-fault``) 368 of 401 fail,
       on ``captured_data`` of all four macros and at no port.
   * - P7
     - The enable of each receive FIFO word gate is ``group_valid`` from the
       partition, after the band, and the write pointer decode. With
       ``group_valid`` at the partition pin at its budgeted 3.67 ns and no
       wire, the 48 enables arrive at 3.84 to 4.25 ns at the slow corner
       against the 4.36 ns (60% of the period) allowed. That leaves 0.11 ns
       for up to 2.4 mm of wire, which the budget between the levels places
       in the top's half of the period.
     - medium
     - None. The gate's clock pin arrives about 0.65 ns before its 32
       flip-flops, so the enable has more than the 60% budget assumed, and
       the partition's real output time is early. The RTL stays as it is.
     - Sign-off timing of the first routed gated top (top_route_05): the
       worst word gate enable, ``u_group3/group_valid`` into
       ``g_receive[3]`` word 9, has +2.60 ns of gating setup slack at the
       slow corner.
   * - P8
     - ``scan_enable`` high while frames are in flight. The Top gates section
       states that no port differs in an RTL simulation of shift mode. Gated
       registers without a hold multiplexer load at every edge while the gates
       are held open, so stored FIFO words, metadata and frame fields are
       overwritten. We raised ``scan_enable`` for 50 ns on the functional
       clocks at 15, 30 and 60 us of top ``workload``, ``burst`` and
       ``frame_buffer``. In eight of the nine runs ``uplink_data`` differs
       from release 1.1 within 40 ns and the bench fails.
     - low
     - Top gates now says that while ``scan_enable`` holds the gates open,
       registers without a hold multiplexer are overwritten, so stored words,
       the frames built from them and ``uplink_data`` differ from release 1.1,
       and that the comparison with release 1.1 holds only with
       ``scan_enable`` low.
     - Text. Review lockstep pairing with ``scan_enable`` forced, only.
   * - P9
     - The sections Power at the operating point and Clock gating hold only
       placeholders. The power targets and the rules for a gate are not
       stated, the 60% enable budget appears only as a remark under Partition
       gates, and no enable time is given for the top's 90 gates.
     - low
     - Sections written. Power at the operating point gives the targets, and
       Clock gating the rules for a gate and the 60% enable budget. The
       enable times of the top's gates come from its layout (P7).
     - Text.

Cases that were worked through and hold:

* every flag that falls (``group_valid``, ``window_valid``, ``record_valid``,
  ``merge_valid``, ``reply_valid``, ``acknowledge``, ``trigger_valid``).
  Only ``group_valid`` is gated, and its gate stays open for the clearing edge.
* the packer's block for every hit count from 0 to 12 in the automatic,
  dense and header-only formats, sparse blocks of 3 hits included, which is
  zero after its six shifts
* the capture of a window whose only hit is in row t after an empty window,
  and windows every 6 cycles
* receive FIFOs at 0 and 12 words with a write and a pop at one edge, and the
  trigger FIFO full and empty
* the configuration handshake from clk_bx, rejected writes, and the
  ``parity_errors`` count and clear
* each reset alone and both together at random points of a window or a frame,
  and the first access after each release
* the gate cell, whose latch takes ``GATE`` or ``SCE`` while the clock is low,
  so a change of ``scan_enable`` or of an enable cannot shorten a pulse
* no reset or data synchronizer, divider, crossing counter, ring row or state
  machine is gated, and every gate is a ``clock_gate`` with ``scan_enable`` on
  its test input
* the ring macros' read port is enabled only before the three read edges, and
  the frame buffer macros only for their own reads and writes
* the merger's enables driven from flip-flops arrive by 2.41 ns, and the
  partition's context and read gates at 3.80 and 3.86 ns with
  ``trigger_valid`` at 3.6 ns

In the partition the only register differences were at edges 4 and 5 of the
first window after power-up. There the records take row codes and a mask that
were never loaded, and the packer does not use them.

Scan shift and capture were checked at the cell function only, because the RTL
has no chains. Hold between gated and free subtrees in shift, the timing of
``scan_enable`` at the gates' test pins, and enable times on placed designs
need the netlists and layouts, and were not run in this review.
