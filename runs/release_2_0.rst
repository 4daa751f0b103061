Release 2.0
===========

Release 2.0 is commit e63152f. It is release 1.1's function with clock
gates at both levels, both levels laid out again from synthesis
(:doc:`top_route_13`), with its figures as the record in
``runs/signoff.csv``.

Steps
-----

All steps ran in one checkout of the repository (``/work/clean_g``), cloned
fresh with ``build/`` empty, on 8 threads a flow stage.

==== ========= ================================================== =========== =====================================
step commit    command                                            wall time   result
==== ========= ================================================== =========== =====================================
1    0b60879   ``make -k signoff NUM_CORES=8                      2 h 03 min  SIGNOFF PASS straw_group (29 checks)
               SIGNOFF_FLAGS=--record``                                       and jodhpur_src (30 checks), the
                                                                              record written; every project check
                                                                              PASS; make status 0 (run
                                                                              top_route_13)
2    0b60879   ``signoff run`` of both ``-operating`` variants    7 min       partition 8.092 mW, top 42.96 mW
               with ``--only power``
3    f4db60a   ``signoff run signoff/straw_group.toml             under 9 min SIGNOFF PASS straw_group (30 checks,
               --release``                                                    record within bounds of the old rows)
4    f4db60a   ``signoff run signoff/jodhpur_src.toml             under 9 min SIGNOFF FAIL: record only, against
               --release``, beside step 3                                     the old figures (see below)
5    e63152f   ``make handoff``                                   4 min       HANDOFF PASS
6    e63152f   ``signoff run signoff/straw_group.toml             4 min 53 s  SIGNOFF PASS straw_group (30 checks,
               --release``                                                    record 18 of 18 within bounds)
7    e63152f   ``signoff run signoff/jodhpur_src.toml             6 min 50 s  SIGNOFF PASS jodhpur_src (31 checks,
               --release``, beside steps 5 and 6                              record 27 of 27 within bounds)
==== ========= ================================================== =========== =====================================

Between 0b60879 and e63152f only records changed: f4db60a removed
``signoff/pending``, whose three rows were closed by step 1, and e63152f
put step 1's figures into ``runs/signoff.csv``, which f4db60a had left out
by mistake. Step 4 therefore compared the top with top_route_09's figures
and failed on two of them (setup slack 0.248 against 0.102 ns, 350 against
352 excepted endpoints); it passed every other check. No file that the
flow or a check reads changed between step 1 and step 7, so the layouts of
steps 3 to 7 are step 1's.

Figures
-------

The README's release 2.0 figures against the release run's:

=============================== ================= ==================
figure                          README            release run
=============================== ================= ==================
top setup slack                 +0.248 ns         +0.2481 ns
top hold slack                  +0.041 ns         +0.0414 ns
top power                       101.88 mW         101.88 mW
top cell area                   415,278 um2       415,278 um2
partition setup slack           +0.691 ns         +0.6909 ns
partition hold slack            +0.076 ns         +0.0761 ns
partition power                 22.90 mW          22.90 mW
=============================== ================= ==================

Hand-off
--------

``make handoff`` writes the views of both levels to ``build/handoff``: GDS
(the partition's cell in the top's layout checked against its own GDS,
63,921 shapes), LEF, Liberty models per corner, gate netlists, SPEF per
corner, the SDC of each mode read back in a fresh session without a warning,
pin orders and hold-buffer reports. Both pin orders equal the committed
ones of releases 1.0 and 1.1 (``doc/handoff/*_pins.txt``). The hold-buffer
summaries are ``doc/handoff/straw_group_2_0_hold_buffers.txt`` (472
buffers, 5.47%) and ``doc/handoff/jodhpur_src_2_0_hold_buffers.txt`` (656
buffers, 2.58%). The SDC read-back at slow gives setup +0.691 ns (partition)
and +0.248 ns (top).

DRC
---

Step 1's sign-off of the top ran 862 KLayout rules on the merged GDS in
29 minutes with no marker. The release runs leave the kit's extra rules out
above 10,000 cells, as their note says, and took 7 minutes for the top's
DRC. ``scripts/drc_extra.sh`` (the kit's extra rules alone, one thread) was
started on the release GDS at 03:10, on one thread. Its result was not in
when this record was written, so it counts as not run.

Operating point
---------------

On the same build, the variants with ``--only bench,placement,power,goals``
pass their goals: partition 8.092 mW (at most 9.7), top 42.96 mW (at most
52.0) with 10.30 mW in its own cells (at most 12.8). The breakdown by kind
and clock is in ``runs/power_02.rst``.
