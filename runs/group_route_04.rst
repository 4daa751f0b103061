group_route_04: partition signed off
====================================

Run group_route_03 closed setup (see :doc:`group_route_02`), but
``signoff run --only timing,layout`` found one pin over the kit's
capacitance limit in both modes::

   OPEN  electrical  17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over;
       worst u_hit_capture/hits[45]$_DFF_P_/Q 306.6 fF (at most 300)

That flop's output runs 420 um west to the parity gate of its ring word and
730 um east to the next flop of its scan chain, which is taken row by row
across the partition. ``repair_design -cap_margin 20`` at global route
changed nothing, because the estimate gave the net less than 240 fF. The
global route stage now runs ``repair_design -cap_margin 10`` inside the
same raised wire capacitance as setup repair. It buffered 12 nets, this one
included.

.. image:: group_route_04.png
   :width: 100%

Sign-off
--------

``signoff run signoff/straw_group.toml`` on this run gave::

   SIGNOFF PASS straw_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first whole run on it had two failures, both of them pending rows under
which nothing failed any more (``straw_group:electrical`` and
``straw_group:record``). That run wrote ``runs/signoff.csv`` with
``--record``. We removed the rows and ran again.

Slack from sign-off (TNS is 0 everywhere):

====== ======= ============= ============
mode   corner  setup (ns)    hold (ns)
====== ======= ============= ============
func   slow    +0.421        +0.409
func   typ     +1.891        +0.236
func   fast    +2.469        +0.096
shift  slow    +24.970       +0.409
shift  typ     +25.716       +0.236
shift  fast    +26.141       +0.121
====== ======= ============= ============

The flow's own report on its corner SPEF files read +0.421 ns setup at the
slow corner and +0.100 ns hold at the fast one.

Layout and clocks
-----------------

======================================== ====================================
figure                                   value
======================================== ====================================
global route overflow                    0 (27.4% of Metal2 to Metal5 used)
detailed route markers                   1,888 after the first pass, 0 after
                                         the fourth; sign-off router check 0
antennas                                 75 at global route, mended by 32
                                         jumpers and 47 diodes; 0 after
                                         detailed route
DRC (kit deck), LVS                      clean
cells (no fill), cell area               8,083, 135,184 um2 (64.2% of rows)
hold buffers                             454, 7,410 um2, 5.48% of cell area
static IR drop                           0.13% (1.5 mV)
clk_core insertion, skew (slow)          1.059 ns, 0.101 ns
clk_bx insertion, skew (slow)            0.933 ns, 0.080 ns
clk_core, clk_bx insertion (fast)        0.474 ns, 0.411 ns
======================================== ====================================

Insertion and skew are from ``scripts/clock_tree.sh`` on the corner SPEF
files. The rings' clock pins are the earliest sinks of clk_core, 0.1 ns
ahead of the latest flop. Most hold buffers sit on clk_bx (4.82%): the hit
inputs, whose minimum input delay is 0.0 ns at the partition pin, and the
rings' write data (2.1%).

Project scripts on ``final.odb``:

=================== =================================================== ======
script              result                                              status
=================== =================================================== ======
clock_tree.sh       no miss in func or shift at slow, typ and fast      PASS
hold_buffers.sh     5.48% of 10%                                        PASS
utilization.sh      51.22% at ``pdn.odb`` (52 +/- 2)                    PASS
scan_shift.py       chains 0 to 2 (117, 450, 450 flops), 0 wrong bits   PASS
=================== =================================================== ======

Views
-----

``make views-group`` wrote ``straw_group.lef`` and
``straw_group_{slow,typ,fast}.lib`` in ``build/flow/straw_group/``, one
corner a session, on the SPEF of that corner and without the ports'
driving cells. The supply pins are on TopMetal1.

Not checked
-----------

* The views were not compared with the routed partition in flat timing,
  because the top is not routed yet.
* The SDC sets no clock path slew limit, so ``clock_tree.sh`` judged no
  slew. Sign-off's clock pin slew at the typical corner was 56 ps.
* The stricter antenna deck of the closing notes was not run on this GDS.
  No diode was put at the partition's inputs for the top's wires.
* Density was not checked by the DRC run.
