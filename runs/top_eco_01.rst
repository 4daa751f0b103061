top_eco_01: repair on the extracted layout
==========================================

The routed top of :doc:`top_route_02` missed setup, hold and the electrical
limits on nets that the detailed router had stretched past the global
route's estimate. We added an ECO stage (``flow/jodhpur_src/eco.tcl``,
``make eco-top``) that starts from ``route.odb`` and ends in
``final.odb``, so that ``finish-top`` and ``signoff-top`` now take its
output. It runs in five sessions, each with one mode:

* extraction of ``route.odb`` the way sign-off extracts it (nominal IHP
  rules, sign-off's via resistances, one SPEF for every corner),
* func repair on that SPEF with the slow and fast corners loaded:
  repair_design, setup at a margin of 0.05 ns and hold at 0.08 ns, inside
  an incremental global route,
* extraction of the func result,
* shift hold repair on that SPEF, then detailed routing of the changed nets,
* antenna repair and the final database, DEF and netlist.

New and resized cells are legalized with every other cell locked. Each net
with a new, resized or moved cell on it, or with a changed pin count, loses
its detailed wire before the incremental global route ends, and only those
nets are routed again.

Cause and fix
-------------

Extraction rewrites the routed wires, and the detailed router then stopped
on a wire it had routed itself::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(5367.36, 476.7) end=(5367.84, 501.9), layer Metal2 on net net13857

Extraction therefore runs in sessions of its own that write only the SPEF.
In the session that ran the incremental global route, the router stopped
on the antenna round with ``DRT-0352 Input route guides are congested``, so
antennas are repaired in a fresh session from the written database.

The first round (``build/flow/jodhpur_src/eco_round1``) repaired shift hold
with ``repair_timing -hold``. It put its delay cells on the held data's
own nets, which also feed the reply word under the func max delay of
7.272 ns, and func setup fell to -3.396 ns on
``u_config_registers/held_data[3]`` to ``reply_word[5]``. Shift hold
misses now get delay cells in front of their own endpoint only (90 cells).
The same round also left long nets behind buffers from repair_design
(``wire14462/X`` at 802.7 fF), because a new net has no extracted
parasitics and looks short. repair_design now runs a second time on
placement's estimate before the SPEF is read back for timing repair.

The slow clock pin (``u_frame_buffer/captured_data[0]``, 150.68 ps at
typical) hangs on a leaf whose buffer is a buf_16 already. Splitting the
leaf in the first round met the slew, but gave its parent a fanout of 9
against 8, and the nearest leaf with room is 1.6 mm away. The pin is left
as it was.

Sign-off
--------

The quick run on the new ``final.odb`` and ``final.gds``
(``signoff run ... --only timing,layout``, ``build/signoff_runs/top_eco``)
ended ``SIGNOFF PARTIAL`` with slack, clocks and electrical open. Hold now
passes in both modes and every corner::

   fail setup/func/slow_1p08V_125C: -1.7226 ns, u_trigger_fifo/read_address[1]$_SDFFE_PP0P_/Q
        to u_trigger_sequencer/entry_crossing_count[10]$_DFFE_PP_/D; 72 of 7398 endpoints miss, by 39.97 ns in all
   fail capacitance/func/slow_1p08V_125C: 46 pins over; worst wire14460/X 805.4 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 21 pins over; worst u_event_merger/metadata[26]$_DFFE_PP_/SCD 5.35 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 153.25 ps (at most 150), u_frame_buffer/captured_data[0]$_DFF_P_/CLK; 1 of 3308 pins over

The worst setup path and the worst capacitance misses are now on the
ECO's own buffers. repair_design put a buf_1 at the driver of a long net
(``wire14454/X``, 323 fF, 1.46 ns), and after routing that buffer drives
the whole wire::

     5   48.9442    0.1853    0.5346    3.5834 ^ u_trigger_fifo/read_address[1]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
     3  322.9979    2.0412    1.4598    5.0433 ^ wire14454/X (sg13g2_buf_1)

Neither the first repair on the SPEF, where the new net has no
parasitics, nor the second on placement's estimate saw it. A second ECO
round on the extracted result of this one (``final.odb`` as its input)
should mend these nets, because they are then extracted. The clock pin
got 2.6 ps worse, since the incremental route moved wires near its leaf.

Before and after
----------------

Sign-off's figures, the first column from the whole run of
:doc:`top_route_02`, the others from quick runs.

========================= ================= ================= =================
figure                    top_route_02      ECO round 1       top_eco_01
========================= ================= ================= =================
setup WNS func slow       -1.773 ns         -3.396 ns         -1.723 ns
setup TNS func slow       -61.84 ns         -134.4 ns         -39.97 ns
setup misses func slow    83                132               72
hold WNS func fast        -0.069 ns (15)    -0.012 ns (1)     +0.087 ns
hold WNS shift fast       -0.512 ns (51)    -0.012 ns (1)     +0.032 ns
capacitance misses, slow  65 (853 fF)       51 (803 fF)       46 (805 fF)
slew misses, slow         87 (5.92 ns)      38 (5.31 ns)      21 (5.35 ns)
fanout misses             0                 1 (clock, 9)      0
clock pin slew, typical   150.68 ps         met               153.25 ps
cells, cell area          25,343, 424,724   not read          25,604, 428,514
router violations         0                 0                 0
========================= ================= ================= =================

The final ECO added 140 cells in func (46 repair buffers, 89 hold buffers,
5 from setup repair) and resized 32, added 90 delay cells in shift and 32
antenna diodes, and rerouted 351 and 142 nets. Detailed routing and the
antenna round ended with no violation and no antenna miss.

Not checked
-----------

* The whole sign-off run was not made, so DRC, LVS, power, IR drop,
  crossings, equivalence and gate simulation were not run on this layout.
* The project's own scripts (flat timing, clock tree, hold buffers, scan
  shift, TopMetal2 spacing) were not rerun.
* 433 hit input ports still meet logic with no buffer (the
  ``port_buffers`` item), by the tree stage's choice.
