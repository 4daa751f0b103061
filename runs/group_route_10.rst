group_route_10: the gated partition signed off
==============================================

The gated RTL (commit e18a0bf) puts six clock gates in front of the
partition's clk_core pipeline. We laid it out with the spares and the
release 1.1 outline of :doc:`group_route_06`, in four runs, and the last
one gives SIGNOFF PASS.

.. image:: group_route_10.png
   :width: 100%

Clock tree through the gates
----------------------------

``flow/cts.tcl`` is unchanged. The tree builder takes each gate's output
net as a tree of its own and hangs the gates' clock pins on the macro tree
of clk_core, beside the four ring read clocks. It moves each gate to the
centre of the registers behind it, builds the gated trees, and then evens
out the latency of the free branches with 28 delay buffers on clk_core
and 5 on clk_bx (CTS-0033 to CTS-0037), and 46 dummy loads. Gate
placement needed no script of ours. After global placement the gates stood
up to 600 um from the centre of their registers, and after the tree each
stands within 35 um of the first buffer of its subtree.

``scripts/clock_tree.sh`` on the final layout, functional mode, slow corner:

======================================= ============ ========= =================
group                                   clock pin    registers register arrival
======================================= ============ ========= =================
``u_window_reader/u_gate_read``         0.365 ns     120       1.374 to 1.438 ns
``u_window_reader/u_gate_context``      0.685 ns     47        1.362 to 1.378 ns
``u_edge_finder/u_gate_rows``           0.379 ns     288       1.396 to 1.488 ns
``u_edge_finder/u_gate_records``        0.515 ns     205       1.393 to 1.453 ns
``u_hit_packer/u_gate_block``           0.638 ns     188       1.375 to 1.393 ns
``u_group_output/u_gate_output``        0.810 ns     34        1.424 to 1.433 ns
free clk_core sinks (with ring clocks)  n/a          40        1.447 to 1.496 ns
======================================= ============ ========= =================

* clk_core: insertion 1.496 ns, skew 0.133 ns at slow (0.664 ns and
  0.077 ns at fast), against 2.7 ns and 0.6 ns.
* clk_bx: insertion 0.980 ns, skew 0.067 ns at slow.
* Release 1.1 had 1.059 ns and 0.101 ns on clk_core. The gated tree is
  0.44 ns deeper, which stays inside the 2.5 ns budget of the partition.

Each gate's clock pin arrives 0.6 to 1.1 ns ahead of its registers, so
its enable has that much less of the period. The enables' worst setup
slack at slow is +0.784 ns (``u_gate_read`` from the ``trigger_valid``
port) and +1.223 ns from a register (``record_valid`` to ``u_gate_block``,
through seven fanout buffers). Their hold slack is at least +0.44 ns.
Sign-off times the gates' enables as setup and hold checks in both modes
at the three corners. The SDC needed no change.

Electrical misses
-----------------

Run group_route_07, the first on the committed RTL, failed only in
``electrical`` (and ``record``)::

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over;
       worst u_hit_capture/hits[16]$_DFF_P_/Q 309.2 fF (at most 300)

That flop's output is a scan hop of 1,190 um to the next flop of the
clk_bx chain, which runs row by row across the partition. The global-route
estimate, with the wire capacitance raised by half, gave the net 0.17 pF
and extraction 0.31 pF. ``flow/place.tcl`` and ``flow/global_route.tcl``
now repair with ``-max_wire_length 800``, which buffered 11 long nets at
placement.

Run group_route_08 cleared it, but the flow's final report still showed a
ring write address pin over its slew limit, as group_route_06 had::

   u_latency_ring/u_ring2/u_macro/A_ADDR[3]    0.60    0.61   -0.01 (VIOLATED)

Its net runs 530 um from a ``buf_2`` to the ring and the next buffer. The
global-route estimate read 0.43 ns there, so 20% of slew margin would not
have caught it. Global-route repair now keeps 30%. A flow-only
``set_max_transition`` on the ring pins was tried first, but OpenSTA takes
no pin for it (STA-0100).

Run group_route_09 stopped in the incremental route after antenna repair::

   [ERROR GRT-0183] Net delaynet_1_clk_bx: heap underflow during 3D maze routing.

The net is one of the delay nets that balance clk_bx, and it carried the
tree builder's double-spacing rule, as 39 nets of the gated tree do (23 in
release 1.1). ``flow/global_route.tcl`` takes these rules off before global
routing, and run group_route_10 routed with 0 overflow (28.1% of
resources) and 0 markers after detailed routing.

Sign-off
--------

``signoff run signoff/straw_group.toml`` on group_route_10::

   SIGNOFF PASS straw_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first whole run failed only ``record``, because cell area, power, setup
and wire length had moved by more than 2% from release 1.1's figures. A run
with ``--record`` wrote the new figures (29 passed, record not applicable),
and the run above compared them. Slack from sign-off (TNS is 0 everywhere):

====== ======= ============= ============
mode   corner  setup (ns)    hold (ns)
====== ======= ============= ============
func   slow    +0.702        +0.347
func   typ     +1.848        +0.194
func   fast    +2.439        +0.086
shift  slow    +25.462       +0.347
shift  typ     +26.000       +0.169
shift  fast    +26.289       +0.076
====== ======= ============= ============

========================================= ==================== ====================
figure                                    release 1.1 (group_07) group_route_10
========================================= ==================== ====================
cells (no fill), cell area                8,083, 135,184 um2   8,295, 140,698 um2
flip-flops, clock gates                   1,017, 0             1,036, 6
spare cells and ties                      none                 72 and 16
starting utilization                      51.22%               51.64%
hold buffers                              5.48%                5.48% (472)
static IR drop                            0.13%                0.13%
power, ``test=workload``                  21.93 mW             22.89 mW
power, ``test=operating``                 16.37 mW             8.09 mW
chains (flops)                            117, 450, 450        117, 455, 456
========================================= ==================== ====================

The workload run offers a window in every cycle, so its gates are open in
most cycles, and it reads 0.96 mW above release 1.1.

Project checks
--------------

``make checks-group BUILD=build/fg/flow CHECKS=build/fg/checks``:

=================== ===================================================== ======
script              result                                                status
=================== ===================================================== ======
utilization.sh      51.64% at ``pdn.odb`` (52 +/- 2)                      PASS
clock_tree.sh       no miss in func or shift at slow, typ and fast        PASS
hold_buffers.sh     5.48% of 10%: clk_bx 4.65%, clk_core 0.83%            PASS
scan_shift.py       chains 0 to 2 (117, 455, 456 flops), 0 wrong bits     PASS
four_state.sh       RTL and partition netlist, no unknown output          PASS
=================== ===================================================== ======

The clk_core chains hold the gated flops with the free ones. In shift
every gate is open through ``scan_enable``, and the flush passes through
them. The hold buffers by macro pin are 2.3% of the cell area on the rings'
write side and 0.5% on the read side, and by scan hop 0.2%.

Power at the operating point
----------------------------

``signoff run signoff/straw_group-operating.toml --only power`` gave
8.089 mW, 49.4% of release 1.1's 16.366 mW, against the goal of 9.7 mW.
By kind (``scripts/power_breakdown.tcl``):

============= =========== ==============
kind (mW)     release 1.1 group_route_10
============= =========== ==============
clock tree    6.075       1.996
flip-flops    5.065       0.850
logic         0.347       0.363
ring macros   4.880       4.880
total         16.366      8.089
============= =========== ==============

The clk_core tree takes 1.51 mW, of which 0.41 mW are the delay buffers
that balance the free branches against the gated ones. The spare flops'
clock pins cost 0.05 mW.

Not checked
-----------

* The stricter antenna deck was not run on this GDS.
* The views (``make views-group``) were written but not compared with the
  routed partition in flat timing, since the top is not rebuilt yet.
* The SDC sets no clock path slew limit, so ``clock_tree.sh`` judged no
  slew. Sign-off's clock pin slew at typical is 58 ps.
* These runs used a build folder of our own. The official build from a
  clean checkout has not been run.
