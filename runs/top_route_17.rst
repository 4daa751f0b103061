top_route_17: the mended top signed off with the lower placement density
=========================================================================

The top of 784baca (global placement fills a bin to 0.7 at most, the
trigger path held at 0.6 in the north 65% of the middle), built again from
top_route_14's synthesis, floorplan and power grid with
``make -k finish-top picture-top congestion-top NUM_CORES=8``. Its flow is
that of top_route_15, which was stopped in its detailed route, and of the
current sources (e2e4a46 takes out the blockages of top_route_16 again).

The layout picture is ``runs/top_route_17.png``.

Flow
----

=================== ===============================================================
stage               result
=================== ===============================================================
global route        no overflow (25.5% of resources); setup +0.344 ns at slow,
                    hold +0.045 ns at fast
detailed route      clean after two antenna rounds (13 and 10 diodes); the full
                    route after the first round sat about 20 minutes in its
                    fourth pass on one thread, as in top_route_15, then went on
ECO round 1         on the routed extraction setup -0.301 ns; 364, 98 and 7 cells
                    added (47 clock tap delay cells); farthest moves 79 to 104 um
ECO round 2         on round 1's extraction setup +0.177 ns, hold +0.260 ns slow
                    and +0.098 ns fast; 166, 109 and 14 cells (36 tap cells)
ECO round 3         on round 2's extraction setup +0.301 ns, hold +0.204 and
                    +0.072 ns; 37, 21 and 0 cells, no clock balance
sizing              on round 3's extraction setup +0.288 ns, hold +0.203 and
                    +0.120 ns; one driver upsized for its load
antenna session     diodes beside 100, 7 and 1 gate pins near a limit in three
                    rounds; the last full route of the
                    nets it named ended after 64 passes with 150 violations
                    (140 shorts, 10 spacing), 68 of them on the clock trunk
                    ``clk_core_trunk_g0_out12798`` along y = 549 um over
                    partition 0, the rest on partition outputs and receive FIFO
                    nets at the same height
=================== ===============================================================

The ECO stayed local this time: its farthest legalization moves were 79 to
131 um in all three rounds (top_route_14: up to 691 um), and its clock
targets rose from 3.05 to 3.32 ns for clk_core, not to 5.0 ns as in
top_route_16.

Sign-off
--------

In the same build, ``signoff run`` of the partition and of the top, then
the top again with ``--record``::

   SIGNOFF PASS straw_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL jodhpur_src (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
      fail excepted_endpoints: 348, recorded as 350 (within 0.02)
      fail wire_length_um: 2.219e+06, recorded as 2.2715e+06 (within 4.54e+04)
   SIGNOFF PASS jodhpur_src: 30 passed; not applicable: frozen, rebuilt, faults, record

The first top run compared its figures with release 2.0's record, which is
another layout. The run with ``--record`` wrote this layout's figures to
``runs/signoff.csv``. DRC took 1,533 s.

=============================== ==================
figure                          jodhpur_src
=============================== ==================
setup slack (func, slow)        +0.308 ns
hold slack (worst of modes)     +0.117 ns (shift fast)
power at ``test=workload``      101.8 mW
power at the operating point    42.88 mW (``--only power``)
cell area                       417,980 um2
placed cells                    20,917
wire length                     2.219 m
DRC, LVS, antenna               clean
=============================== ==================

Own checks, ``make -k checks-top checks-flat NUM_CORES=4``, all passed:

* hold buffers 1,032 cells, 3.92% (784 ``hold*``, 227 ``shift_hold_*``,
  21 ``uplink_hold_*``);
* TopMetal2 spacing, floorplan targets, stricter antenna deck (0 markers,
  283 s on 4 threads);
* scan shift through all 16 chains, no wrong bit: 117, 455 and 456 flops in
  each partition, 811, 1,143, 1,143 and 370 at the top (the clk_bx chain
  has the decoder's new refusal flag);
* flat timing: setup +0.308 ns (func slow), hold +0.194 ns slow, +0.156 ns
  typical and +0.081 ns fast in both modes;
* flat clock tree at slow: clk_core skew 0.744 ns and insertion 3.653 ns,
  clk_bx 0.386 and 2.791 ns, clk_up 0.544 and 3.618 ns (limits 0.8 and
  5.1 ns).

``make handoff`` on the same build gave HANDOFF PASS. The pin orders equal
those of releases 1.0 to 2.0 (``doc/handoff/*_pins.txt``), and the top's
hold-buffer summary is ``doc/handoff/jodhpur_src_top_route_17_hold_buffers.txt``.
The partition's summary equals release 2.0's but for the new table by
pattern.

Router's report
---------------

The router's own report of the antenna session's last route lists 150
violations, while sign-off's routing check reads 0 router violations on the
database and its DRC and LVS of the streamed layout pass. Why the two
disagree was not found. A scripted repair was tried by hand on a copy of the final database: the
nets named in the router's report (114) lost their wires in an incremental
global route, which gave them new guides, and were routed again, first three
passes and then a full route of the nets still named. It left 17 violations
after three passes and 17 after the full route, on a receive FIFO net
(``u_event_merger/g_receive[2].u_receive_fifo/net10721``) and the partition
output ``group_data[91]``. It is not part of the flow.
