top_route_03: top placed by regions, clock taps, port buffers, one ECO round
=============================================================================

This run closes the top with the floorplan, placement, clock trees, port
buffers and ECO stage rebuilt after :doc:`top_eco_01`. Its database is
``build/flow/jodhpur_src`` from RTL 3bdf055 and the scripts of the commit
named in the README.

.. image:: top_route_03.png
   :width: 100%

Floorplan and placement
-----------------------

In :doc:`top_eco_01` the four frame buffer macros took the middle of the
band, which left a strip of 61 um under them and a gap of 120 um between the
pairs for about 212,000 um2 of trigger path, merger and frame buffer logic.
Global placement spread that logic over the whole 6 mm band, the trigger FIFO
and the sequencer ended 323 fF apart, and global route had 58 to 62 overflow.

We moved the macro pairs to the west and east ends of the band, so the middle
(1,475 to 4,698 um) keeps the band's full height, and placed the units in
inclusive regions found by query (``flow/jodhpur_src/regions.tcl``)::

   region receive_0       2371 cells    41058 um2 in  1475.0 to  1774.0 x 502.0 to 714.0 um, 65.0%
   region receive_1       2369 cells    41051 um2 in  2155.8 to  2454.1 x 502.0 to 714.0 um, 65.0%
   region receive_2       2365 cells    41044 um2 in  3700.5 to  3998.7 x 502.0 to 714.0 um, 65.0%
   region receive_3       2371 cells    41058 um2 in  4399.6 to  4698.0 x 502.0 to 714.0 um, 65.0%
   region trigger_path    6685 cells   118872 um2 in  2366.9 to  3806.8 x 587.4 to 714.0 um, 65.0%
   region frame_path      3943 cells    58442 um2 in  2555.9 to  3617.8 x 502.0 to 587.4 um, 65.0%

Receive FIFOs 1 and 2 stand over their partitions' north pins. The pins of
groups 0 and 3 lie under the macro pairs, so their FIFOs stand at the nearest
end of the middle, about 830 um from the pins. Global route then had no
overflow and used 21.9% of the resources. East-west demand against supply
across the band (``reports/band_tracks.rpt`` of ``make congestion-top``, on
the first trial's global route):

========== ================ ========= ========== =======
layer      cut (um)         demand    tracks     share
========== ================ ========= ========== =======
Metal3     1,543 (west)     74        531        13.9%
Metal3     2,315            253       531        47.6%
Metal3     3,087 (middle)   294       531        55.4%
Metal3     3,859            285       531        53.7%
Metal3     4,630 (east)     84        531        15.8%
Metal5     1,543            104       531        19.6%
Metal5     3,087            211       531        39.7%
Metal5     4,630            92        531        17.3%
========== ================ ========= ========== =======

The partitions leave the top only TopMetal1 over them, which runs north to
south, so every east-west net of the top runs in the band.

The hops between a group's region and the middle were timed on that first
trial's global route (func, slow, data path from the launching clock pin)::

   group0 to receive FIFO       data  5.508 ns (75.7%) slack   2.101  (includes the partition's own output path)
   receive FIFO 0 to merger     data  5.921 ns (81.4%) slack   1.073  read_pointer[0] -> frame_parity_error
   receive FIFO 1 to merger     data  5.539 ns (76.2%) slack   1.282
   merger to receive FIFO 0     data  3.775 ns (51.9%) slack   2.305
   sequencer to group0          data  1.985 ns (27.3%) slack   2.078

The FIFO's read side reached the merger through its 12:1 multiplexer (2.5 ns
of read pointer fanout) and 1.6 ns of wire, so the receive FIFO got a
registered head word (commit 3bdf055). A word reaches the merger one cycle
later, the FIFO holds 13 words, the dispatch latency stays 13 cycles and the
accept assertion stays at 6 cycles. The hop from a partition's output
register to the FIFO's storage starts and ends at a register already.

Hit port buffers
----------------

The rows now start one row above the south edge and the partitions stand at
30.24 um, so six rows under each partition hold the 432 hit port buffers,
each at its pin's x (``port_buffers.tcl``). A TopMetal2 pair over the strip
feeds those rows, and the strap offset moved from 10 to 5 um. Every other
partition data input gets a buffer of its own 10 um above the pin (148 in
all), because the partition's Liberty view gives its input checks for a sharp
edge: on the earlier layout ``u_group3/trigger_valid`` saw a 2.09 ns slew and
flat timing was 0.539 ns worse there than the view.

Clock trees
-----------

The trunks to the partition pins are as before. The top's own sinks of each
clock are cut into clusters of at most 450 um with a buf_8 tap each, and
every SRAM clock pin has a tap under it. Delay cells only add delay, to the
latest group of each clock, partition pins included. At the tree stage
(placement estimates) the groups came within 0.06 ns of each other at slow::

   arrival clk_bx partition           4 pins  min  1.986  mean  1.993  max  2.008
   arrival clk_bx register          810 pins  min  1.971  mean  2.002  max  2.014
   arrival clk_core partition         4 pins  min  2.452  mean  2.475  max  2.513
   arrival clk_core register       2264 pins  min  0.438  mean  2.480  max  2.530
   arrival clk_up register          366 pins  min  2.585  mean  2.627  max  2.695

(the clk_core minimum is the clk_up divider on its own tap at the root).
After detailed routing the partition pins came out 0.3 ns earlier than the
clusters, because the trunk nets extracted faster than estimated, and the ECO
round delayed them on the extracted layout.

The first trials routed trunk and tap nets with a double width and spacing
rule. In both, the detailed router stopped on a later incremental pass with
DRT-0206 on nets that the pass had not touched::

   Error: clk_core_trunk_g1_out14464 1 pin not visited #guides = 5
   Error: clk_bx_trunk_head_out14472 6 pin not visited #guides = 54
   [ERROR DRT-0206] checkConnectivity error.

Taking the rule off before the pass did not help, and destroying their wires
before it left 101 nets open in sign-off's LVS, so the rule was dropped and
this run was rebuilt from the tree stage without it.

ECO
---

The stage extracts the routed layout, rebalances the clock groups (only where
a group lags its target by more than 0.1 ns), repairs func with both corners
loaded, adds shift hold cells at their endpoints (at the driver for an output
port) and routes the changed nets. A second round, which would extract the
first one's output, stopped with DRT-0206 in the trial with the wide rule;
the stage runs one round.

Every stage of this run comes from commit 63f07ce with RTL 3bdf055, with
two exceptions written down here. The tree stage ran from a copy of
``cts.tcl`` that still created the wide rule but assigned it to no net,
which leaves an unused rule definition in the database. The stages up to
placement were run with the same scripts before their comments were last
edited. The databases were then dated in stage order so that make takes
them as built.

Sign-off
--------

The partition's whole run (group_06, on the layout of group_route_04) ended
``SIGNOFF PASS`` with 30 checks. The top's whole run with ``--record``
(``build/signoff/jodhpur_src``) ended ``SIGNOFF OPEN`` with 28 checks
passed and slack and electrical open, both in ``signoff/pending``. It wrote
the top's figures to ``runs/signoff.csv`` (setup +0.526 ns, 119.4 mW, IR
drop VDD 0.60% and VSS 0.66%); its DRC took 1,718 s. The misses::

   fail output_hold/func/typ_1p20V_25C: -0.11848 ns (at least 0), u_uplink_framer/uplink_data[15]$_DFF_PN0_/Q
        to uplink_data[15]; 11 of 32 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.24475 ns (at least 0), ...; 16 of 32 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frame_buffer/g_macro[3].u_frame_ram/u_macro/B_ADDR[7]
        0.6322 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_bx_tap2_out14487/X 16 (at most 8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

The port_buffers miss stood under the pending row of the electrical check,
which named only the fanout and the slew, and was first read from the
report in :doc:`top_route_04`. Every hit port has its buffer.

Setup, register hold in both modes, capacitance, clock pin slew (150 ps at
typical, met on every pin), parasitics, power, IR drop, DRC,
LVS, routing, antennas, crossings, equivalence, gate simulation and
mutants passed. The forwarded uplink clock's delay cells were sized at the
slow corner, and the ECO repairs hold with both corners loaded and the
uplink outputs false-pathed, so nothing repaired the output hold at typical
and fast. The fanout of 16 is the tree builder's root buffer of one clk_bx
cluster; the slew is on one SRAM read address pin at the far west macro.

The 2:1 handoff between clk_core and clk_up, with one corner loaded at a
time (worst slack):

============================ ========== ========== ========== ==========
path                         setup slow setup fast hold slow  hold fast
============================ ========== ========== ========== ==========
clk_core to clk_up           +1.685 ns  +4.759 ns  +1.653 ns  +0.631 ns
clk_up to clk_core           +1.677 ns  +5.029 ns  +1.269 ns  +0.435 ns
============================ ========== ========== ========== ==========

The hit inputs, now through their port buffers, meet the partitions' pins
with setup +11.944 ns at slow and +14.017 ns at fast, and hold +2.292 ns at
slow and +1.467 ns at fast (top timed on the partition's views).

Project checks on this layout:

=================== ===================================================== ======
script              result                                                status
=================== ===================================================== ======
flat_timing         func slow setup +0.192, hold +0.058 ns; func typical  FAIL
                    hold -0.137 ns and fast -0.260 ns, ``uplink_data``;
                    shift slow, typical, fast met (hold +0.279, +0.139,
                    +0.049 ns)
clock_tree (flat)   clk_bx skew 0.285 ns, clk_up 0.305 ns; clk_core       FAIL
                    2.568 ns at slow (1.665 typical, 1.149 fast), set by
                    the clk_up divider on its root tap; insertion
                    3.014 ns of 5.1
hold_buffers        206 buffers, 0.78% of cell area; by pair, macro pin   PASS
                    and scan hop in ``build/checks/hold_buffers``
topmetal2_spacing   no TopMetal2 lines closer than 5 um                   PASS
floorplan_targets   8 macros, halos, pin sides, 4 chains, layers          PASS
scan_shift          16 chains, no wrong bit                               PASS
=================== ===================================================== ======

The clk_core skew comes from one register. The clk_up divider is clocked
from its own tap at the root, so that clk_up, which follows its
clock-to-output and the clk_up mux, can meet the clk_core registers. Its
clock arrives 2.1 ns before the rest of clk_core. Balancing it with the rest
would make clk_up, and with it every clk_core register, about 2 ns later.

Before and after
----------------

========================= ================= =================
figure                    top_eco_01        top_route_03
========================= ================= =================
global route overflow     58                0
setup WNS func slow       -1.723 ns         +0.526 ns
register hold, both modes +0.032 ns         met
output hold, fast         met               -0.245 ns
capacitance misses, slow  46 (805 fF)       0
slew misses, slow         21 (5.35 ns)      1 (SRAM address)
clock pin slew, typical   153.25 ps         met
port buffers              433 ports open    scan_clk open
flat skew clk_bx          1.41 ns           0.285 ns
flat skew clk_core        3.23 ns           2.568 ns (divider)
flat setup, func slow     -1.809 ns         +0.192 ns
hold buffers              1.79%             0.78%
cells, cell area          25,604, 428,514   25,659, 430,071
========================= ================= =================

Not checked
-----------

* The kit's extra DRC rules were started on this layout
  (``make drc-extra-top``), but KLayout was killed after 820 s (status
  137), so they have not run on the whole top. On clips of the earlier
  merged top around every partition's north and south edges and the gaps
  between partitions they found no marker, and the M3.d marker of the
  earlier partial run did not come back there (the shape with its two
  via cells inside the partition measures 0.1459 um2, over the 0.144 um2
  minimum).
* The stricter antenna deck of the closing notes was not run.
* The hold-buffer, TopMetal2, floorplan and scan checks ran on the database
  before the final renaming of 52 delay cells and nets, which moved no
  shape and changed no connection.
* Only one ECO round runs; the figures of each session are in
  ``reports/eco_1_func.rpt`` and ``reports/eco_1_shift.rpt``.
