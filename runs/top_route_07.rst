top_route_07: clock delay cells timed on their wire
===================================================

The third build of the gated top, from the clock tree on, with the flow
of commit 1022247 (delay cells named without their module path, kit-rule
antenna repair after the margin rounds) and the partition of
:doc:`group_route_11` (7 threads; placement as in :doc:`top_route_06`).
Its sign-off run (``--out build/t7/signoff/top_r1``) was stopped in the
DRC decks once a newer build had started, so it has no verdict. Every
check that had ended by then::

   FAIL  antenna      nothing fails under the pending row jodhpur_src:antenna
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.05805 ns,
         u_trigger_fifo/read_address[0]$_SDFFE_PP0P_/Q to
         u_trigger_sequencer/entry_crossing_count[2]$_DFF_P_/D; 1 of 7790 endpoints
   ERROR lvs          inside/straw_group: nothing shows that this macro is clean

and lock, size, design, placement, bench, structure, parasitics, equiv,
electrical, corners, grid, crossings, coverage, macros, clocks,
constrained, exceptions, sdc, gatesim, power, ir, routing, rtl and
mutants passed. The LVS error comes from this run's set-up: the
partition's report was copied from another build of the same partition,
whose GDS file is not the one this run read. A run from ``make signoff``
reads the report of the partition it built.

Hold
----

Hold passes in both modes at every corner. The ECO sessions read two of
their delay cells' nets without wire (28 warnings, both in front of the
configuration reply gate, ``u_config_registers/u_gate_reply``), against
1,545 in :doc:`top_route_06`.

The setup endpoint
------------------

The one setup miss is a read of the trigger FIFO into the sequencer. Its
data path holds three delay cells: two that hold repair put there for
shift mode, where the FIFO's words and the sequencer share scan_clk, and
one 0.70 ns cell (``shift_hold_1513607``) in front of the endpoint, put
there by the shift session for a miss of 0.03 ns. The ECO's own estimate
read the path as met. The flow now takes the smallest delay cell first in
the shift session (commit 401f4e4).

Flat timing (``scripts/flat_timing.sh``, own parasitics, both netlists)
reads the same endpoint at -0.181 ns, two other sequencer endpoints at
-0.111 and -0.038 ns, func hold at fast -0.002 ns into two trigger FIFO
scan inputs, and shift hold at typical and fast -0.019 and -0.044 ns into
the configuration reply word. The ECO's hold targets now leave 0.12 ns.

Antenna
-------

check_antennas is clean after the ECO's antenna session, with no diode
round needed, and signoff's antenna check passes (the row in
``signoff/pending`` is removed).

The clean build of commit feeb9ed
---------------------------------

The same flow, run by ``make signoff`` in an empty checkout of feeb9ed,
built the partition again (identical DEF, SIGNOFF PASS) and stalled in
the top's detailed route: after the first antenna repair, the router's
guide-tile pass sat for 30 minutes at half way with 94 violations and
8 GB. It was stopped. Run again from the saved layout, the router's first
three passes moved none of the 94 (87 shorts and 7 spacing errors on
Metal2, Metal3 and Metal5; 31 of them on one long net). With the wires of
the nets that they name destroyed, one full run of the router ended clean.
``flow/jodhpur_src/route_again.tcl`` now does that after every change to
a routed layout.
