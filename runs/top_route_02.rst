top_route_02: repair on the global route and the whole sign-off run
===================================================================

The top was rebuilt from the same placement as :doc:`top_route_01` with
two changes. Cells and nets that the clock stage creates get plain names,
and the global route stage repairs slew, capacitance, setup and hold once
more on the routed wires (repair_design, 45 buffers, setup on 2
endpoints, 65 hold buffers), followed by an incremental route. Global
route ended with 58 overflow, detailed routing with no violation after
eight passes, and three rounds of antenna repair (22, 3 and 0 nets). The
whole sign-off run is in ``build/signoff/jodhpur_src`` and ended
``SIGNOFF FAIL`` on slack, electrical, clock pin slew and three
unlisted crossings, which were listed afterwards (the other failures
there are pending rows that no longer fail).

.. image:: top_route_02.png
   :width: 100%

Sign-off
--------

The parasitic and power errors of :doc:`top_route_01` are gone. Setup at
the slow corner got worse, and the shift-mode hold misses moved from the
trigger FIFO's chain to the configuration handshake::

   fail setup/func/slow_1p08V_125C: -1.7732 ns, u_trigger_fifo/read_pointer_gray[1]$_SDFFE_PP0P_/Q
        to u_trigger_sequencer/entry_crossing_number[11]$_DFFE_PP_/D; 83 of 7398 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.068796 ns, u_config_registers/straw_mask0[9]$_DFF_PN0_/Q
        to u_config_registers/reply_word[9]$_DFFE_PN0P_/D; 15 of 7368 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.51153 ns, u_config_registers/held_data[10]$_DFFE_PP_/Q
        to u_config_registers/straw_mask3[10]$_DFF_PN0_/D; 51 of 7395 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 65 pins over; worst u_trigger_fifo/read_pointer_gray[1]$_SDFFE_PP0P_/Q 853.3 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 150.68 ps (at most 150), u_frame_buffer/captured_data[0]$_DFF_P_/CLK; 1 of 3308 pins over
   fail unlisted/func: 3 crossings with no [[crossing]] entry: u_crossing_counter.crossing_count[11] (clk_bx)
        to u_trigger_sequencer.u_crossing_count_sync.meta[11] (clk_core), ...

Placement, macros, grid, routing, antenna, parasitics, power, IR drop
(VDD 0.55%, VSS 0.46% against 1.0%, fed at the 70 strap ends, at
120.95 mW of which 87.98 mW are the partitions'), DRC (main and extra
rules, density not checked), LVS, levels, the bench, gate simulation,
equivalence and mutants passed. One extra-rule marker (M3.d, a Metal3
shape of 0.11 um2 at 5431.7, 475.4 um) lies inside u_group3's outline
and was not counted, since the partition is checked as a black box. The
record check could not run, because ``runs/signoff.csv`` has no row for
the top until a whole run with ``--record``. The three crossings are the top bits of the Gray pointers, which synthesis
keeps in the binary count's register. They got a [[crossing]] entry of
their own, and ``--only crossings`` then passed
(``build/signoff_runs/top_crossings``).

The worst setup path and most capacitance misses sit on nets that the
router stretched well past the global route's estimate (853 fF is about
5 mm of wire), so repair on the global route did not see them. They need
a repair round on the extracted layout.

The top's own trees came out much later and wider than placement's
estimate on Metal5 gave. The clock trees were balanced on that estimate,
so the skew between the top and the partitions opened up after routing.
Flat arrivals at the slow corner, from ``scripts/clock_tree.tcl`` with
both netlists and every SPEF:

================ ============== ============== ============== =========
clock            top registers  partitions     insertion      skew
================ ============== ============== ============== =========
clk_core         2.213 - 3.854  1.913 - 2.165  3.854 ns       3.396 ns
clk_bx           2.131 - 3.448  2.037 - 2.731  3.448 ns       1.410 ns
clk_up           2.605 - 3.399  none           3.399 ns       0.793 ns
================ ============== ============== ============== =========

The clk_core skew counts the clk_up divider on its root tap (0.457 ns).
Without it the skew is 1.94 ns, of which 1.64 ns lie among the top's own
registers. In shift mode the clk_core tree is later than the clk_bx tree
by the same amount, which is the hold miss on the configuration handshake
above. The partition pins themselves met their budgets (from
:doc:`top_route_01`, whose trunks are the same):

================ ================= =================
trunk            slow (ns)         fast (ns)
================ ================= =================
clk_core         1.00 - 1.16       0.48 - 0.58
clk_bx           0.85 - 0.93       0.40 - 0.46
================ ================= =================

Before and after
----------------

========================= ================= =================
figure                    top_route_01      top_route_02
========================= ================= =================
setup WNS func slow       -1.504 ns         -1.773 ns
setup TNS func slow       -59.28 ns         -61.84 ns
hold WNS func fast        -0.569 ns         -0.069 ns
hold WNS shift fast       -0.569 ns         -0.512 ns
capacitance misses, slow  84 pins           65 pins
parasitics                24 nets partial   complete
power and IR drop         did not run       VDD 0.55%, VSS 0.46%
hold buffers              227 (0.88%)       382 (1.47%)
========================= ================= =================

Project scripts on this run:

=================== ================================================= ======
script              result                                            status
=================== ================================================= ======
topmetal2_spacing   35 straps 10 um wide, none closer than 5 um        PASS
hold_buffers.sh     382 buffers, 6,238 um2, 1.47% of 10%               PASS
scan_shift.py       16 chains, 0 wrong bits                            PASS
flat_timing.sh      func slow setup -1.841, func fast hold -0.115,     FAIL
                    shift hold -0.568 to -0.577 ns
clock_tree (flat)   skew above, insertion 3.854 ns of 5.1              FAIL
=================== ================================================= ======

``scripts/clock_tree.sh`` stops on a netlist (``ORD-2010 no technology
has been read``), because it reads the netlists in OpenROAD without a LEF.
Its Tcl was run in ``sta`` with the same environment instead.

Not checked
-----------

* The stricter antenna deck of the closing notes was not run on the
  merged GDS. Diodes stand at every partition input that a top cell
  drives and at every gate a partition drives, but not on the 432 hit
  nets, which run 11 um from the port into the partition.
* The uplink data were repaired for hold with the fast corner alone after
  the tree. Sign-off found no miss on them.
* No repair ran after detailed routing.
