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

Figures of the sign-off run: setup slack +0.102 ns, hold slack +0.011 ns,
16,786 timed endpoints, cell area 411,450 um2, wire length 2.264 m, power
102.31 mW at ``test=workload``.

Own checks on this layout
-------------------------

* Hold buffers: 505 buffers, 2.00% of the standard-cell area (limit 10%).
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
