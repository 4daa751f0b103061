top_route_10: clean builds and the router after antenna repair
==============================================================

``make signoff`` (8 threads) in an empty checkout was started six times
this session, each on the commit that carried the last fix: feeb9ed (make
without ``-k``), then 401f4e4, 528ff6d, da38eda, a2660a4 and d2b1aba with
``make -k``. Four were stopped by hand once a newer fix was committed. The
first and the last built the partition again with the DEF of
:doc:`group_route_11`, byte for byte, and gave it SIGNOFF PASS; the last
also ran the partition's own checks::

   SIGNOFF PASS straw_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   UTILIZATION PASS, CLOCK_TREE PASS, HOLD_BUFFERS PASS, SCAN_SHIFT PASS, FOUR_STATE PASS (twice)

None of them finished the top.

The router after antenna repair
-------------------------------

Commit feeb9ed: the main route ended clean, ``check_antennas`` then found 20
nets over the rule, and the detailed route after ``repair_antennas`` sat
30 minutes at half of its guide-tile pass with 94 violations and 8 GB. It
was stopped. Probes on that layout, each from the same saved database
(``build/t9``, ``build/t12``):

====================================================== ======================================
what ran after the repair                              result
====================================================== ======================================
three router passes, then three more                   94, then 94, 94, 94: no progress
wires of 41 named nets destroyed, router in full       clean after its guide-tile pass
wires of 79 named nets destroyed, router in full       stalled again in the guide-tile pass
the same with incremental global route of those nets   94, then 192 violations: diverging
repair with diodes only                                1,731 violations after the first pass
repair with diodes only, every other cell held         11 shorts left after 60 passes
====================================================== ======================================

``repair_antennas`` legalizes after each of its iterations and moved every
cell of the top (20,029 reported) unless they were held; the nets it
repairs are long ones, two clock trunks among them, and their reroute
through the crowded band above the partitions did not close. Commit
d2b1aba therefore puts a diode beside each pin over the rule, reroutes
those nets' guides and routes the whole layout again from its guides. On
the clean build's layout this ended clean twice (20 and then 14 diodes);
13 nets were still over the rule after the second round and were left to
the ECO's antenna session.

Where the last clean build stopped
----------------------------------

The first ECO round's detailed route left 472 violations after three
passes; ``route_again`` destroyed the wires of the 379 nets they named and
routed in full, which ended clean. The second round's func session then
stopped when the clock balance removed a delay cell::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The cause was not found in this session. The signed-off top of
:doc:`top_route_09` does not come from this flow's last commit, and one
``make signoff`` of both levels from an empty checkout remains open
(``signoff/pending``, row ``clean_build``).

The antenna session routed again from its guides
------------------------------------------------

Commit d2b1aba also made the ECO's antenna session route the whole layout
again from its guides after each round. Run on top_route_09's layout with
the partition-output diodes of c815e16 (``build/t14b``, 8 threads, one
session of 28 minutes): 63 pins got a diode in the first margin round, and
each full route after a round left other nets over the rule, 9, 8, 9, 3
and finally 2 after the second kit-rule round, where the session stops.
That layout was not signed off. The antenna loops of the ECO route only
what they changed again, as in top_route_07 and top_route_09, whose
sessions ended with no net over the rule; the main route keeps the full
route from the guides, which ended clean on the clean build's layout and
left 13 nets over the rule to the ECO.

GRT-0703 reproduced
-------------------

The second round's func session, run again on the clean build's
``eco_1.odb`` with the clock balance not shedding delay cells
(``/work/scratch``, 8 threads), ran through: 116 cells added, setup
+0.278 ns and hold +0.120 ns at fast on its estimate. With shedding it
stops at the first removal, as in the build. The ECO now keeps the delay
cells that a round finds ahead of their target; the clock tree stage still
sheds them. Not yet shown on a whole clean build.
