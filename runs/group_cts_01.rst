group_cts_01: partition clock trees and repair sessions
======================================================

We built the partition's trees on ``place.odb`` with the kit's fanout limit
of 8 (clusters of at most 8 sinks) and a ``sg13g2_buf_16`` at each root,
then compared three buffer spacings. Each row is one ``clock_tree_synthesis``
run, timed at the slow corner on wires estimated from placement.

============ ================ ========== ============== ============== ============== ========= =======
spacing      buffers          clusters   clk_core flops clk_bx flops   ring clocks    clock pin buffers
                                                                                      slew
============ ================ ========== ============== ============== ============== ========= =======
100 um       buf_4, 8, 16     60 um      1.21-1.35 ns   1.23-1.32 ns   1.26-1.28 ns   not read  261
150 um       buf_8, 16        100 um     1.06-1.13 ns   1.04-1.11 ns   1.06-1.09 ns   0.153 ns  236
200 um       buf_8, 16        100 um     1.00-1.06 ns   0.89-0.99 ns   0.89-0.98 ns   0.098 ns  214
============ ================ ========== ============== ============== ============== ========= =======

The clk_bx registers are not grouped in the south gap. The hit capture
flops sit in the central band next to the write data pins of the ring they
feed, so the 117 sinks span x = 28 to 1,491 um and the tree must cross the
whole partition. The tool reported for the first setting::

   [INFO CTS-0098] Clock net "clk_bx_regs"
   [INFO CTS-0101]  Average sink wire length 994.98 um
   [INFO CTS-0102]  Path depth 9 - 9

Fewer, larger repeaters on the long runs between the rings took 0.3 ns off
both trees and lowered the clock pin slew. We kept 200 um, the longest
spacing that the closing notes report as served on this kit. The ring clock
pins arrive 0.03 to 0.1 ns ahead of the flops of their clock, inside the
0.5 ns window that the specification allows.

Repair sessions
---------------

The first repair script loaded both modes at both corners as four scenes in
one session. Two faults made us drop that:

* Reading a mode's SDC again once its scenes exist stopped OpenROAD::

     [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
     terminate called after throwing an instance of 'std::runtime_error'

* With the scenes defined after the modes were read, the port budgets lost
  their reference pins. An input path started at 0.000 ns of clock network
  delay, against 1.02 ns in a session with one mode, so hold repair put a
  delay cell on ``core_reset_n`` (``hold3615``) that no hold check needs.

The flow now holds one mode a session. ``repair.tcl`` runs in functional
mode and then in shift mode, each at the slow and fast corners. The second
session found no hold miss left.

============================= ============== ==============
repair after the tree         four scenes    one mode each
============================= ============== ==============
hold buffers                  389            380
hold buffer share             4.80%          4.69%
setup WNS, func slow          0.922 ns       0.898 ns
hold WNS, func fast           0.090 ns       0.090 ns
============================= ============== ==============

Not checked here: slew and insertion at the typical corner, and the trees
on extracted wires. Those are in :doc:`group_route_01`.
