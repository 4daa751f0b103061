top_route_12: a whole make signoff from an empty checkout
=========================================================

``make -k signoff NUM_CORES=8`` in a fresh clone of commit ec223df with an
empty ``build/`` (``/work/clean_f``, 8 threads a stage). A second clone of
d3ed175 (the same flow; only the check scripts differ) ran beside it up to
the top's sign-off and wrote the same top DEF (``cmp``), and was stopped
there.

Flow
----

Every stage ran through, for the first time in a clean build of the gated
top: the partition in about 9 minutes, the top's placement, tree, detailed
route (two antenna rounds of 20 and 14 diodes), three ECO rounds, the
sizing session and the antenna session (its incremental route left 80
violations after three passes, and the fallback routed them clean; no
antenna violation after it) by 1 h 25 min. The clock balance no longer
sheds delay cells in the ECO, which had stopped the clean build of d2b1aba
with GRT-0703 (:doc:`top_route_10`).

Sign-off
--------

``straw_group``: SIGNOFF PASS, 30 checks, with the same figures as
group_route_11 (setup +0.691 ns, hold +0.076 ns, 22.90 mW).

``jodhpur_src``::

   SIGNOFF FAIL jodhpur_src (not signed off): 28 passed; failed: slack, electrical, record

* slack: one scan hop, ``u_trigger_fifo/storage[314]`` into
  ``u_config_registers/held_data[3]/SCD``, misses hold by 0.061 ns at slow,
  0.024 ns typical and 0.012 ns fast, in both modes. Its capture clock
  passes seven delay cells on the clk_bx tap ``clk_bx_tap112873``, two of
  which the third round's clock balance added; they drive 42 fF each of
  routed wire, so the capture clock came 0.85 ns after the launch at slow.
  The third round's hold repair, which ran after that balance, timed them on
  estimated wire and read +0.27 ns at slow. The extraction of the third
  round (``eco_3_slow.spef``) already shows -0.075 ns, and no later session
  repairs hold.
* electrical: ``u_event_merger/g_receive[0].u_receive_fifo/write_pointer[0]``
  drives 301.2 fF against its 300 fF limit at slow (at the limit on the
  third round's extraction too).
* record: setup slack +0.280 ns against +0.102 ns recorded (the bound is
  0.145 ns) and 350 excepted endpoints against 352. The layout is not
  top_route_09's, so the record needs the release build's own figures.

Setup +0.280 ns, power 102.13 mW at ``test=workload``, IR drop 0.33%, cell
area 417,717 um2, wire length 2.291 m, DRC, LVS and antenna clean. At the
operating point (``--only power`` of both variants on this build): partition
8.092 mW, top 43.21 mW.

Own checks
----------

* Flat timing, on the flow platform's Liberty (ec223df): setup +0.280 ns,
  hold -0.061 ns slow, -0.024 ns typical, -0.012 ns fast, the same endpoint
  and figures as sign-off. FAIL.
* Stricter antenna deck: 0 markers. Hold buffers: partition 5.47%, top
  2.94% (751 buffers). Scan shift through all 16 chains, four-state reset
  simulation, TopMetal2 spacing, utilization, the partition's clock tree:
  pass. The flat clock tree check did not run, since make stops the
  recipe at the flat timing failure.

Changes that follow (commits e1abe3f and 0b60879)
-------------------------------------------------

* The last ECO round leaves the trees alone (``BALANCE=0``), so that its
  hold repair times clock wires that are extracted.
* The sizing session, on the last round's extraction, gives each driver
  past 90% of its own Liberty capacitance limit its next drive strength
  (clock cells excepted). On this build's third-round database that
  upsizes the write pointer flop (0.3012 pF against 0.3) and one buf_2
  (0.5626 pF against 0.6). A first form with a design-wide limit of
  0.27 pF picked 282 drivers, buffers with a 2.4 pF limit among them, and
  was replaced before any build used it.
