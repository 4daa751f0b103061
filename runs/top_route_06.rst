top_route_06: read capture at the macros, two ECO rounds
========================================================

The second build of the gated top (8 threads, partition of
:doc:`group_route_10` as in :doc:`top_route_05`) carried the fixes that
top_route_05 called for: the frame buffer's capture registers stand under
their SRAM outputs after global placement, and the ECO runs two rounds that
each rebalance the clock on their own extraction, shedding delay cells that
overshoot. Its whole sign-off run (``build/ft/signoff/top_r2``, 28 minutes
with 4 cores)::

   SIGNOFF FAIL jodhpur_src (not signed off): 27 passed; failed: antenna, electrical; open: slack, record

Electrical and crossings pass now. The electrical check fails only because
its pending row has nothing left under it. Setup is met (+0.003 ns at
slow). Hold is worse than in top_route_05, and the antenna check fails.

Hold and the clock delay cells
------------------------------

Hold misses on 579 to 621 endpoints, worst -0.620 ns at slow, again into
the gated trigger FIFO words. Their gate tap now has six delay cells, one
more from each ECO round::

   1.6783 ^ u_trigger_fifo/u_trigger_fifo/clk_bx_gate_tap012918_delay013471/X (sg13g2_dlygate4sd1_1)
   2.0108 ^ u_trigger_fifo/u_trigger_fifo/clk_bx_gate_tap012918_delay013472/X (sg13g2_dlygate4sd1_1)
   2.3617 ^ u_trigger_fifo/u_trigger_fifo/clk_bx_gate_tap012918_delay013660/X (sg13g2_dlygate4sd1_1)
   3.5850 ^ u_trigger_fifo/storage[188]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The second round had the first round's extraction, and still saw these
registers early. Its log shows why::

   [WARNING STA-1650] eco_1_slow.spef line 96430, net u_event_merger/g_receive\[1\].u_receive_fifo/u_event_merger/g_receive[1].u_receive_fifo/clk_core_gate_tap112912_delay012978 not found.

The session read 1,545 such warnings, all on delay cells in front of a tap
inside a module (211 on the trigger FIFO's gate tap). ``insert_buffer``
puts the cell into its load's module and prefixes the module path to the
name it is given, which already held that path, so the SPEF reader finds
no such net. Every ECO round therefore timed those cells without their
wire, took each for about 0.2 ns where it takes 0.35 ns, and added more.
This also explains the overshoot of top_route_05. ``delay_to`` now names
its cells and nets without the module path. The change is not yet shown on
a run.

Antenna
-------

The margin step stalled the detailed router twice in its guide-tile pass
(17 minutes for one round), and the last of its three rounds left four
nets over the kit's rule in the frame buffer, on Metal3 at ratios of 554 to
979 (``u_frame_buffer/place10391/A`` the worst). Nothing checked again
after that round. The kit-rule repair now runs after the margin rounds, as
before the margin step existed. Not yet shown on a run.

Results
-------

============================ ================= =================
figure                       top_route_05      top_route_06
============================ ================= =================
setup WNS func slow          -0.063 ns         +0.003 ns
hold WNS (slow)              -0.411 ns         -0.620 ns
hold misses (func, fast)     138               620
capacitance misses           2 SRAM outputs    0
antenna (check_antennas)     pass              4 nets
clock latency (sign-off)     3.08 ns           3.43 ns
power, test=workload         102.0 mW          102.3 mW
cells, cell area             20,350, 408,215   20,488, 411,843
============================ ================= =================

Not run on this layout: the stricter antenna deck and the project's own
checks, for lack of time in the session.
