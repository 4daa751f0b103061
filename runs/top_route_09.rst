top_route_09: a sizing session on the routed top
================================================

:doc:`top_route_07`'s final layout (flow of commit 1022247, partition of
:doc:`group_route_11`), taken on by two sessions of the flow of commit
d2b1aba, 7 threads each (``build/t14/run.sh`` style, by hand):

1. the last ECO session, which extracts the routed layout as sign-off does
   and only resizes cells on paths short of 0.1 ns of setup
   (``SIZE_ONLY``): before, setup -0.058 ns at slow; four cells resized,
   eight nets rerouted; after, +0.124 ns on its own extraction;
2. the antenna session: no gate pin near a limit, ``check_antennas``
   clean, no diode added.

The layout was then streamed and extracted by the flow's make targets.

Sign-off
--------

The first whole run (``--out build/t14/signoff/top_r1``, 31 minutes)
failed only where the folder lacked the synthesized netlist, which had not
been copied in (size, equiv, gatesim), and on the record, whose figures are
release 1.1's::

   SIGNOFF FAIL jodhpur_src (not signed off): 27 passed; failed: gatesim, size, equiv; open: record

DRC, LVS (the partition taken with its own sign-off report), antenna,
electrical, slack, crossings, power and IR passed. With the netlist in
place, ``--only size,equiv,gatesim`` passed all three (``top_only``). The
netlist is release 2.0's top synthesis; it equals the one that an empty
checkout synthesizes, but for its ``src`` attributes.

A second whole run with ``--record`` (``--out build/t14/signoff/top_rec``,
31 minutes), with the netlist in place and the record row gone from
``signoff/pending``::

   SIGNOFF PASS jodhpur_src: 30 passed; not applicable: frozen, rebuilt, faults, record

It wrote the top's 25 figures to ``runs/signoff.csv`` in place of release
1.1's. Figures of that run: setup slack +0.102 ns, hold slack +0.011 ns,
16,786 timed endpoints, cell area 411,450 um2, wire length 2.264 m, power
102.31 mW at ``test=workload``.

Own checks on this layout
-------------------------

* Hold buffers: 505 buffers, 2.00% of the standard-cell area (limit 10%).
* Flat clock tree (``scripts/clock_tree.sh``, both netlists): pass. At
  slow, clk_core skew 0.611 ns and insertion 3.730 ns, clk_bx 0.326 ns and
  2.913 ns, clk_up 0.452 ns and 3.723 ns (limits 0.8 and 5.1 ns); the
  gated trigger FIFO words no longer arrive late (clk_bx skew 0.948 ns in
  top_route_05).
* Scan shift through all 16 chains: no wrong bit. Floorplan targets:
  pass.
* The kit's extra DRC rules on the merged top (``scripts/drc_extra.sh``,
  one thread, 63 minutes): 0 errors.
* Stricter antenna deck: 8 markers on 2 gates, ratio 260.2 on Metal4 at
  (2263.8, 511.3) and (2263.8, 513.1), on ``fanout13445``, a buffer that
  the ECO put on the partition output ``group_data[48]``. check_antennas
  sees no driver inside the partition's abstract, so it asked for no
  diode. The antenna session of commit c815e16 gives every gate on a
  partition output a diode; not yet shown on a signed-off layout.
* Power at the operating point (``signoff/jodhpur_src-operating.toml
  --only power``, partitions at 8.092 mW each): 43.39 mW against the target
  of at most 52.0 mW (release 1.1: 97.79 mW).
* TopMetal2 spacing: pass.
* Flat timing (``scripts/flat_timing.sh``): func slow setup -0.023 ns
  (the same sequencer endpoint, which sign-off reads at +0.10 ns), func
  fast hold -0.002 ns into two trigger FIFO scan inputs, shift hold -0.019
  and -0.044 ns at typical and fast into the configuration reply word.
  Sign-off passes all four. The cause of the difference was not found:
  extracting the top with sign-off's cut resistances changed no figure.
  The flat check, unlike sign-off, times the partitions as netlists with
  their own parasitics.

What this layout is not
-----------------------

It is not built by one ``make signoff``: its placement and clock tree come
from the build of :doc:`top_route_06`, and its ECO from the flow of
1022247, with the two sessions above by hand.
