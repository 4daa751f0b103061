top_route_04: last misses repaired in the ECO stage, rebuilt from a clean checkout
=================================================================================

:doc:`top_route_03` ended ``SIGNOFF OPEN`` on output hold at the uplink
and three electrical items. We found each cause on that layout, changed the
ECO stage (commit 91c09b4), tried the stage again on the routed database of
top_route_03 (trial top_eco_02), and then rebuilt both levels from a clean
checkout with ``build/`` empty. The partition and top layouts of this run
come from that rebuild.

Causes and fixes
----------------

**Output hold on uplink_data.** The forwarded clock at fast, from the failing
path of top_route_03::

   0.535 ^ clk_up_head14479/X (sg13g2_buf_16)
   0.879 ^ uplink_clk_delay014561/X (sg13g2_dlygate4sd3_1)
   ...
   1.593 ^ output13547/X (sg13g2_buf_1)
   1.901 ^ shift_hold_014793/X (sg13g2_dlygate4sd3_1)
   1.905 ^ uplink_clk (out)
   -0.245   slack (VIOLATED)

The last delay cell was put on ``uplink_clk`` by the ECO's shift session,
where the port is held against scan_clk. In func that cell delays the
forwarded clock by 0.31 ns at fast and moves the hold window of every
``uplink_data`` output, and no later session looked at them: the func session
false-paths them, because two corners in one session mix the generated
clock's latency. A session with the fast corner alone now follows the shift
session and puts ``sg13g2_dlygate4sd3_1`` cells at the port drivers until
each output has 0.1 ns of hold slack. It added 16 cells. The outputs had
5.9 ns of setup slack at slow, so the added delay costs nothing there.

**Fanout 16 on a clock buffer.** The tree builder gave one clk_bx cluster a
root buffer that drives 16 leaf buffers directly. The ECO's first session
now finds every clock net over the fanout limit of 8 and puts a copy of the
driver on the same input net, which takes half of the loads, cut along their
longer extent. The cluster keeps its depth.

**SRAM address slew.** ``B_ADDR[7]`` of the west macro is driven by a
``sg13g2_buf_1`` over 205 um (74 fF). The ECO read one nominal extraction
for every corner, so it saw 0.57 ns where sign-off, which scales the
capacitance by 1.12 at slow, saw 0.632 ns. The extraction session now writes
the three corners as sign-off does. ``repair_design`` still left the pin
over its limit on the routed wire, so the driver of each pin that is over
its limit after repair is upsized (here to ``sg13g2_buf_2``).

**scan_clk port buffer.** The port fed the three root muxes directly. This
miss stood in the report of top_route_03 under the electrical check's
pending row, which named only the fanout and the slew, so it was not listed
there. The shift session gives every clock port with more than one load a
``sg13g2_buf_8`` at its pin, shared by all trees, so no shift hold changes.

**Flat clk_core skew.** The clk_up divider register has its own tap at the
root, 2.1 ns ahead of the other clk_core registers, because clk_up follows
its clock-to-output, the clk_up mux and the whole clk_up tree. Balancing it
with the other clk_core registers would put every clk_up register about
2 ns behind clk_core and break the 2:1 handoff both ways. ``scripts/clock_tree.tcl``
now counts a register that launches a generated clock as a through pin of
that clock's tree, as tree builders count it, prints its arrival, and takes
clk_core's skew over the other registers (:doc:`../doc/checks`). The figure
with the divider counted is given beside it below.

Trial on top_route_03 (top_eco_02)
----------------------------------

The changed ECO stage ran on the routed database of top_route_03 with 4
threads. The per-session reports::

   eco_1_func before func slow setup 0.655 ns hold 0.317 ns
   eco_1_func before func slew misses 1 capacitance misses 0
   clock buffers over fanout 8: 1, copies added: 1
   slew pass 0: drivers upsized 1
   eco_1_func repaired func slew misses 0 capacitance misses 0
   clock port buffered: scan_clk
   eco_1_uplink before func fast setup 2.329 ns hold -0.171 ns
   uplink_hold delay cells: 16
   eco_1_uplink repaired func fast setup 2.329 ns hold 0.083 ns

Sign-off's timing groups on it (``--only timing``, run top_timing_05)
passed: setup +0.634 ns, hold +0.064 ns, output hold on ``uplink_data``
+0.072 ns at fast and +0.358 ns at typical, worst SRAM pin slew 0.570 ns
against 0.595 ns, no fanout over 8, every port buffered. The flat checks on
it passed too (func fast hold +0.039 ns, shift fast hold +0.025 ns). This
trial is not the layout of the record: its routed database came from an
earlier copy of the tree script, so the rebuild below differs in detail.

Clean-checkout build
--------------------

Commit 91c09b4 was checked out into an empty folder with ``build/`` empty and
built by ``make -j2 signoff SIGNOFF_FLAGS=--record``. The flow reached both
GDS files in 29 minutes, and make then stopped on the flat timing check,
which had started before the top's SPEF files were written. That dependency
is fixed in de80a24. The top's whole run on this build gave 30 checks
passed and one failed, ``record``, whose hold figure still held the -0.245
ns of top_route_03.

A second empty checkout, of de80a24, was built by one ``make -k -j2
signoff``, in 30 min 44 s of wall time with 8 threads a stage. It gave the
same netlist and DEF as the first (compared with ``cmp`` and ``diff``), and
the partition's netlist is identical to group_route_04's. Its own checks all
passed. Both sign-off runs refused the flags ``--record --release`` together
("write it in a run of your own"). The sign-off runs with ``--record``
followed in the same build, at af892a1, which makes the top's run wait for
the partition's under ``make -j`` (``make -k -j2 signoff
SIGNOFF_FLAGS=--record``, 32 min 35 s, nothing rebuilt). These layouts are run top_route_04, and
the partition's whole run in it is group_07.

Sign-off
--------

Both whole runs end ``SIGNOFF PASS``. The top's main figures::

   setup/func/slow_1p08V_125C          +0.878 ns, u_trigger_fifo/read_address[0] to u_trigger_sequencer/entry_early
   output_setup/func/slow_1p08V_125C   +0.635 ns, u_group0/scan_out[1] to scan_out[1]
   output_hold/func/fast_1p32V_m40C    +0.077 ns, uplink_data[15]  (typical +0.363, slow +0.860)
   hold/func/fast_1p32V_m40C           +0.084 ns, macro_write_data[13] to g_macro[2] A_DIN[13]
   hold/shift/fast_1p32V_m40C          +0.072 ns, config_registers held_data[9] to straw_mask1[9]
   slew/func/slow_1p08V_125C           0 pins over; worst g_macro[1] B_ADDR[6] 0.570 ns (at most 0.595)
   fanout/func/slow_1p08V_125C         0 pins over; worst clk_core_trunk_head14472/X 8
   port_buffers                        0 ports meet logic with no buffer or pad between
   ir drop/VDD 0.604 %, VSS 0.657 %;  power 119.5 mW;  drc 862 rules, 0 markers, 1,722 s

The 2:1 handoff and the hit inputs, one corner a session
(``scripts/clock_figures.tcl``, worst slack; the clk_core to clk_up setup
figure is the recovery check at the clk_up reset synchronizer, the worst
path of that pair):

============================ ========== ========== ========== ==========
path                         setup slow setup fast hold slow  hold fast
============================ ========== ========== ========== ==========
clk_core to clk_up           +6.454 ns  +6.973 ns  +1.613 ns  +0.655 ns
clk_up to clk_core           +1.546 ns  +4.972 ns  +1.404 ns  +0.491 ns
hit inputs to the partitions +11.946 ns +14.007 ns +2.292 ns  +1.477 ns
============================ ========== ========== ========== ==========

Project checks on this build:

=================== ===================================================== ======
script              result                                                status
=================== ===================================================== ======
flat_timing         func slow setup +0.192 ns; hold +0.280 ns slow,       PASS
                    +0.143 ns typical, +0.060 ns fast; shift hold
                    +0.243, +0.113, +0.031 ns
clock_tree (flat)   skew at slow clk_core 0.569 ns (divider at 0.447 ns   PASS
                    left out), clk_bx 0.294 ns, clk_up 0.297 ns;
                    insertion 3.012 ns
clock_tree (part.)  skew 0.101 ns clk_core, 0.080 ns clk_bx; insertion    PASS
                    1.059 ns
hold_buffers        top 216 buffers, 0.82%; partition 454, 5.48%          PASS
topmetal2_spacing   no TopMetal2 lines closer than 5 um                   PASS
floorplan_targets   8 macros, 23,633 cells, 4 chains                      PASS
scan_shift          16 chains at the top, 3 in the partition, no wrong    PASS
                    bit
four_state          0 unknown in 119,220 samples, RTL and netlist         PASS
utilization         51.22% against 52 +/- 2                               PASS
=================== ===================================================== ======

Before and after
----------------

========================= ================= =================
figure                    top_route_03      top_route_04
========================= ================= =================
sign-off verdict, top     SIGNOFF OPEN      SIGNOFF PASS
setup WNS func slow       +0.526 ns         +0.635 ns
output hold, fast         -0.245 ns         +0.077 ns
output hold, typical      -0.118 ns         +0.363 ns
slew misses, slow         1 (0.632 ns)      0 (worst 0.570 ns)
fanout misses             1 (16)            0
port buffers              scan_clk open     pass
flat hold, func fast      -0.260 ns         +0.060 ns
flat skew clk_core        2.568 ns          0.569 ns (divider apart)
hold buffers, top         0.78%             0.82%
cells, cell area          25,659, 430,071   25,685, 430,566
========================= ================= =================

Not checked
-----------

* The kit's extra DRC rules ran on the whole merged top of this layout
  (``scripts/drc_extra.sh``, 0 markers, 3,281 s on one thread, 1.8 GB), and
  before that on the trial top_eco_02 (0 markers, 3,185 s). The M3.d marker
  of the earlier partial run did not come back.
* The kit's antenna deck, made stricter so that a diode joined only by a
  higher metal does not count (generated at run time from the kit's
  ``antenna.drc``: its ``has_diode`` term set to 0, and each layer's ratio
  set to 0 only where the net up to that layer reaches a diode over
  0.16 um2), ran once on the merged top GDS of this layout in 5 min
  24 s. It marks two gates, on every layer from the one where the sum
  passes the limit: a top gate at (3,936, 554) um with a cumulative ratio
  of 201.9 (Metal3 185.7), and a gate inside ``u_group0`` at (397, 125) um
  with 202.5 (Metal2 83.3, Metal4 114.9), both against 200. The kit's own
  deck in sign-off passes both levels. The two are left as they are and
  listed here; they are not a check of the project.
* ``make handoff`` ran on this build (HANDOFF PASS). The pin orders did not
  change; the top's hold-buffer summary in ``doc/handoff`` is renewed.
