group_place_01: partition placed at full size
==============================================

The partition ``straw_group`` was built from its RTL through synthesis
(ORFS, hierarchical, ABC area script), scan replacement, floorplan, power
grid, global placement with chain stitching, and placement repair
(``make place-group``). It closes setup at the slow corner with 1.003 ns to
spare, against the goal of no worse than -0.36 ns.

.. image:: group_place_01.png
   :width: 100%

Floorplan
---------

The core height follows from 52% starting utilization of the core less the
rings and their halos. Synthesis gave 5,100 cells (86,000 um2 of standard
cells), far below the estimate of 14,000 cells, so the partition came out at
1,519.68 x 464.94 um and not at the 740 um height that the specification
derived from the estimate.

========================= ============================================
item                      as built
========================= ============================================
outline                   1,519.68 x 464.94 um
core                      y from 41.58 um (11 rows) to one row below the
                          north edge
cell area at start        110,441 um2 with flops at their scan twins' area
starting utilization      52.5%
north rings (R0)          ring1 at x 20.24, ring2 at x 796.88, gap 73.81 um
south rings (MX)          ring0 at x 20.24, ring3 (256x16) at x 1,079.60,
                          gap 356.53 um, 41.58 um above the south edge
hit_data pins             Metal2, south edge, 14.07 um apart, bit 0 west
other pins                Metal2, north edge, 0.96 um apart in the gap
========================= ============================================

The south gap is what is left between the 256x32 ring under ring1 and the
256x16 ring flush with the east halo; the specification speaks of about
300 um.

Timing after placement
----------------------

Lines from ``reports/place_setup.rpt`` and ``place_summary.rpt``::

   setup wns slow:   1.003 ns
   setup tns slow:   0.000 ns
   hold wns fast:    -0.907 ns (ideal clocks)
   cells:            7136   (602 buffers, 1886 ties, 1017 scan flops, no clock gates)

   Startpoint: trigger_valid (input port clocked by clk_core)
   Endpoint: u_window_reader/read_address[3]$_DFFE_PP_    1.003 slack (MET)
   Startpoint: u_edge_finder/row_code[0][102]$_DFF_P_
   Endpoint: u_edge_finder/hit_count[2]$_DFF_P_           1.047 slack (MET)
   u_latency_ring/u_ring2/u_macro/B_DOUT[15] ... captured[79] 1.168 slack (MET)

The worst path enters at ``trigger_valid`` with the port's 3.6 ns budget and
reaches the read address register of cycle 0 in ``window_reader`` through
three gates and a chain of three buffers that spreads the accept term. The
deepest register path is the hit count in ``edge_finder``: 25 gate stages
from ``row_code`` to ``hit_count``, arriving at 5.67 ns. The ring read (5.55 ns
from B_CLK to B_DOUT) leaves 1.17 ns before the capture flops. The hold
figure is the hit bus, whose minimum input delay is -1.0 ns at the partition
pin. Hold is repaired after the clock tree.

Failures on the way
-------------------

* ``check_power_grid`` failed with ``PDN-0179`` (a channel in the north gap
  with no VSS strap). The TopMetal1 straps now run in VDD and VSS pairs, one
  pair centred on the gap.
* The top rail's supply vias in the gap clashed with the north pins. One row
  is now left free along the north edge.
* The CI check found 772 supply pins off the supply nets after global
  placement: the buffers that timing-driven placement keeps. ``global_connect``
  now follows global placement and repair.
* With both corners loaded, the fast timing view got the slow corner's
  clock-to-output (0.734 ns for 0.305 ns at ``group_data[0]``). Each view is
  now written in a session with one corner.

Not checked
-----------

No clock tree, routing, IR drop or hold repair was run. ``signoff run
--early`` on ``place_global.odb`` passed lock, constrained and exceptions; its
sdc check failed because ``signoff/straw_group.toml`` has no port entry for
the scan ports in func and for the functional ports in shift.
