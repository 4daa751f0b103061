Release 1.0
===========

Release 1.0 is commit 48067a4, with the layouts of run :doc:`top_route_04`.
Both levels give ``SIGNOFF PASS`` under ``signoff run --release``, which
fails on any open item and compares every main figure with
``runs/signoff.csv``.

Steps
-----

All steps ran in one checkout, laid out empty with ``build/`` empty, on
8 threads a flow stage.

==== ========= ================================================== =========== =====================================
step commit    command                                            wall time   result
==== ========= ================================================== =========== =====================================
1    de80a24   ``make -k -j2 signoff SIGNOFF_FLAGS="--record       30 min 44 s both levels built to GDS, every
               --release"``                                                   project check PASS; both sign-off
                                                                              runs refused the two flags together
2    af892a1   ``make -k -j2 signoff SIGNOFF_FLAGS=--record``      32 min 35 s nothing rebuilt; SIGNOFF PASS at both
                                                                              levels (29 and 30 checks), figures
                                                                              written to ``runs/signoff.csv``,
                                                                              every project check PASS
3    48067a4   ``make signoff-group signoff-top                    9 min 51 s  SIGNOFF PASS straw_group (30 checks),
               SIGNOFF_FLAGS=--release``                                      SIGNOFF PASS jodhpur_src (31 checks)
4    48067a4   ``make handoff``                                   not timed   HANDOFF PASS
5    de80a24   ``scripts/drc_extra.sh`` (the recipe of            54 min 41 s 0 markers of the kit's extra rules
               ``make drc-extra-top``) on the step 1 GDS                      on one thread, 1.8 GB
==== ========= ================================================== =========== =====================================

A second checkout of 48067a4, laid out empty with ``build/`` empty, was then
built and signed off by one plain ``make -j2 signoff`` in 61 min 53 s. Both
whole runs gave SIGNOFF PASS (straw_group 30 checks, jodhpur_src 31, the
record check included), every project check passed, and make ended with
status 0. Its top netlist and DEF are identical to those of step 1.

Commits af892a1 and 48067a4 changed no input of the flow (the order of the
two sign-off runs under ``make -j``, then records and documents), so the
layouts of step 1 stand. ``bash .ci/run`` passed on a fresh clone of
48067a4 with an empty home folder (``ci: 5 passed, 0 failed``, 173 s).

In the release run the top's DRC ran 590 rules of the kit's deck on the top
with the partition as a black box, whose own release run is clean with the
extra rules included. The extra rules on the merged top are step 5.

Figures
-------

The README's figures against the release run's:

=============================== ================= ==================
figure                          README            release run
=============================== ================= ==================
top setup slack                 +0.635 ns         +0.6349 ns
top hold slack                  +0.072 ns         +0.0722 ns
top power                       119.5 mW          119.46 mW
top IR drop                     VSS 0.66%         0.657%
top cells, cell area            25,685, 430,566   25,685, 430,566 um2
top outline                     4,433,994 um2     4,433,994 um2
top mutants caught              28 of 30          93.3%
uplink load                     75.64%            75.64%
partition setup slack           +0.421 ns         +0.4207 ns
partition hold slack            +0.096 ns         +0.0960 ns
partition IR drop               0.13%             0.126%
partition mutants caught        20 of 20          100%
DRC violations, both levels     0                 0
=============================== ================= ==================

Every figure agrees. The release run's record check found all 25 of the
top's recorded figures within its bounds.
