top_route_17: lower placement density, timing closed, router violations left
=============================================================================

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

``signoff run --only timing,layout`` on this layout (``make
signoff-quick-top``) passed placement, antenna, grid, macros, electrical,
parasitics, corners, slack (42 items), routing, clocks, constrained,
exceptions and sdc. Power and IR could not run, because the partition's
sign-off report was not in this build yet.

=============================== ==================
figure                          jodhpur_src
=============================== ==================
setup slack (func, slow)        +0.308 ns
hold slack (worst of modes)     +0.117 ns (shift fast)
hold slack (func fast)          +0.118 ns
cell area                       417,982 um2
placed cells                    20,917
wire length                     2.219 m
clock skew (sign-off's figure)  3.004 ns
=============================== ==================

The whole sign-off run of this layout follows below.

Router violations
-----------------

A scripted repair was tried by hand on a copy of the final database: the
nets named in the router's report (114) lost their wires in an incremental
global route, which gave them new guides, and were routed again, first three
passes and then a full route of the nets still named. It left 17 violations
after three passes and 17 after the full route, on a receive FIFO net
(``u_event_merger/g_receive[2].u_receive_fifo/net10721``) and the partition
output ``group_data[91]``. It is not part of the flow.
