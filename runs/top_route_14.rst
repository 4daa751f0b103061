top_route_14: the mended top from synthesis, stopped in the ECO
=================================================================

A fresh clone of a203be3 with an empty ``build/`` built and signed off the
partition (``make -k signoff-group NUM_CORES=8 SIGNOFF_FLAGS=--record``),
then, at 62574fa, the top from synthesis with the trigger refusal mend
(``make -k finish-top picture-top congestion-top NUM_CORES=8``). The
partition's sources did not change, and its run gave the figures of
release 2.0 to the last digit::

   SIGNOFF PASS straw_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.69086 hold_slack_ns=0.076126 power_mw=22.896 cell_area_um2=1.4105e+05

The top was stopped in the ECO's sizing session.

Flow
----

=================== ===============================================================
stage               result
=================== ===============================================================
global route        no overflow (26.2% of resources); setup +0.119 ns at slow,
                    hold +0.056 ns at fast
detailed route      clean after two antenna rounds of 15 diodes each
ECO round 1         260, 201 and 16 cells added; farthest legalization move 172 um
ECO round 2         on round 1's extraction setup -0.264 ns; 152, 18 and 3 cells;
                    farthest move 646 um
ECO round 3         on round 2's extraction setup -2.382 ns; 83, 60 and 0 cells;
                    farthest move 691 um
sizing              on round 3's extraction setup -3.598 ns; 94 cells resized,
                    one moved 692 um; the router held 473 to 535 shorts in the
                    trigger FIFO for 18 passes, and the run was stopped
=================== ===============================================================

Cause
-----

The worst path on round 3's extraction runs from the trigger FIFO's read
address through its read multiplexer into ``entry_crossing_number[1]`` of
the sequencer::

   u_trigger_fifo/_2164_/Y (sg13g2_nand2_1)      0.300 pF   2.062 ns
   hold13216/X (sg13g2_buf_4)
   shift_hold_414028/X (sg13g2_buf_8)
   shift_hold_5114179/X (sg13g2_dlygate4sd1_1)
   shift_hold_5214180/X (sg13g2_dlygate4sd1_1)   0.257 pF   1.166 ns
   slack (VIOLATED)                                         -3.598 ns

The FIFO's gate and the sequencer's register stand at y = 688 and 665 um,
in the north middle. ``hold13216`` stood at y = 677 um after routing; when
round 3 upsized it, the legalizer moved it straight down to y = 19 um, into
the rows under the partitions, and the shift-mode hold cells of rounds 2
and 3 on the same register went to y = 8 to 23 um. Each ECO legalization
holds every unchanged cell locked, so a new or upsized cell needs a free gap
as wide as itself. In the 400 by 137 um window around the trigger FIFO the
gaps between cells were counted in sites:

============================= ================= =========================
layout                        gaps of 8 sites   largest gap
                              and more
============================= ================= =========================
routed (``route.odb``)        62                over 20 sites
after ECO round 3             0                 7 sites
============================= ================= =========================

The smallest delay cell (``sg13g2_dlygate4sd1_1``) is 8 sites wide, so
after the first rounds no new cell fitted anywhere near its load, and the
nearest gap was 650 um away. The region of the trigger path was held at a
density of 0.65, global placement filled its bins to 0.75, and the repairs,
clock cells and shift-mode hold cells added about a quarter in that area.

A trial that freed every cell within 25 um of a new or resized cell for the
ECO's legalization moved new cells at most 63 um, but it freed 12,054 cells
and sent 3,854 nets to be routed again, and round 2 then read setup
-11.2 ns with 117 slew misses on round 1's extraction. It was stopped and
not kept.

Fixes
-----

* Global placement fills a bin to 0.7 at most, and the trigger path is held
  at 0.6 in the north 65% of the middle (784baca, :doc:`top_route_15`).
* A blockage of 8 sites every 50 um along each row of the units' regions,
  removed by the ECO before its first change, was tried (7dfd3c2,
  :doc:`top_route_16`) and taken out again (e2e4a46); the lower density
  alone closed in :doc:`top_route_17`.

The hold-buffer check was run on round 3's database: with its new patterns
it counts 1,064 cells (4.02% of the cell area: 767 ``hold*``, 278
``shift_hold_*``, 19 ``uplink_hold_*``), and with the old pattern alone it
fails on 287 delay cells that match no pattern.
