Jodhpur-SRC integration notes
=============================

Jodhpur-SRC is a hard block of 6,173.76 x 718.20 um that stands between the
TDC strip on its south edge and the serializer on its north edge, both at full
width. It takes its hits from the TDC strip on 432 south pins, its clocks,
resets and downlink from the north, and returns event and reply frames to the
serializer on a 16-bit uplink with a forwarded clock. The function of every
port is given in ``interface.rst``, and the floorplan behind the figures below
in the specification, section Floorplan and clocking as built.

Pins
----

Every signal pin is on Metal2, 0.2 um wide and 1.0 um deep, with its centre
0.5 um in from the edge. No pin is on the east or west edge.

The 432 ``hit_data`` pins are on the south edge in straw order, bit 0 to the
west. Each stands right under the partition pin that it feeds, so bit b of
group g (``hit_data[108g+b]``) is at x = 10.08 + 1,544.64 g + x_b um, where x_b
is the centre of the b-th of 108 equal slots of the partition's 1,519.68 um,
rounded to the 0.48 um site (x_0 = 7.20 um, spacing about 14.07 um). ``hit_data[0]`` is at 17.28 um and
``hit_data[431]`` at 6,156.48 um. Between groups the spacing is 39.36 um.

The other 58 pins are on the north edge, 0.96 um apart and centred on the
middle of the block, west to east in this order:

========================================= ====================
pins                                      x (um)
========================================= ====================
``scan_in[0]`` to ``scan_in[15]``         3,059.52 to 3,073.92
``scan_mode``                             3,074.88
``scan_enable``                           3,075.84
``downlink_data[0]``                      3,076.80
``downlink_data[1]``                      3,077.76
``bx_reset_n``                            3,078.72
``clk_bx``                                3,079.68
``clk_core``                              3,080.64
``scan_clk``                              3,081.60
``core_reset_n``                          3,082.56
``uplink_clk``                            3,083.52
``uplink_data[0]`` to ``uplink_data[15]`` 3,084.48 to 3,098.88
``scan_out[0]`` to ``scan_out[15]``       3,099.84 to 3,114.24
========================================= ====================

The pin order file of the hand-off (``jodhpur_src_pins.txt``, and
``straw_group_pins.txt`` for the partition) is written from the final layout
by ``scripts/pin_order.tcl``. It gives every signal pin with its edge, layer
and centre, edge by edge, and is the reference where it differs from this
table.

Clocks
------

================ ========== ================================================
clock            period     source
================ ========== ================================================
``clk_core``     7.272 ns   core clock pad
``clk_bx``       25.0 ns    timing pad, asynchronous to ``clk_core``
``scan_clk``     40.0 ns    test pad, used only with ``scan_mode`` at 1
``uplink_clk``   14.545 ns  output, ``clk_core`` divided by 2
================ ========== ================================================

Each clock input is taken as driven by a ``sg13g2_buf_8``. The insertion delay
from a clock pin to the registers is limited to 5.1 ns, of which 2.7 ns are
inside a partition, so that the chip's clock buffer can balance the block
against the serializer. The skew across the block is at most 0.8 ns. The
routed layout gives the following mean insertion delays from the pin to the
registers:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - pin, tree
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``, partition registers
     - 2.568
     - 1.687
     - 1.183
   * - ``clk_core``, top registers
     - 2.552
     - 1.641
     - 1.135
   * - ``clk_bx``, partition registers
     - 2.135
     - 1.410
     - 0.995
   * - ``clk_bx``, top registers
     - 2.087
     - 1.341
     - 0.926
   * - ``clk_core``, top clk_up registers
     - 2.770
     - 1.768
     - 1.199
   * - ``scan_clk``, every tree (shift)
     - 3.136 (latest)
     - 2.018 (latest)
     - 1.385 (latest)

The means are from the top's extracted layout of run top_route_04, one
corner a session (``scripts/clock_figures.tcl``), with each partition's
registers at its pin arrival plus the partition's insertion from its timing
view. The clk_core top registers leave out the clk_up divider, whose clock
arrives 0.441 ns after the pin at slow (0.274 ns typical, 0.179 ns fast).
The scan_clk row is the latest register of the flat netlists
(``scripts/clock_tree.sh``, same run).

Forwarded uplink clock
~~~~~~~~~~~~~~~~~~~~~~

``uplink_clk`` is clk_up itself, taken from the clk_up root and sent out on a
buffer of its own. Delay cells in front of that buffer make the clock leave it
1.2 ns after the mean arrival of clk_up at the registers that launch
``uplink_data``, at the slow corner. ``uplink_data`` therefore changes after
the rising edge of ``uplink_clk`` at the pins that launched it, and the
serializer takes it at the next rising edge. The constraints hold, at every
corner, the change of ``uplink_data`` at its pins to between 0.4 ns (the
serializer's hold) and 8.045 ns (14.545 ns less the 6.5 ns output delay)
after the launching edge of ``uplink_clk`` at its pin. ``uplink_clk`` itself
is held to the same window against clk_up. Each ``uplink_data`` output
carries delay cells at its driver, sized with the fast corner alone. In run
top_route_04 the window is met at every corner, with the hold side the
closer one: 0.860 ns at slow, 0.363 ns at typical and 0.077 ns at fast.

``uplink_clk`` can still rise at the first or second clk_core edge after
``core_reset_n`` falls, with ``uplink_data`` already 0, and is low from the
third (the fourth when the fall is too close to the first edge to be seen
there) until it starts again within 4 clk_core cycles of the release, with
full-length high phases only. In shift mode it carries ``scan_clk``.

Resets
------

Both resets are active low. Each asserts its synchronizers asynchronously and
is released synchronously by two flip-flops on the clock of each domain. Each
must stay low for its minimum length with both ``clk_core`` and ``clk_bx``
running, and both must be asserted at power-up. They may overlap in any order.
In shift mode the synchronizers are bypassed and the pins reach the flip-flops
directly.

================= ================ ==================================================
reset             minimum low time alone, it
================= ================ ==================================================
``bx_reset_n``    8 clk_bx cycles  clears the downlink decoder, the crossing counters,
                  (200 ns)         the trigger FIFO's write side, the request side of
                                   the configuration handshake and the partitions'
                                   hit capture. The ring contents are kept. The
                                   triggers still waiting are lost, frames already
                                   dispatched are sent, and the next frame carries
                                   status bit 18. The downlink is ignored while the
                                   pin is low, and crossings are numbered from the
                                   first clk_bx edge after it rises.
``core_reset_n``  32 clk_core      clears the configuration registers, the sequencer,
                  cycles (233 ns)  the merger, the receive FIFOs, the frame buffer
                                   pointers, the uplink framer and the partitions'
                                   window pipelines. ``uplink_clk`` stops low and
                                   ``uplink_data`` is 0. Triggers are refused and
                                   counted, and configuration packets are dropped.
                                   Frames not yet sent completely are lost, the
                                   trigger numbers go on, and the next frame
                                   carries status bit 17.
================= ================ ==================================================

The specification, section Resets, gives the full rules. The minimum lengths
cover the synchronizer of each domain, the delayed clear of the trigger FIFO
pointers (4 clk_bx or 16 clk_core cycles), the other domain's synchronizer and,
for ``core_reset_n``, the stop of the clk_up divider.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's
registers, except ``uplink_data``, which counts from ``uplink_clk`` at its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 12 12 22

   * - ports
     - mode
     - clock
     - min (ns)
     - max (ns)
     - driver or load
   * - ``hit_data``
     - func
     - clk_bx
     - 1.0
     - 9.0
     - ``sg13g2_buf_4``
   * - ``downlink_data``
     - func
     - clk_bx
     - 1.5
     - 11.0
     - ``sg13g2_buf_4``
   * - ``uplink_data``
     - func
     - uplink_clk
     - hold 0.4
     - 6.5
     - 20 fF
   * - ``scan_mode``, ``scan_enable``, ``scan_in``
     - shift
     - scan_clk
     - 1.0
     - 10.0
     - ``sg13g2_buf_4``
   * - ``scan_out``
     - shift
     - scan_clk
     - 0.0
     - 10.0
     - 20 fF
   * - every other input or output
     -
     -
     -
     -
     - ``sg13g2_buf_4``, 20 fF

``scan_mode`` and ``scan_enable`` are static in each mode and are held by case
analysis. The resets are asynchronous inputs.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block is fed only at its east and
west edges, where the chip's grid continues. Its supply pins are the ends of
36 horizontal TopMetal2 straps, 18 of each net, that run across the whole
width. The straps are 10 um wide and stand in VDD and VSS pairs, 6 um apart
within a pair, at a pitch of 40 um. The first pair lies at y = 3.78 to 13.78 um
and 19.78 to 29.78 um, and the last ends at 709.78 um. The pin shapes in the
abstract are the reference for the net of each strap.

The 3% static drop is shared as 1.0% in the block's own grid and 2.0% inside
each partition, measured from the east and west strap ends. The drops of the
routed layout are given in the README.

Routing layers
--------------

The block routes signals on Metal2 to TopMetal1, and the partitions inside it
on Metal2 to Metal5, so no layer up to TopMetal1 is free over the block.
TopMetal2 carries only the supply straps, 20 um of every 40 um. The 14 um
between two pairs are free, but a chip wire there that runs beside a strap
for over 50 um must keep 5 um from it (TM2.bR), which leaves a 4 um lane in
each gap.

Scan chains
-----------

In shift mode (``scan_mode`` and ``scan_enable`` at 1) the three root muxes
pass ``scan_clk`` to every tree, and each chain stays on one tree. The chain
on ``scan_in[n]`` ends on ``scan_out[n]``. The lengths are those of the last
placed run of each level, as the stitch step wrote them to
``build/flow/straw_group/reports/chains.txt`` and
``build/flow/jodhpur_src/reports/chains.txt``.

==================== ========== =========== ============
chain                tree       level       flip-flops
==================== ========== =========== ============
3g                   clk_bx     group g     117
3g+1, 3g+2           clk_core   group g     450 each
12                   clk_bx     top         810
13                   clk_core   top         1,131 (1,154 in release 1.1)
14                   clk_core   top         1,132
15                   clk_up     top         366
==================== ========== =========== ============

The longest chain, 1,132 flip-flops in release 1.0 and 1,154 in release
1.1, takes 45.3 us or 46.2 us to load at the 40 ns shift period.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. Timing views are written
one corner per session, because a session with several corners loaded gives
every view the slow clock-to-output.

=========================== ================== ==============================
view                        levels             corners or modes
=========================== ================== ==============================
GDS                         partition, top
LEF abstract                partition, top
Liberty timing model        partition, top     slow 1.08 V 125 C, typical
                                               1.20 V 25 C, fast 1.32 V -40 C
gate netlist (Verilog)      partition, top
SPEF                        partition, top     slow, typical, fast
SDC                         partition, top     ``func``, ``shift``
pin order                   partition, top
hold-buffer report          partition, top     by domain pair, macro pin and
                                               scan hop
=========================== ================== ==============================

The SRAM macros are the kit's two-port RM_IHPSG13_2P_256x32_c2_bm_bist (three
in each partition, four in the frame buffer) and RM_IHPSG13_2P_256x16_c2_bm_bist
(one in each partition). Their views are taken from the PDK and are not
included.

Release 1.1
-----------

Release 1.1 adds the configuration register ``parity_errors`` at 0x06
(``interface.rst``). It was made as a functional ECO on the routed database
of release 1.0, and only the top changed. The partition ``straw_group`` is the
release 1.0 partition, cell for cell.

An integrator takes again the top's GDS, LEF, gate netlist, SPEF of every
corner, Liberty timing models, constraints of both modes, pin order and
hold-buffer report, all written by ``make handoff-eco1`` at the release
commit 0f295ca into ``build/handoff_eco1``. The outline, the pins and their order, the power
straps and their feed points, the clock and reset ports, the port budgets and
the number of scan chains are those of release 1.0, and the sign-off's
``frozen`` check holds ports, pins, pin order, outline, placement and clock
tree to the release 1.0 layout. Chain 13 is 23 flip-flops longer (1,154 in
place of 1,131), so a scan pattern set of release 1.0 must be regenerated.
Every view of the partition stays as delivered with release 1.0.

The clock figures move little. At the slow corner the flat insertion delay
of clk_core is 3.045 ns (3.012 ns in release 1.0), of clk_bx 2.359 ns and of
clk_up 2.920 ns, and the port skew that sign-off reads is 0.546 ns, as
before. The port budgets are those of release 1.0, and the hold slack of the
uplink outputs at fast is +0.084 ns (+0.077 ns in release 1.0). The top's
setup slack is
+0.261 ns at slow, on the configuration request from clk_bx inside the
block, against +0.635 ns in release 1.0.

Software that reads the registers sees 0x06 answer where release 1.0 rejected
it. Nothing else at the ports changes.

Release 2.0
-----------

Release 2.0 adds clock gates at both levels to lower the power at the
operating point. It is release 1.1 at every port, cycle for cycle, and both
levels are laid out again from synthesis, so an integrator takes every view
of both levels again: GDS, LEF, Liberty timing models per corner, gate
netlists, SPEF per corner, the constraints of both modes, the pin orders and
the hold-buffer reports (``make handoff``).

What stays the same:

* the outline of each level, the pin positions and their order, the power
  straps and their feed points at the east and west ends
* the clock and reset ports, the port budgets and the 16 scan chains on
  ``scan_in[15:0]`` and ``scan_out[15:0]``, each on one clock tree
* the register map of ``interface.rst``

What changes:

* Scan patterns must be regenerated, because every chain is stitched again.
  In shift mode every clock gate is open (``scan_enable`` on its test input).
  In capture, with ``scan_enable`` low, the gates follow their functional
  enables, so a pattern set must be generated with the gates' enable logic
  in the model.
* Each partition has 72 spare cells in 8 groups (inverters, NAND2, NOR2,
  2:1 multiplexers, buffers and one flip-flop each) with 16 tie cells, named
  ``spare_N_KIND_COPY``, for a later metal-only change. Their inputs are
  tied low and their outputs are open. The top has its own groups, named the
  same way.
* The partition's clk_core insertion delay is 1.484 ns at the slow corner
  (run top_route_13, on the flow's Liberty; release 1.1: 1.059 ns), because
  each gated flip-flop is reached through its gate. The top's tree takes
  this into account in its balance.

The partition's chains in release 2.0 (run top_route_13, the release
build; the same as group_route_11):

==================== ========== =========== ============
chain                tree       level       flip-flops
==================== ========== =========== ============
3g                   clk_bx     group g     117
3g+1                 clk_core   group g     455
3g+2                 clk_core   group g     456
==================== ========== =========== ============

The top's chains are 810 (clk_bx), 1,143 and 1,143 (clk_core) and 370
(clk_up) flip-flops in the release build top_route_13 (scan shift through
all 16 chains, no wrong bit).

The release 2.0 views come from one ``make signoff`` in an empty checkout
(run top_route_13) and ``make handoff`` on that build
(``runs/release_2_0.rst``).

After release 2.0
-----------------

The sources after release 2.0 refuse a trigger sampled at one of the last
two clk_bx edges before ``core_reset_n`` rises, which releases 1.1 and 2.0
accepted. A trigger sampled while the pin is low now never produces a
frame, and the first frame after the reset belongs to the first trigger
sampled after the pin rises. Nothing else changes at the ports. The
partition is unchanged, and so are its views. The top is laid out again
(run top_route_17), so an integrator takes the top's views again: GDS, LEF,
Liberty timing models per corner, gate netlist, SPEF per corner, the
constraints of both modes and the hold-buffer report (``make handoff``).
The outline, the pins and their order, the power straps and the port
budgets stay as in release 2.0. The top's clk_bx scan chain has one
flip-flop more (811), so scan patterns must be generated again.

The hold-buffer report of the hand-off now counts the top ECO's delay cells
(``shift_hold_*``, ``uplink_hold_*``) as well as those of ``repair_timing``:
1,032 cells, 3.92% of the top's cell area in top_route_17
(``doc/handoff/jodhpur_src_top_route_17_hold_buffers.txt``). Release 2.0's
report (``doc/handoff/jodhpur_src_2_0_hold_buffers.txt``) leaves them out.

Sign-off status
---------------

Release 2.0: both levels give ``SIGNOFF PASS`` in run top_route_13, the
release build (release 1.0: top_route_04). The sources after release 2.0:
both levels give ``SIGNOFF PASS`` in run top_route_17. The README lists the figures of
every target with the run that measured it.
