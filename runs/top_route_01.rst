top_route_01: top clock trees, hit inputs and routing
=====================================================

The top ``jodhpur_src`` was taken from placement through its clock trees,
timing repair in both modes, global and detailed routing, fill and GDS
(``make finish-top``), on the routed partition's views
(``build/flow/straw_group/straw_group.lef`` and its three Liberty files).
The partition's views give it 0.83 to 0.93 ns of clk_core and 0.72 to
0.80 ns of clk_bx insertion at the slow corner.

.. image:: top_route_01.png
   :width: 100%

Clock trees
-----------

Each partition clock pin is fed from its root mux by a hand-built H trunk:
a buf_16 at the mux and, for each partition, a buf_16 at the middle of its
half (x 1,532 um west, 4,642 um east, y 540 um) that drives the pin over
772 um. Every pin sees two buffers and the same wire. The top's own sinks
hang on a head buffer per clock, with a tree from the tree builder below
it (clusters of 8, buf_4 and buf_16). The heads are then delayed so that
the top's registers meet the partitions' registers at the slow corner, and
clk_up meets the top's clk_core registers. The clk_up divider is clocked
from a tap at the root, because its clock-to-output and the clk_up mux
come on top of the clk_up tree. The SRAM clock pins are taken off before
the tree is built, each gets a buf_8 under its pin from the nearest branch
buffer, and delay cells set it 0.25 ns ahead of its registers.

Arrivals at the slow corner from ``logs/cts.log`` (estimated on Metal5,
partition registers include the partition's own insertion)::

   arrival clk_bx partition    4 pins  mean 1.764  (pin 0.96 + view 0.80)
   arrival clk_bx register   810 pins  min 1.728  mean 1.789  max 2.037
   arrival clk_core partition  4 pins  mean 1.900  (pin 0.97 + view 0.93)
   arrival clk_core register 2132 pins  min 0.391  mean 2.172  max 2.369
   arrival clk_core sram       4 pins  min 1.917  mean 1.942  max 1.983
   arrival clk_up register   366 pins  min 2.284  mean 2.343  max 2.450
   arrival clk_up sram         4 pins  min 2.074  mean 2.218  max 2.339

The earliest clk_core register (0.391 ns) is the clk_up divider on its
root tap.

Cause and fix
-------------

The tree builder skipped the top's nets (``CTS-0105 ... already has clock
buffer``) while their head was one of its own buffers. The heads are
buf_8, which is left out of its buffer list. It then moved each head to
the middle of its sinks, up to 1 mm from the mux, and the clk_bx mux
drove that wire (0.43 ns). A buf_8 at the root now drives the wire.

The first global route ended with 44,604 overflow, 32,643 of it on Metal2
over the partitions, where the abstract leaves only TopMetal1. Placement
had buffered every input port, and with no rows in the strip under the
partitions each hit buffer stood in the band above them, so that all 432
hit nets crossed their partition twice. The hit buffers are taken out
again in the tree stage, and each hit port drives its partition pin over
11 um of Metal2 into the partition's own input cell. Overflow fell to 384,
and the scan enable (3,316 pins, left alone by placement because it is a
constant in both modes) was buffered too.

With the SRAM pins on the tree builder's macro branch, a buf_16 drove
0.62 pF over 3 mm to two read clock pins, with a slew of 3.3 ns at
``B_CLK`` after global route and a library hold time of 2.84 ns behind it::

   3    0.621    0.029    0.075    8.713 v clkbuf_1_0_1_clk_up_top_head_out13975/X (sg13g2_buf_16)
                 3.303    1.304   10.017 v u_frame_buffer/g_macro[0].u_frame_ram/u_macro/B_CLK

Each SRAM pin now has its own driver, as described above, and the
overflow fell to 62.

With both corners loaded, the forwarded ``uplink_clk`` got a latency that
mixes them (1.34 ns at slow and 3.41 ns at fast in one session), and hold
repair strung nine delay cells on each ``uplink_data`` output, which broke
setup by 0.44 ns. The uplink outputs are now left out of the two-corner
repair and repaired for hold in a session with the fast corner alone.

=========================== =========== =========== =========== ===========
global route                first       hit inputs  root buffer SRAM pins
=========================== =========== =========== =========== ===========
overflow                    44,604      384         280         62
wire length (m)             4.27        3.29        3.13        3.12
=========================== =========== =========== =========== ===========

The 62 left sit in the band under the west frame buffer macro, on Metal5,
where the east-west wires of the two west partitions pass the macro. The
estimated congestion (RUDY) of the routed placement shows the same
corridor:

.. image:: top_route_01_congestion.png
   :width: 100%

Routed result
-------------

Detailed routing ended clean after nine passes, and three rounds of
antenna repair (35, 4 and 0 nets) left no violation. The first sign-off
run (``--only timing,layout``, ``build/signoff_runs/top_1``) passed
placement, macros, grid, routing, antenna, clocks, corners, sdc,
constrained and exceptions, and failed on timing and electrical::

   fail setup/func/slow_1p08V_125C: -1.5043 ns, u_config_registers/straw_mask3[6]$_DFF_PN0_/Q
        to u_group3/config_straw_mask[6]; 113 of 7398 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.56869 ns, u_trigger_fifo/storage[12][7]$_DFFE_PP_/Q
        to u_trigger_fifo/storage[8][7]$_DFFE_PP_/SCD; 110 of 7368 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.16424 ns, scan_clk to uplink_clk
   fail capacitance/func/slow_1p08V_125C: 84 pins over; worst input13192/X 822.4 fF (at most 300)
   fail slow_1p08V_125C: 24 of 25453 loaded nets have no or partial parasitics

The flow had repaired timing and electrical limits only on placement's
estimate, and routed wires are longer. The parasitic and power misses
came from the names of the new SRAM clock drivers and delay cells, which
held brackets and dots and did not match between netlist and SPEF. The
next run repairs again on the global route and gives new cells plain
names (:doc:`top_route_02`).

=================== ===================================================
figure              top_route_01 (sign-off, routed)
=================== ===================================================
setup WNS           -1.504 ns func slow, +0.970 typ, +1.769 fast
hold WNS            -0.569 ns func fast, -0.569 ns shift fast
clock pin slew      136 ps at typical (limit 150)
cells, cell area    25,181 placed, 421,396 um2
wire length         2.56 m (Metal3 1.02 m, Metal5 1.02 m, TopMetal1 1.2 mm)
router violations   0
TopMetal2 spacing   35 straps wider than 5 um, none closer than 5 um
hold buffers        227, 3,707 um2, 0.88% of cell area
scan shift          16 chains, 0 wrong bits (netlist of this run)
=================== ===================================================
