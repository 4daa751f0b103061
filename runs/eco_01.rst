eco_01: register parity_errors brought into the released top as a functional ECO
==================================================================================

Release 1.1 adds the configuration register ``parity_errors`` at 0x06. The
change was made on the routed database of release 1.0 (run
:doc:`top_route_04`, commit 48067a4), which ``make`` still builds unchanged
from the frozen sources. The RTL and bench changes are the patches
``eco/eco1_rtl.patch`` and ``eco/eco1_bench.patch``, which
``eco/eco1_source.sh`` applies to a copy in ``build/eco1/src``. The stage is
``eco/eco1.mk`` with the scripts in ``flow/jodhpur_src/eco1/``, and its
sign-off configuration is ``signoff/jodhpur_src_eco1.toml``.

The figures below are from a checkout laid out empty with ``build/`` empty.
``make -j2 signoff SIGNOFF_FLAGS=--record`` at commit 35e4ead built release
1.0 and the ECO through three repair rounds (86 min) and was stopped there,
because the fourth round of commit 58b37aa had been added meanwhile. That
commit changes only the list of rounds in ``eco/eco1.mk``, so the stages up
to the third round are those it would build. It was pulled into the
checkout, the ECO's final files were removed, since make does not rebuild
them when only the list of rounds changes, and ``make -j3 signoff
SIGNOFF_FLAGS=--record`` built the fourth round, the final layout and every
sign-off run and project check (38 min 41 s, status 0). The release 1.0 top
and partition netlists and DEFs of this checkout are byte-identical to those
of the release build of 48067a4. Their GDS files differ in their headers, and
were not compared further.

The cone
--------

``cone.py`` reads the released top's netlist and the resynthesized patched
top (flattened by Yosys) and traces each new register, and the data input of
each reply word register, back to nets that match the released netlist: the
same register, port or macro pin, or cells of the same name and function
whose inputs match in turn, with buffers looked through on both sides. The
reply word is named in ``eco/eco1.mk`` as the one changed register family,
because its value now includes the count and its rejected flag now admits
0x06. Every other register keeps its next state, which the sign-off's
``equiv`` check proves against the resynthesized netlist.

=========================================== ========
item                                        count
=========================================== ========
cells copied from the patched netlist       457
new registers                               23
reply word data pins moved to the new cone  21
released pins moved from a tie to a new
register (reply bits 15:12)                 7
released cells removed, left without a
reader                                      150
buffers on released nets feeding new cells  141
clock buffer copies                         3
cells added in all (sign-off figure)        663
nets routed again (sign-off figure)         1,500
released cells moved or resized             0
=========================================== ========

The 23 new registers are the 16 bits of the count, the three bits of the
merger's count of flagged headers at a frame start, and reply bits 15:12,
which release 1.0 tied low and which now carry the upper count bits. Five
new registers joined clk_core leaves with room under the fanout limit of 8,
and the other 18 hang on three copies of the nearest leaf buffer, each on
the input net of the buffer it copies. All 23 joined chain 13 between two
adjacent members, which makes it 1,154 long. The copied cells are 434 of
``config_registers`` and 23 of the merger. The cone is large for a small
change because the reply reads the next state of every register, and the
resynthesized module shares no gate with the released one.

.. image:: eco_01.png

The picture shows the configuration registers' area of the top: new cells
in green, the new and changed registers in yellow, signal wiring hidden.

Trials and their causes
-----------------------

The stage reached its form in six trials on the released database, each
judged at sign-off's timing or by the flat check.

* Cells placed at the mean of their neighbours, with the cone as
  synthesized, read -11.2 ns at slow before repair, and ``repair_timing``
  then strung 24 ``rebuffer`` cells on one ``held_address`` branch. After
  routing that path was 4.0 ns over the clk_bx request's maximum delay.
  Setup repair now only sizes.
* The count's clear gated the adder's input, so the request fields from
  clk_bx ran through the carry chain. The RTL patch now selects the clear
  after the adder, and a write to 0x06, which is never rejected, clears
  without the latency range check. Both are the same function.
* Global placement of the new cells, with every released cell locked,
  halved their nets' length against legalizing the means (61,600 to
  28,700 um before legalization). The reset root pulled three count
  registers 650 um across the die, so pins on released nets wider than
  200 um are connected after placement and then move to the nearest
  buffered copy of the net.
* ``repair_timing`` stopped on RSZ-0074 in the routed rounds, rebuilding a
  net from the incremental global routes. The rounds set the placement
  estimate and read the extraction back over it, and leave out cloning and
  buffer removal.
* Taps at the centre of their new loads gave each released flop a long
  wire, and the flat check missed by 0.055 ns. Taps now stand at their
  drivers.
* One round of sizing on the extraction left the request path 0.095 ns
  over. The routed wires of resized cells read up to 0.4 ns longer than the
  estimate, so the stage sizes in rounds with a 0.3 ns margin. After three
  rounds sign-off read +0.086 ns and the flat check -0.054 ns at one reply
  bit; the fourth round gave +0.110 ns flat.
* Two trials did not help and were dropped: gain buffering in
  ``repair_design`` crashed OpenROAD (status 139), and a buffer after each
  single-size gate with three loads or more made the first routed round
  read -1.2 ns.

Results
-------

The release 1.0 column is the same checkout's release 1.0 top, which equals
top_route_04. Slack is sign-off's, with 5% OCV and its own extraction, and
the flat figures are ``scripts/flat_timing.sh`` and
``scripts/clock_tree.sh`` on the final netlists of both levels.

=================================== ================= =================
figure                              release 1.0       release 1.1
=================================== ================= =================
setup, func, slow                   +0.635 ns         +0.261 ns
setup, func, typical                +1.696 ns         +1.693 ns
setup, func, fast                   +2.323 ns         +2.321 ns
setup, shift, slow                  +7.415 ns         +7.440 ns
hold, func, slow / typical / fast   +0.322 / +0.177   +0.316 / +0.175
                                    / +0.077 ns       / +0.083 ns
hold, shift, slow / typical / fast  +0.313 / +0.165   +0.305 / +0.161
                                    / +0.072 ns       / +0.063 ns
flat setup, func, slow              +0.192 ns         +0.110 ns
flat hold, func / shift, fast       +0.060 / +0.031   +0.060 / +0.020
                                    ns                ns
flat skew clk_core / clk_bx /       0.569 / 0.294 /   0.570 / 0.302 /
clk_up, slow                        0.297 ns          0.297 ns
insertion clk_core, slow (flat)     3.012 ns          3.045 ns
hold buffers (``*hold*``)           233, 0.88%        244, 0.91%
static IR drop VDD / VSS            0.604 / 0.657%    0.613 / 0.664%
power                               119.46 mW         119.78 mW
placed cells, cell area             25,685,           26,216,
                                    430,566 um2       436,688 um2
=================================== ================= =================

The worst setup path of release 1.1 is the clk_bx request's maximum delay
of one clk_core period into the reply word (``held_address`` to
``reply_word``), which the release 1.0 top met with 0.6 ns to spare through
logic placed by the full flow. Every other group keeps its release 1.0
slack. The hold cells grew by 11, on the new reply bits into
``reply_held`` (clk_core to clk_up) and on the chain hops.

Every sign-off check passes on the ECO layout (31 checks; ``frozen`` with
150 placement and 26 clock-tree changes allowed by its table, goals
``cells_added`` 663 of at most 720, ``cells_moved`` 0, ``cells_resized`` 0,
``nets_rerouted`` 1,500 of at most 1,600), and so does every project check
of ``make checks-eco1``: flat timing in both modes at all three corners,
flat skew and insertion, hold buffers, scan shift through all 16 chains
(chain 13 now 1,154 flip-flops, no wrong bit), TopMetal2 spacing,
four-state simulation on the patched RTL (119,220 samples, none unknown) and
the floorplan targets on the final database.

Run times
---------

Wall times of the stages in the clean checkout, on 8 threads a stage and
with the other level's sign-off running beside them:

================================== ==========
stage                              wall time
================================== ==========
synthesis of the patched top       12 s
cone (``cone.py``)                 6 s
patch, placement and repair        45 s
detailed route of the changed nets 5 min 33 s
round 1 (extraction, func, shift,  9 min 35 s
route)
round 2                            9 min 9 s
round 3                            4 min 21 s
round 4                            3 min 20 s
antenna check, database, netlist   2 min 25 s
GDS and parasitics                 8 s
sign-off run (with ``--record``)   about 34 min
================================== ==========

The first three rounds ran beside the release 1.0 top's sign-off, the
fourth beside that of the partition and the top.

Not done or open
----------------

* The mutant survivors on the patched RTL are 23, 29 and 98, as on release
  1.0. A copy of ``scripts/mutant_proof.sh`` run on the release 1.1 sources,
  its merger harness also comparing ``header_parity_blocks``, proved 23 and
  98 equal at the ports again and found a counterexample for mutant 8, which
  the benches catch. That copy is not in the repository. Survivor 29 is
  caught by the fast-clk_bx run of the register unit bench, which the
  sign-off's mutant check does not credit, since it plants its mutants in
  the top alone.

* The request path has 0.261 ns of setup slack in sign-off and 0.110 ns in
  the flat check, against 0.635 ns in release 1.0. Shift hold at fast is
  +0.063 ns in sign-off and +0.020 ns flat, thinner than release 1.0's
  +0.072 and +0.031 ns.
* The rounds do not converge monotonically (the routed request path read
  -1.57, -0.23, +0.17 and +0.12 ns before rounds 1 to 4), because sizing
  sees the placement estimate on the wires it changes. The number of rounds
  is fixed in ``eco/eco1.mk``, not chosen by the result.
* make does not rebuild the ECO's final database when only the list of
  rounds changes, since the intermediate databases are secondary files. The
  final files must then be removed by hand, as was done here.
* The release database holds 122 cells without a reader: 121 dummy loads of
  the clock tree builder and one gate of the trigger FIFO
  (``u_trigger_fifo/_4212_``). The ECO leaves them as they are.
* The cone is copied, not shared: 457 cells for a change of about 100
  gates, because resynthesis restructured the whole configuration
  module and no gate of it matches the release. The frozen check and the
  equivalence proof bound what it may touch, not its size.
* The stricter antenna deck of release 1.0's record ran on the merged ECO
  top GDS in 7 min 20 s. It marks the same two gates as on release 1.0, at
  the same places (the top gate at (3,936, 554) um and the gate inside
  ``u_group0`` at (397, 125) um), and no gate of the ECO. They stay listed
  and are not repaired.
* The kit's extra DRC rules on the merged ECO top were started after the
  sign-off run and had not ended when this record was written; they count
  as not run.
