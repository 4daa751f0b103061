group_route_02: setup at sign-off's slow corner
===============================================

This run carried both fixes of :doc:`group_route_01` (the scan enable tree
and the extra hold uncertainty at the ring clock pins). It was the first
that we gave to ``signoff run signoff/straw_group.toml`` whole. Every check
passed, DRC and LVS included, except the stale pending rows, the missing
``runs/signoff.csv`` row and one real miss::

   OPEN  slack  41 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.12062 ns (at least 0),
       u_edge_finder/row_code[0][102]$_DFF_P_/Q to u_edge_finder/hit_count[2]$_DFF_P_/D;
       3 of 2225 endpoints miss, by 0.2696 ns in all

Cause
-----

The path is the hit count of the edge finder, 25 gates deep. The flow's own
report on the nominal extraction gave it +0.264 ns, global route +0.90 ns.
Sign-off reads the kit's nominal rules with the capacitance 12% higher at
the slow corner. The gap is in a few ``nand2_1`` and ``nor2_1`` gates that
drive long nets:

========================= ============== ============== ==============
net driver                placement      extracted      sign-off slow
========================= ============== ============== ==============
``_0996_/Y`` (nor2_1)     46 fF          65 fF          72 fF
``_1147_/Y`` (nand2_1)    52 fF          77 fF          86 fF
``_1150_/Y`` (nand2_1)    73 fF          90 fF          100 fF
========================= ============== ============== ==============

Repair with a larger margin did not help, because the estimate put the
path far from any margin worth using. A setup margin of 0.7 ns at global
route resized one gate and moved the estimated WNS from +0.537 to
+0.711 ns, but the path still read +0.264 ns once extracted. Timing
global route with the wire capacitance of Metal2 to Metal5 scaled put the
same path at +0.90 ns (factor 1.0), +0.01 ns (1.4) and -0.43 ns (1.6).

Fix
---

* At global route, setup is repaired with the layer capacitance raised by
  half (0.1 ns margin). Hold is then repaired on the platform's values.
  This repair fixed 8 endpoints with 4 buffers, 2 resized gates and one pin
  swap.
* The finish stage writes three SPEF files. The typical one is the nominal
  extraction. The slow and fast ones have the capacitance 12% over and under
  it, as sign-off does. The flow's reports and the hand-off views read the
  file of their corner.

================================== ================ ================
figure                             group_route_02   group_route_03
================================== ================ ================
setup WNS, func slow (sign-off)    -0.121 ns        +0.387 ns
setup WNS, func slow (flow)        +0.264 ns (nom.) +0.387 ns (slow)
hold WNS (sign-off)                +0.097 ns        +0.098 ns
hold WNS, func fast (flow)         +0.115 ns (nom.) +0.103 ns (fast)
cell area                          134,844 um2      134,890 um2
================================== ================ ================

The flow's slow figure now equals sign-off's to the picosecond. Run
group_route_03 was given to ``signoff run --only timing,layout``. Its one
new miss is in :doc:`group_route_04`.
