Function_02: age limit, ring parity and mutant proofs
=====================================================

This record covers a new top run for the age rule, a parity run that waits
for a ring macro model, and a proof script for the mutants that the benches
leave. Both levels were run with ``signoff run ... --only
lock,design,bench,coverage,mutants``, and the RTL is unchanged.

Age limit
---------

Review case S1 was covered only in aggregate by ``frame_buffer``, and
survivor 12 (bit 2 of the synchronized crossing count stuck at 0) moves the
age decision by up to 7 crossings, which no earlier check could resolve.

The new top run ``age_limit`` fills the frame buffer with full frames at
latency 200 and then offers a trigger every 28 crossings, a little faster
than full frames leave. Each trigger therefore waits behind the buffer, and
its age at dispatch climbs by about 2.25 crossings per trigger until one is
discarded. The ages sweep across the limit three times with different
phases. At the end two triggers take the next two dispatches, so the one
behind them reaches its dispatch at an age near 263 and must be discarded.

Every frame is full, so the bench knows which uplink word frees room for
each trigger's frame (26 words free of 1,024). It takes the age at that
word, widened by 240 ns before it (read-ahead of the buffer) and 30 ns after
it, and checks:

* a trigger of age 248 or less is sent, one of 252 or more is discarded,
* the next frame counts every discard in its lost count (the existing
  trailer check),
* measured against the same word, no trigger sent is older than a trigger
  discarded, within 12.5 ns. This rests on a fixed offset between the word
  and the dispatch in one run, which is a bench assumption and not a
  specification figure.

A bound on the FIFO occupancy, taken from the same words, keeps a refused
trigger from being judged as discarded.

=============================== ============ =================
figure                          value        note
=============================== ============ =================
triggers checked                63           at least 60
oldest sent, past its word      254.88       crossings
youngest discarded              255.86       crossings
S1 trigger                      253 to 264   discarded, counted
run time                        0.14 s       95 us simulated
=============================== ============ =================

With survivor 12 put into a copy of the RTL the run fails::

   ERROR 95475.000 ns: slot check: trigger 69 sent at 254.59 crossings past its slot word, trigger 95 discarded at 252.63

and the sign-off run catches it (``mutants.csv``: ``12,all,caught,test=age_limit``).

Ring parity
-----------

Parity was only ever checked as 0, because the bench uses the kit's SRAM
model, which has no way to flip a stored bit, and a bench may not reach
inside the design. ``tb/ring_macro_model.sv`` is our own model of both
ring macro cells. It reads the package ``ring_faults`` of the top bench and
inverts one bit of the next write of an armed word into a ring macro. The
case ``top_parity`` arms six faults, one in each of ring0 to ring3 and two
more, on data bits and on parity bits (31 and 15), and reads each faulted
row as window row 0, 1 and 2 in turn. The expected group headers carry the
parity flag of the row, the data as read, and trailer bit 16 must equal the
OR of the headers. The specification defines no parity counter, so these
flags are what the run checks.

The run needs the model in the top configuration (``model =
"tb/ring_macro_model.sv"`` on both ring macros) and ``+test=parity`` in the
bench list. Neither is in place, so the run is not in the list yet. In a
copy of the project with both lines, ``--only design,bench,mutants`` gave
bench 17 of 17 items (12 runs, ``FIGURE parity_frames 6``) and the same
mutant survivors. With the kit's model the run fails on each frame with a
fault (``group blocks match no expected settings``).

Mutant proofs
-------------

``scripts/mutant_proof.sh`` rebuilds each survivor by a text change that
matches the mutants report, reads the original and the mutant with
``read_slang``, starts both from zeros with resets released at a clock edge,
and proves them equal with ABC ``dprove`` (register correspondence, then
induction and PDR). Unchanged submodules are cut where they slow the proof.
In the straw group the ring macros and the clk_bx hit capture are cut and
the read pins are shared. In the merger the receive FIFOs are cut, and a
FIFO head that is valid and not popped is assumed to stay. A separate FIFO
lemma proves that, for every input that never writes a full FIFO or pops
an empty one.

========================================= ================ ===============
mutant                                    ports            result
========================================= ================ ===============
23, ``emitting`` never reset              straw_group      PROVEN, 20 s
29, ``held_address[4]`` hold path         config_registers counterexample
98, ``lost_triggers`` outside HEADER      event_merger     PROVEN, 1 s
104, ``block_data_words`` every cycle     event_merger     no result, 300 s
8, caught by the benches                  event_merger     counterexample
========================================= ================ ===============

The script exits 1, as it must while 29 and 104 are open. Mutant 8 is the
check that a change that matters is not proven. For 104 the mutants check
itself proved the mutant equivalent in this run and replaced it, but our
proof with its helper assertions did not finish within 300 s.

Mutant 29 is not equal at the ports of ``config_registers``: with a clk_bx
edge before the access runs, bit 4 of the held address has toggled. At the
top the access runs within three clk_core cycles of the request unless the
previous reply still waits, and that wait ends before a second packet can
complete. No port test can show it at the specified clock periods, so it
stays a listed survivor.

Sign-off results
----------------

=============== ============= ============= ============= =========================
level           verdict       all mutants   control       survivors
=============== ============= ============= ============= =========================
straw_group     PARTIAL, pass 30 of 30      20 of 20      none
jodhpur_src     PARTIAL, pass 28 of 30      19 of 20      23, 29, 98
jodhpur_src (1) PARTIAL, pass 27 of 30      18 of 20      12, 23, 29, 98, 104
=============== ============= ============= ============= =========================

(1) function_01, before ``age_limit``.

The partition run took 14 s and the top run 1 min 33 s, of which the
bench took 14 s for 11 runs.

Not done or not checked
-----------------------

* The parity run is in the top's bench list, with the ring macro model
  named under both [[macro]] entries of the top configuration; a later run
  of the top's function checks (bench 17 of 17 items, coverage, mutants 28
  of 30 and 19 of 20) passed with it. The partition bench has no parity run.
* Mutants 29 and 104 are not proven, and the proof script is not in CI
  because it fails on them and takes about 5 minutes.
* Gate-level simulation was not run here.
