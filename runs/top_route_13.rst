top_route_13: release 2.0 from one make signoff in an empty checkout
====================================================================

``make -k signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 0b60879 with an empty ``build/`` (``/work/clean_g``, 8 threads a
stage), from 00:50 to 02:53, 2 h 03 min in all. Its flow differs from
:doc:`top_route_12`'s in two places: the third ECO round leaves the clock
trees alone, and the sizing session gives each driver past 90% of its
Liberty capacitance limit its next drive strength.

Flow
----

=================== ===============================================================
stage               result
=================== ===============================================================
partition           GDS after 6 minutes; the same figures as group_route_11
top, to detail      two antenna rounds after detailed routing (20 and 14 diodes)
ECO round 1         299 cells added (func), 107 (shift), 3 (uplink)
ECO round 2         116, 8 and 8 cells added
ECO round 3         43, 12 and 0 cells added, no clock balance; on its extraction
                    setup +0.263 ns at slow, hold +0.300 ns slow and +0.106 ns fast
sizing              setup repair resized nothing (setup +0.263 ns was above its
                    0.1 ns margin); 2 drivers upsized for their load (a receive
                    FIFO's write pointer flop at 0.3008 pF against 0.3, a buf_2 at
                    0.5626 pF against 0.6)
antenna session     122 gates near a limit got diodes, then 2; each round's
                    incremental route fell back to a full route of the nets it
                    named (68 and 101); no violation after the last round
top GDS             02:14
=================== ===============================================================

Sign-off
--------

Both runs of the make, with ``--record``::

   SIGNOFF PASS straw_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jodhpur_src: 30 passed; not applicable: frozen, rebuilt, faults, record

Their figures are in ``runs/signoff.csv`` since commit f4db60a.

============================== ================== ==================
figure                         straw_group        jodhpur_src
============================== ================== ==================
setup slack (slow)             +0.691 ns          +0.248 ns
hold slack (worst of modes)    +0.076 ns          +0.041 ns (shift fast)
power at ``test=workload``     22.90 mW           101.88 mW
static IR drop                 0.13%              VDD 0.32%, VSS 0.31%
cell area                      141,051 um2        415,278 um2
wire length                    0.553 m            2.271 m
DRC, LVS, antenna              clean              clean
============================== ================== ==================

At the operating point (``--only power`` of the variants on this build,
``--out build/signoff/oper_group`` and ``oper_top``): partition 8.092 mW
(``power.macro_mw`` of the top variant is 8.092), top 42.96 mW, of which
10.30 mW are the top's own cells.

Own checks
----------

All passed in the same make:

* utilization, partition clock tree (clk_core 0.141 ns skew, 1.484 ns
  insertion; clk_bx 0.070 and 0.970 ns), four-state reset simulation;
* hold buffers: partition 472 (5.47% of cell area), top 656 (2.58%);
* scan shift through all 16 chains, no wrong bit: 117, 455 and 456 flops in
  each partition, 810, 1,143, 1,143 and 370 at the top;
* TopMetal2 spacing, floorplan targets, stricter antenna deck (0 markers,
  327 s);
* flat timing across the hierarchy: setup +0.248 ns (func slow), hold
  +0.305 ns slow, +0.186 ns typical and +0.081 ns fast in func, +0.041 ns
  fast in shift;
* flat clock tree at slow: clk_core skew 0.721 ns and insertion 3.704 ns,
  clk_bx 0.443 and 3.248 ns, clk_up 0.432 and 3.574 ns (limits 0.8 and
  5.1 ns).

The flat clk_core skew is 0.112 ns above top_route_11's, with 0.079 ns
left to its limit: the first two rounds' clock balance still raises each
clock's target to its latest tap (clk_bx from 2.06 to 2.79 ns at slow in
:doc:`top_route_12`), since the ECO adds delay cells and sheds none.
