top_place_01: top placed with the partitions as abstracts
==========================================================

The top ``jodhpur_src`` was synthesized with ``straw_group`` as a black box,
then floorplanned around four copies of the partition's abstract
(``views/straw_group.lef``) and timed with the partition's slow and fast
views, each written from the placed partition of
:doc:`group_place_01` (``make place-top``).

.. image:: top_place_01.png
   :width: 100%

Floorplan
---------

The partitions stand on the south edge, 24.96 um apart, with the top's hit
pins right under their own. The band above them is 241.9 um high and holds
the frame buffer row at the north edge and the top's logic below it.

=================== =======================================================
item                as built
=================== =======================================================
outline             6,173.76 x 718.20 um (8.6:1)
partitions          R0 at y 11.34 um and x 10.08 + 1,544.64 g um
                    (channels of 24.96 um)
frame buffer        four 256x32 in R0 at y 577.45 um, 40.21 um apart, with
                    a centre gap of 160.21 um
power               TopMetal2 pairs 4 um wide, 40 um pitch, pins at both
                    ends (36 strap ends per net)
scan                chains 12 to 15 on clk_bx, clk_core, clk_core and clk_up
                    with 810, 1,065, 1,066 and 366 flops
=================== =======================================================

Cause and fix
-------------

The first placement (top_place_01, density 0.62) spread the top's logic
over most of the 6 mm band. The receive FIFOs, the merger and the frame
buffer logic ended up far apart, and repair strung buf_16 repeaters on the
loops between them::

   Startpoint: u_event_merger/g_receive[1].u_receive_fifo/count[2]$_DFF_PN0_
   Endpoint:   u_event_merger/g_receive[1].u_receive_fifo/count[3]$_DFF_PN0_
      0.839    1.630 ^ u_event_merger/place12129/X (sg13g2_buf_16)
      1.040    4.279 ^ u_event_merger/_1101_/Y (sg13g2_nor2_2)
      0.774    5.053 ^ u_event_merger/place10859/X (sg13g2_buf_16)
                                    -0.431   slack (VIOLATED)

The band's logic is now placed at a density of 0.75 (top_place_02), which
keeps it below the frame buffer near the centre:

============= ======== ======== ======== ========== ======= =========
run           density  channel  WNS (ns) TNS (ns)   cells   buffers
============= ======== ======== ======== ========== ======= =========
top_place_01  0.62     25.44    -0.431   -2.391     23,839  3,548
top_place_02  0.75     25.44    -0.015   -0.015     23,869  3,568
top_place_03  0.75     24.96    +0.016   0.000      23,630  3,329
============= ======== ======== ======== ========== ======= =========

In top_place_02 the one path left ran from a receive FIFO's read pointer
through its 12-word read multiplexer to ``u_event_merger/merge_word[4]``:
six gates and nine repeaters. Four buf_1 take 1.6 ns to fan the pointer out
to the multiplexer, and five repeaters take 2.1 ns to carry the word to the
merger.

The first two runs had channels of 25.44 um, because the partition pitch
was rounded up to the site grid, over the 25 um allowed for plain channels.
It is now rounded down (top_place_03, 24.96 um). That run met setup with
16 ps to spare. Its worst path is the func-mode budget of ``scan_out[10]``,
which leaves ``u_group3`` at the east end and crosses 2.3 mm to the north
pins. Next comes the read multiplexer path above with 30 ps. A repeat with
the same scripts gave +0.051 ns and 23,688 cells, since multithreaded
placement does not repeat exactly, so the top's slack at this stage is good
to a few tens of picoseconds.

Not checked
-----------

Paths inside the partitions are seen only through their views, and the
views come from placement with ideal clocks. No clock tree, routing or IR
drop was run. ``signoff run --early`` on ``place_global.odb`` passed lock,
constrained and exceptions. Its sdc check failed because no port entry gives
the scan ports a budget in func.
