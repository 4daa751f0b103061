top_route_16: reserved gaps for the ECO, stopped in the third round
====================================================================

The top of 7dfd3c2, with top_route_15's placement settings and a blockage
of 8 sites every 50 um along each row of the units' regions (2,587 in all),
which the ECO removes before its first change. It was built from
top_route_15's global placement with 8 threads a stage.

=================== ===============================================================
stage               result
=================== ===============================================================
global route        overflow 36 (30.0% of resources, against 25.5% without the
                    blockages); setup -0.168 ns at slow, hold +0.053 ns at fast.
                    The run went on to detailed routing, which the flow allows
                    with overflow, and which ended clean
detailed route      clean; the full route after the second antenna round sat in
                    its fourth pass for about 15 minutes on one thread, then
                    ended with no violation
ECO round 1         on the routed extraction setup -1.851 ns; 605 cells added in
                    func (43 clock tap delay cells), farthest legalization move
                    38 um; 82 shift and 1 uplink cells
ECO round 2         on round 1's extraction setup -0.568 ns and hold -0.741 ns at
                    slow; 417 cells (91 clock tap delay cells), then 900 shift
                    hold cells with a farthest move of 686 um
ECO round 3         on round 2's extraction setup -19.2 ns with 92 slew misses;
                    the run was stopped
=================== ===============================================================

The reserved gaps kept the first round's cells within 38 um of their
targets, against 139 to 172 um in :doc:`top_route_14`. The second round
went wrong in the clock trees. Its worst hold path on round 1's extraction
ends on a register of receive FIFO 0 whose clock arrives at 4.97 ns at
slow, against 2.82 ns at the launching register::

   u_trigger_sequencer/crossing_count_binary[11]$_DFF_PN0_/CLK   2.824 ns
   u_event_merger/g_receive[0].u_receive_fifo/read_data[30]$_DFF_P_/CLK
                                                                 4.971 ns
   slack (VIOLATED)                                             -0.741 ns

The ECO's clock balance raises each clock's target to its latest tap and
sheds no delay cell, so such a late tap pulled the others up with 91 more
delay cells, and the shift mode, where every tree carries scan_clk, then
needed 900 hold cells. They used up the gaps near the trigger FIFO and
went up to 686 um away, as in top_route_14, and round 3 read wires of up
to 1.5 pF on the FIFO's read path (``place9446/X``, 1.504 pF, 4.6 ns).

On round 1's extraction the latest clk_core register clock, in receive
FIFO 0 (``storage[90]``), arrived at 5.079 ns, against a mean of 3.775 ns,
and the second round's clock target rose from 3.163 to 4.998 ns for clk_core
and clk_up. Why that subtree came out about 1.8 ns late after round 1 was
not found. The reservation of gaps was taken out again
(e2e4a46): it raised global routing to an overflow of 36, and
:doc:`top_route_17`, with the lower placement density alone, closed.
