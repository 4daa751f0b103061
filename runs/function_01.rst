function_01: testbenches, coverage and mutants on the RTL
=========================================================

Both testbenches were written from the specification by engineers who did
not write the RTL. They were run by ``signoff run ... --only
lock,design,bench,coverage,mutants`` at both levels, which is also what CI
runs on every landing.

Integration faults found by the benches
---------------------------------------

The first integration of the top sent no frame at all. The sequencer waited
for a one-cycle ``trigger_ready`` pulse, while the partition holds
``trigger_ready`` high until it accepts a window, so ``dispatch`` never rose.
The four-state script showed it first (only idle words on the uplink). The
sequencer now holds ``trigger_valid`` until all four groups accept it.

With the top running, every top run failed on status bit 18::

   workload 8414.7 ns, trigger 0: flags 17/18 = 1/0, expected 1/1
   resets 47014.481 ns, trigger 1: bit 18 = 0, lost 0, expected bit 18 = 1, lost 1

The sequencer's pending flag for the first frame after a bx reset was
cleared by ``core_rst_n``, so a core reset that overlapped or followed the
bx reset (power-up among them) lost it. The flag now has no reset and is set
while the bx reset is seen on clk_core. All top runs passed after the fix.

Mutants
-------

============================== ============ ============ ============
run                            all modules  control      survivors
============================== ============ ============ ============
partition, first bench         30 of 30     20 of 20     none
top, first bench               26 of 30     16 of 20     8
top, with ``crossing_count``   27 of 30     18 of 20     5
partition, with ``dense_edges`` 30 of 30    20 of 20     none
top, with ``age_limit``        28 of 30     19 of 20     3
============================== ============ ============ ============

The ``crossing_count`` run catches three of the eight top survivors: bit 11
of the crossing count stuck at 0, a checked entry reloaded during a bx
reset, and the window row reloaded every cycle. Of the five left, bit 2 of
the synchronized crossing count stuck at 0 is caught by the ``age_limit``
run (function_02), which ties each trigger's dispatch to an uplink word.
In the same sign-off run the merger's ``block_data_words`` mutant was
proved equivalent by the mutants check itself and replaced.

Three survivors remain, and ``scripts/mutant_proof.sh`` settles two of them
(function_02):

* The packer flag ``emitting`` without its reset clears on the first clock
  of a reset anyway. It is proved equal at the ports of ``straw_group``.
* The merger's ``lost_triggers`` loaded outside ``HEADER`` takes the same
  value, because its inputs do not change between ``HEADER`` and
  ``TRAILER``. It is proved equal at the ports of ``event_merger``.
* ``held_address[4]`` inverted on the hold path is not equal at the ports
  of ``config_registers``. The held address is used one to three clk_core
  cycles after it is captured, before the next clk_bx edge, unless the
  previous reply still waits. At the top that wait is at most one full
  frame (30.25 crossings), while a second packet completes 33 crossings
  after the first at the earliest, so by this estimate no port test can
  show the mutant at the specified clock periods. It stays a listed survivor.

Figures
-------

============================== ========= ============================
figure                         value     limit
============================== ========= ============================
dispatch_latency_cycles        13        at most 19
window_interval_cycles         6         at most 6
uplink_load_pct                75.64     74 to 78
event_rate_khz                 1000.0    at least 1000
lines and branches, partition  100%      90%
============================== ========= ============================

Not run here: gate-level simulation, which the whole sign-off run makes on
the final netlists (it passed on the partition in group_route_04).
