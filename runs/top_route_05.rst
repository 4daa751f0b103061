top_route_05: the gated top, first builds to a routed layout
============================================================

Release 2.0 puts 90 clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``)
into the top: one per word of the four receive FIFOs and of the trigger
FIFO, the FIFOs' head words, the merger and CRC state, the configuration
registers, the frame buffer's capture registers and queue, and the uplink
reply. We built the top from the gated RTL (commits 7ab0ad0 to 9818d6b)
with 8 threads in a folder of its own, first on the release 1.1
partition's views and then on the gated partition of
:doc:`group_route_10` (the partition netlist and views before the antenna
margin of :doc:`group_route_11`, which changes only diodes and their
routes). This record covers both and the whole sign-off run
of the second build.

Clock tree through the gates
----------------------------

The tree step (``flow/jodhpur_src/cts.tcl``) finds the gates by master. A
gate stands at the centre of its registers after global placement and is
left out of the unit regions. Gate clock pins are clustered like registers
onto gate taps of their own, every gated net is listed for the tree
builder, and the balance traces through the gates, so that each gate tap
and each gate gets delay cells to its clock's target.

The first build stopped in the tree step::

   leaf trees: 108
   [ERROR CTS-0056] Error when finding -clk_nets in DB.

A tap whose loads share a module gets its net inside that module, and the
tree builder looks a name up as the database holds it, with escaped
brackets. The list is now built from database names.

The head word of receive FIFO 0 lies half at the FIFO and half at the
merger, 1,380 um apart. Its subtree put its registers 0.40 ns behind the
other gates of its tap, and the balance, which can only add delay, left
them there::

   late gate u_event_merger/g_receive[0].u_receive_fifo/u_gate_head/u_gate: 2.106 ns against a median of 1.706 ns

A gate more than 0.15 ns behind its tap's median now moves to a tap of its
own on the tap's parent net. The clk_core registers then ended at 2.531 ns
at most, against 2.914 ns before.

Fanout and the ECO balance
--------------------------

The gate taps near the root gave the clk_core trunk head 11 loads. The ECO
round copied it after routing, and its balance then ran on the copies'
nets, which had no extracted wire. On the trial build with the release 1.1
partition that left the partition pins 0.7 ns apart, and the flat checks
read a clk_core skew of 0.944 ns and a hold slack of -0.330 ns. The split
of any clock buffer over fanout 8 is now a procedure that the tree step
runs before its balance; the ECO round found nothing left to split.

Build on the gated partition
----------------------------

The partition's clk_core insertion grew from 1.06 to 1.50 ns with its own
gates, so the top's clk_core target rose from 2.33 to 2.65 ns at the tree
step. At global route: setup +0.325 ns at slow, hold +0.010 ns at fast,
no overflow, 22.2% of the routing resources. The stricter antenna deck
marked nothing in the top cell of either build.

``signoff run signoff/jodhpur_src.toml`` (out folder
``build/ft/signoff/top_r1``, 34 minutes) failed::

   SIGNOFF FAIL jodhpur_src (not signed off): 27 passed; failed: crossings, slack, electrical, record

* **slack.** Hold misses on 107 to 138 endpoints in both modes at every
  corner, worst -0.411 ns at slow, all into gated trigger FIFO words. The
  capture clock came 1.1 ns after the launch::

     2.2044 ^ u_trigger_fifo/clk_bx_gate_tap012985/X (sg13g2_buf_8)
     2.7131 ^ u_trigger_fifo/g_entry[12].u_gate_entry/u_gate/GCLK (sg13g2_slgcp_1)
     3.2073 ^ u_trigger_fifo/storage[468]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

  The ECO round had put two more delay cells in front of that gate tap.
  The legalizer moved them away from the tap, and on the routed wire they
  drove 29 and 30 fF and took 0.77 ns, where the ECO, which sees no wire on
  a new net, expected about 0.2 ns. Setup missed by 0.063 ns on two
  endpoints (``u_trigger_fifo/read_address[0]`` to the sequencer) and the
  uplink output hold by 0.085 ns on 7 of 32 ports.
* **electrical.** ``B_DOUT[4]`` and ``B_DOUT[20]`` of frame buffer macro 1
  drove 72.5 and 68.3 fF against 64 fF. The capture registers had moved
  from the macros (release 1.1) to the merger, 2.4 mm away, behind the
  placer's buffers.
* **crossings.** The trigger FIFO's Gray read pointer is now a register of
  its own, so ``*trigger_fifo.read_address[4]`` in the entry for the
  shared most significant bits matched nothing.
* **record.** The figures differ from release 1.1's by design (cell area
  408,215 against 430,571 um2).

DRC, LVS, IR drop (0.31%), power, clocks, equivalence, structure, gatesim
and levels passed. The power run gave 102.0 mW at ``test=workload``.

Fixes
-----

* The ECO runs two rounds, and each rebalances on its own extraction. A
  group ahead of its target first sheds the delay cells in front of it, so
  the second round can take back what the first misjudged.
* A register that an SRAM output drives, directly or through the placer's
  buffers, stands under that output pin after global placement.
* The crossing entry names only the registers that synthesis still shares.

========================= ==================== ====================
figure                    top_route_04 (1.1)   top_route_05
========================= ==================== ====================
cells, cell area          25,685, 430,566 um2  20,350, 408,215 um2
clock gates               0                    90
setup WNS func slow       +0.635 ns            -0.063 ns
hold WNS (worst corner)   +0.072 ns            -0.411 ns
power, test=workload      119.5 mW             102.0 mW
IR drop                   0.66%                0.31%
sign-off                  SIGNOFF PASS         SIGNOFF FAIL
========================= ==================== ====================

.. image:: top_route_05.png

Detailed route stall
--------------------

Twice the detailed route that follows an incremental global route of a few
nets (the antenna rounds of the route stage, then the antenna session after
two ECO rounds) stopped advancing in its third iteration, the "guides
tiles" pass, with 47 and 75 violations left. The first time it held 11 GB
for 40 minutes at 20% of the iteration and was stopped by hand. The second
run of the fixed flow passed that iteration in its first two antenna rounds
and stalled again in the third. Each round picked the same four pins again:
the LEF gives the antenna limit without a diffusion term, so a diode does
not lower what ``check_antennas`` reads, and every round put one more diode
beside the same gate. The ANTENNA session now leaves out a pin that has a
diode within 20 um. That change is not yet shown on a run.

Not run on this layout: the hold-buffer count, TopMetal2 spacing, the
four-state simulation on the netlist, the floorplan targets and the kit's
extra DRC rules. The flat checks ran with the partition of group_route_11,
whose views differ from group_route_10's only by the diodes.
