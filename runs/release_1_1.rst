Release 1.1
===========

Release 1.1 is commit 0f295ca. It is release 1.0 with the configuration register
``parity_errors`` at 0x06, made as the functional ECO of :doc:`eco_01` on
the routed top of release 1.0. Its sign-off configuration is
``signoff/jodhpur_src_eco1.toml``. The partition is release 1.0's, and the
release 1.0 top is still built and signed off unchanged by the same make
run.

Steps
-----

All steps ran in one checkout of the repository, laid out empty with
``build/`` empty, on 8 threads a flow stage.

==== ========= ================================================== =========== =====================================
step commit    command                                            wall time   result
==== ========= ================================================== =========== =====================================
1    35e4ead   ``make -j2 signoff SIGNOFF_FLAGS=--record``        85 min 51 s release 1.0 built, its partition and
                                                                              top netlists and DEFs equal to the
                                                                              release build of 48067a4; SIGNOFF
                                                                              PASS straw_group; the ECO through
                                                                              its third round. Stopped, with the
                                                                              release 1.0 top's sign-off running,
                                                                              when the fourth round was added.
2    58b37aa   ``rm build/flow/jodhpur_src_eco1/final.*``,        38 min 41 s the ECO's fourth round and final
               then ``make -j3 signoff                                        layout; SIGNOFF PASS straw_group (29
               SIGNOFF_FLAGS=--record``                                       checks), jodhpur_src (30),
                                                                              jodhpur_src_eco1 (31); every project
                                                                              check PASS; make status 0
3    0f295ca   ``make handoff-eco1``                              1 min 18 s  HANDOFF PASS
4    0f295ca   ``signoff run signoff/jodhpur_src_eco1.toml        7 min 50 s  SIGNOFF PASS jodhpur_src_eco1 (32
               --release``                                                    checks, record within bounds)
5    0f295ca   ``signoff run signoff/straw_group.toml             5 min 33 s  SIGNOFF PASS straw_group (30 checks,
               --release``, beside step 4                                     record within bounds)
==== ========= ================================================== =========== =====================================

Commit 58b37aa changed only the list of repair rounds in ``eco/eco1.mk``.
Commit 0f295ca adds the figures that step 2 wrote to ``runs/signoff.csv``,
against which the release runs compare. The final files of the ECO had to
be removed by hand in step 2, because make keeps the intermediate databases
as secondary files and does not rebuild the final one when only the list of
rounds changes. ``bash .ci/run`` passed on fresh clones of 134c24c and of 7195ae8 (a comment
change in the patch script since the release commit) with an empty home
folder (``ci: 6 passed, 0 failed``, 280 s and 263 s), the release 1.1
function checks included.

Figures
-------

The README's release 1.1 figures against the release run's:

=============================== ================= ==================
figure                          README            release run
=============================== ================= ==================
top setup slack                 +0.261 ns         +0.2606 ns
top hold slack                  +0.063 ns         +0.0631 ns
top power                       119.8 mW          119.78 mW
top cell area                   436,688 um2       436,688 um2
ECO cells added                 663               663
ECO nets routed again           1,500             1,500
=============================== ================= ==================

The release run reads the ECO layout of step 2 without change, so its
figures are step 2's, and its record check compared 27 figures with
``runs/signoff.csv``, all within bounds.

Hand-off
--------

``make handoff-eco1`` writes the top's views of release 1.1 to
``build/handoff_eco1``: GDS with the partition merged (checked against the
partition's own GDS), LEF, Liberty models per corner, netlist, SPEF per
corner, the SDC of each mode read back in a fresh session, pin order and the
hold-buffer report. The pin order is identical to release 1.0's
(``doc/handoff/jodhpur_src_pins.txt``). The LEF differs from release 1.0's
only in its obstructions, and the resolved SDCs only in the reference pins
that the port budgets were taken from. The hold-buffer summary is
``doc/handoff/jodhpur_src_1_1_hold_buffers.txt``.

Not run
-------

The stricter antenna deck of the release 1.0 record ran on the merged
release 1.1 GDS (7 min 20 s). It marks the same two gates as on release 1.0
and none of the ECO. The kit's extra DRC rules (``scripts/drc_extra.sh``) were
started on the same GDS on one thread after step 2. Their result was not in
when this record was written, so they count as not run.
