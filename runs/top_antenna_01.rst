top_antenna_01: the stricter antenna deck on the release 1.1 top
================================================================

The kit's antenna deck, which sign-off runs, takes a gate as protected when
any diffusion is on its net, even one that only a higher metal joins. The
stricter copy (``scripts/antenna_strict.sh``, ``make antenna-strict``)
counts a driver or diode only from the layer that joins it to the gate, so
the metal below that layer is judged against the ratio of 200 without a
diode. Release 2.0 must be clean under it. The script derives the deck from
the kit's ``antenna.drc`` at run time, stops with an error if any of its four
edits does not take, and fails on any marker.

Release 1.1 top
---------------

On the release 1.1 top GDS (``rel11_build/flow/jodhpur_src_eco1/final.gds``)
the deck fails, as it must::

   antenna_strict: jodhpur_src 3936.405 554.700 ratio 201.9 Ant.b_Metal3 (5 markers)
   antenna_strict: jodhpur_src 3937.290 553.100 ratio 201.9 Ant.b_Metal3 (5 markers)
   antenna_strict: straw_group 397.155 124.720 ratio 202.5 Ant.b_Metal4 (4 markers)
   antenna_strict: straw_group 397.155 126.533 ratio 202.5 Ant.b_Metal4 (4 markers)
   antenna_strict: jodhpur_src, 18 markers on 4 gates, 381 s on 4 threads
   antenna_strict: FAIL

Each marked gate is one transistor pair of one input pin:

* Top: pin ``SCD`` of ``u_event_merger/g_receive[2].u_receive_fifo/storage[4][22]``,
  net ``u_event_merger/g_receive[3].u_receive_fifo/storage[11][12]``, a scan
  hop from receive FIFO 3 into receive FIFO 2. ``check_antennas -net``
  reads 199.48 of 200 at Metal3 (185.7 of it on Metal3). The deck takes the
  gate area from the layout, about 1% smaller than the LEF's, and reads
  201.9.
* Partition: pin ``A_ADDR[2]`` of ``u_latency_ring/u_ring0/u_macro``, net
  ``u_latency_ring/net2985``, which also feeds ``A_ADDR[2]`` of ``u_ring1``.
  The deck reads 83.3 on Metal2 (mostly the macro's own wiring behind the
  pin, which its LEF gives as 13.08 um2 of Metal2) and 114.9 on Metal4,
  202.5 in all. ``check_antennas`` leaves the macro's wiring out, takes the
  LEF's gate area of 0.20 um2, and reads 73.6.

Neither net was near a violation for the router's check, and
``repair_antennas`` did not help: run on the finished database with
``-ratio_margin 20`` it reported ``Found 0 antenna violations``, so it does
not apply the margin to a detailed route.

Fix
---

The top's last session (``ANTENNA`` in ``flow/jodhpur_src/eco.tcl``) now
reads every gate pin's ratios from ``check_antennas -verbose``, puts an
``sg13g2_antennanp`` beside each pin above 90% of a limit and each SRAM
input above 25% of it, and routes those nets again in an incremental global
and detailed route, for at most three rounds. The SRAM share follows from
the partition's net: the deck's figure is about 1.6 times the router's plus
the 83 inside the macro. On release 1.1 the top's worst SRAM input reads
25.3% and the deck marked none there.

On the release 1.1 database the session found 12 pins in its first round,
routed them with 0 violations left, and found none in the second. The GDS
streamed from the result (``build/ft/proto_ant``):

=================================== ================= =================
gate                                 release 1.1       with the fix
=================================== ================= =================
top, scan hop into receive FIFO 2    201.9             no marker
partition, ``u_ring0`` ``A_ADDR[2]`` 202.5             202.5 (unchanged)
markers in all                       18 on 4 gates     8 on 2 gates
=================================== ================= =================

The partition's marker is inside the partition's own GDS and is repaired by
the partition's flow with the same step. The kit's deck and
``check_antennas`` passed before and after.

Not checked
-----------

The threshold of 25% for SRAM inputs rests on one address pin. The macro's
data, mask and control pins carry other lengths of wiring behind the pin,
so the release 2.0 GDS is judged by the deck itself.
