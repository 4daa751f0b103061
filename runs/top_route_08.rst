top_route_08: wider ECO margins
===============================

:doc:`top_route_07`'s routed layout, with its two ECO rounds and the
antenna session run again with wider repair margins: setup 0.25 ns and
hold 0.12 ns in the func sessions, a shift hold target of 0.12 ns (7
threads). Its sign-off run (``--out build/t8/signoff/top_r1``) was stopped
in the DRC decks. Every check that had ended by then passed, except::

   FAIL  antenna      nothing fails under the pending row jodhpur_src:antenna
   OPEN  slack        40 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.057221 ns, the same sequencer endpoint
         fail output_hold/func/fast_1p32V_m40C: -0.00461 ns,
         u_uplink_framer/uplink_data[1]$_DFF_PN0_/Q to uplink_data[1]
   ERROR lvs          inside/straw_group (the copied partition report, as in top_route_07)

The wider margins did not move the setup endpoint. An OpenROAD session on
the final layout with the flow's own extraction reads it at -0.057 ns, as
sign-off does, while the second ECO round's func session had read a worst
setup slack of +0.183 ns after its repair (-0.542 ns before it), timing
unchanged nets on the first round's extraction and the nets it changed on
estimates. The first round's shift session had put a 0.70 ns delay cell
(``shift_hold_1513770``) in front of the endpoint.

The uplink output hold miss shows a fault in the uplink session: it listed
its endpoints with ``-slack_max`` given in seconds, which the command reads
in ns, so it took only endpoints that already missed, and left those
between 0 and 0.1 ns alone.

Changes that followed (commit 401f4e4): the shift session takes the
smallest delay cell first, a third ECO round repairs on the second
round's extraction, and the uplink session takes its bound in ns.
