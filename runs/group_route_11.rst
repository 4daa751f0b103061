group_route_11: antenna margin for the stricter deck
====================================================

Release 2.0 must be clean under the stricter antenna deck
(``scripts/antenna_strict.sh``, described in :doc:`top_antenna_01`). The
partition of group_route_10 was not. We added a margin step to the route
stage and rebuilt the partition from synthesis in a build folder of its own
(``make final-group gds-group views-group report-group``, 8 threads, 10
minutes, 7 of them in the route stage). The result gives SIGNOFF PASS and
the deck marks nothing.

Markers on group_route_10
-------------------------

The deck on group_route_10's GDS, with topcell ``straw_group``::

   antenna_strict: straw_group 357.375 137.567 ratio 224.7 Ant.b_Metal4 (4 markers)
   antenna_strict: straw_group 524.365 201.140 ratio 201.2 Ant.b_Metal4 (4 markers)
   antenna_strict: straw_group 1288.045 129.168 ratio 214.3 Ant.b_Metal3 (5 markers)
   antenna_strict: straw_group, 26 markers on 6 gates, 87 s on 2 threads
   antenna_strict: FAIL

Each of the three places is one input pin (two gates of one pair, the
second line of each pair left out above). The gate at 524.4 um is
``hold3878/A`` on ``write_data\[44\]``, which ``check_antennas`` reads at
197.3 of 200. The other two lie inside the rings, under the read port's
address pins. By position they are ``B_ADDR[1]`` of ``u_ring0`` (router 168.3)
and ``B_ADDR[5]`` or ``B_ADDR[4]`` of ``u_ring3`` (router 146.9 on
``B_ADDR[5]``). Net ``net2985`` of release 1.1 has no counterpart of that
name in the gated layout. Its pin, ``A_ADDR[2]`` of ``u_ring0``, reads 74.3
for the router and was not marked.

Fix
---

``flow/route.tcl`` now runs a margin step after the kit-rule repair loop.
It reads every gate pin's ratios from ``check_antennas -verbose``, puts an
``sg13g2_antennanp`` beside each pin above 90% of a limit and each SRAM
input above 25%, and routes those nets again by an incremental global route
and a detailed route, for at most three rounds. It is the step of the top's
ECO session, with the partition's own layer adjustments.

=========== ==================== =====================================
round       pins near a limit    detailed route
=========== ==================== =====================================
0           62 (52 SRAM inputs)  542 violations, 0 after 4 passes
1           3 SRAM inputs        37 violations, 0 after 2 passes
2           0                    not run
=========== ==================== =====================================

The 25% share holds. The deck marked only SRAM inputs that the router put
at 73% and 84% of the limit, and the rebuilt GDS has none marked, so no
other pin class needed a lower share.

Note that the kit's LEF gives the limit of 200 without a diffusion term,
so a diode does not lower what ``check_antennas`` reads for a pin. The step
picks a pin again whenever its rerouted net stays above the share, and
round 1 put a second diode beside three pins. The three rounds bound the
count.

Results
-------

===================================== ======================= =======================
figure                                group_route_10          group_route_11
===================================== ======================= =======================
stricter deck                         26 markers on 6 gates   0 markers, 76 s
kit deck and ``check_antennas``       clean                   clean
cells (no fill), cell area            8,295, 140,698 um2      8,360, 141,052 um2
diodes (repair and margin)            50                      115 (65 margin)
wire length                           552,215 um              552,657 um
setup, func slow                      +0.702 ns               +0.691 ns
hold, worst (shift fast)              +0.076 ns               +0.076 ns
power, ``test=workload``              22.89 mW                22.90 mW
power, ``test=operating``             8.089 mW                8.092 mW
===================================== ======================= =======================

``signoff run signoff/straw_group.toml`` on the rebuilt layout::

   SIGNOFF PASS straw_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against the figures of group_route_10, since none
moved by 2%, so ``runs/signoff.csv`` keeps them. Slack from sign-off (TNS
is 0 everywhere):

====== ======= ============= ============
mode   corner  setup (ns)    hold (ns)
====== ======= ============= ============
func   slow    +0.691        +0.346
func   typ     +1.853        +0.194
func   fast    +2.441        +0.086
shift  slow    +25.460       +0.346
shift  typ     +25.999       +0.170
shift  fast    +26.289       +0.076
====== ======= ============= ============

* Clock tree at slow: clk_core insertion 1.496 ns and skew 0.133 ns,
  clk_bx 0.981 ns and 0.073 ns.
* Hold buffers: 472, 5.47% of the cell area (clk_bx 4.64%, clk_core 0.82%).
* Starting utilization 51.64%, static IR drop 0.13% (VDD).
* Power at the operating point (``straw_group-operating``, ``--only
  power``): 8.092 mW against the goal of 9.7 mW, 49.4% of release 1.1's
  16.37 mW.

``make checks-group`` passes every script: utilization, clock tree (no
miss in either mode at any corner), hold buffers, scan shift (chains of
117, 455 and 456 flops, no wrong bit) and the four-state runs on RTL and
netlist.

The layout differs from group_route_10 by the diodes and a few rerouted
nets, which do not show at the picture's scale, so
``group_route_10.png`` stands for this run.

Not checked
-----------

* The two SRAM gates of the first GDS are matched to their pins by
  position only.
* The views of the rebuilt partition were not yet read by the top or
  compared in flat timing.
