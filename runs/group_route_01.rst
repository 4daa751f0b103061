group_route_01: first routed partition
======================================

The partition went from ``place.odb`` through the clock trees of
:doc:`group_cts_01`, hold and setup repair in each mode, global route,
antenna repair, fill and detailed route to ``final.odb`` and its GDS. The
stages are ``make cts-group`` to ``make gds-group``. Routing itself was
clean at the first attempt:

* global route: no overflow, 26.6% of the Metal2 to Metal5 resources used
  (Metal2 45%, Metal3 48%, Metal4 11%, Metal5 21%), 656,784 um of wire
* detailed route: 326 markers after the first pass, none after the fourth
* antennas: 77 nets at global route, mended by 34 jumpers and 46 diodes.
  One net was left after detailed route, and one more diode cleared it.

Two faults showed once the routed database was timed on extracted wires.

Scan enable
-----------

``report_check_types`` listed every scan flop::

   Pin                                    Limit    Slew   Slack
   u_hit_capture/hits[0]$_DFF_P_/SCE       2.51   18.88  -16.38 (VIOLATED)
   u_window_reader/captured[0]$_DFF_P_/SCE    2.51   18.88  -16.37 (VIOLATED)

``scan_enable`` is held by case analysis in both modes, so ``buffer_ports``
and ``repair_design`` in placement treated it as a constant and left one
net of 1,017 scan flop loads on the port. The clock tree stage now lifts the
case analysis, puts one ``sg13g2_buf_8`` at the port and lets
``repair_design`` build the fanout tree (175 buffers), then sets the case
analysis again before the trees are built.

Hold after extraction
---------------------

Repaired with 0.1 ns of hold margin, the worst hold slack after extraction
was 0.010 ns, at the rings' write data::

   Startpoint: u_hit_capture/hits[92]$_DFF_P_
   Endpoint: u_latency_ring/u_ring2/u_macro (A_DIN[30])
   0.354    0.785   library hold time
                     0.010   slack (MET)

We timed the same database on placement estimates and on its SPEF and
compared each hold endpoint. Only the ring pins lost much: A_DIN, A_ADDR,
A_WEN and A_MEN up to 0.127 ns and B_ADDR up to 0.054 ns. No register
endpoint lost more than 0.041 ns. A margin of 0.2 ns on every endpoint at
global route put 622 endpoints into repair, and the incremental global
route then stopped::

   [INFO RSZ-0046] Found 622 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

We stopped that run. The repair sessions now add 0.1 ns of hold uncertainty
at the rings' A_CLK and B_CLK pins only (0.15 ns in all), and keep the
0.1 ns margin elsewhere. :doc:`group_route_02` is the run with both fixes.

================================ ================= =================
figure (extracted, nominal RC)   group_route_01    group_route_02
================================ ================= =================
setup WNS, func slow             +0.371 ns         +0.264 ns
hold WNS, func fast              +0.010 ns         +0.115 ns
hold WNS, shift fast             +0.010 ns         +0.124 ns
slew, capacitance, fanout        1,017 pins over   none over
hold buffers                     400 (4.92%)       449 (5.43%)
================================ ================= =================

Not checked on this run: sign-off, the project's scripts and the views.
