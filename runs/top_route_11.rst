top_route_11: diodes on the partition outputs
=============================================

:doc:`top_route_09`'s sized layout (``eco_size.odb``), taken through the
antenna session of commit a7b502f (``build/t14c``, 8 threads, one session
of 5 minutes): the margin round gave 63 gates on partition outputs a diode
beside them, the incremental route left 17 violations after three passes,
its fallback destroyed the wires of the 16 nets they named and routed in
full, and the next round found no pin near a limit and ``check_antennas``
clean. The layout was streamed and extracted by the flow's make targets.

Sign-off
--------

The whole run (``--out build/t14c/signoff/top_r1``, 27 minutes), with the
partition taken with its own sign-off report::

   SIGNOFF PASS jodhpur_src: 31 passed; not applicable: frozen, rebuilt, faults

The record check passes against the figures that top_route_09's run wrote
to ``runs/signoff.csv``. Setup slack +0.103 ns, hold slack +0.012 ns, cell
area 411,790 um2, wire length 2.265 m, power 102.31 mW at
``test=workload``, IR drop 0.29% (VDD) and 0.32% (VSS). At the operating
point (``jodhpur_src-operating --only power``): 43.39 mW.

Own checks
----------

* Stricter antenna deck: 0 markers (top_route_09: 8 markers on 2 gates at
  260.2).
* Hold buffers: 505 buffers, 2.00% of the standard-cell area.
* Flat clock tree: pass; at slow clk_core skew 0.609 ns and insertion
  3.728 ns, clk_bx 0.326 and 2.913 ns, clk_up 0.451 and 3.722 ns.
* Scan shift through all 16 chains, TopMetal2 spacing, floorplan targets:
  pass.
* Flat timing: as on top_route_09, func slow setup -0.022 ns, func fast
  hold -0.002 ns, shift hold -0.018 ns typical and -0.044 ns fast, on the
  same top-level endpoints, which sign-off passes. Open.
* The kit's extra DRC rules on the merged GDS (``scripts/drc_extra.sh``,
  one thread, 54 minutes): 0 errors.

Like top_route_09, this layout was built by stages, not by one ``make
signoff``.
