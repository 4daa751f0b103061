Project checks
==============

Jodhpur-SRC is signed off by the ``signoff`` command at each level. A few
targets of the specification are not measured there, so we keep short
scripts of our own in ``scripts/``. Each one prints a line per figure, ends
with ``NAME PASS`` or ``NAME FAIL`` and exits with 0 when the target is met,
1 when it is missed and 2 when it cannot run (a missing file, a missing
report, an unparsed line, a crash or a time-out). Build products go to
``build/checks/``.

Every script has been shown to fail once on a bad input, kept in
``tests/faults/`` or given as an argument. The table lists those runs.

============== ======================================= ===========================================
script         bad input                               result
============== ======================================= ===========================================
four_state     ``four_state_ready_reset.patch``        ``trigger_ready`` unknown in all four
                                                       partitions, exit 1
scan_shift     ``scan_chain_skipped.v``                chain 1 one flop short, 28 of 65 bits
                                                       wrong, exit 1
clock_tree     ``clock_path_slew_tight.sdc``           57 clock pins over 0.02 ns, exit 1
clock_tree     ``--latency-ns 0.2 --skew-ns 0.01``     insertion 0.281 ns and skew 0.015 ns
                                                       over the limits, exit 1
clock_tree     flat, ``--skew-ns 0.5``                 clk_core 0.569 ns over 0.5 ns at slow
                                                       with the divider left out, exit 1
hold_buffers   ``--limit-pct 4``                       5.00 % over 4 %, exit 1
hold_buffers   ``--pattern 'hold*'`` on a top ECO      287 delay cells on data nets match no
               database (``eco_3.odb``, build of       pattern, exit 1 (the default patterns
               62574fa)                                count 1,064 cells, 4.02 %)
utilization    ``--tolerance-pct 0.1``                 51.22 % against 52 +/- 0.1, exit 1
tm2 spacing    ``topmetal2_close_lines.py``            two 10 um straps 4 um apart over 200 um,
                                                       exit 1
flat_timing    test block at the slow corner           setup WNS -1.032 ns, exit 1
flat_timing    top_route_12's layout (ec223df)         hold WNS -0.061 ns at slow, the scan hop
                                                       that sign-off failed, exit 1
============== ======================================= ===========================================

The test block for the layout scripts is the flow's ``gcd`` example, built
with ``make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk
WORK_HOME=build/checks/gcd NUM_CORES=4 HOLD_SLACK_MARGIN=0.25``. Hold buffers
were added to a copy of it by ``repair_timing -hold -hold_margin 0.3``, which
gave 18 of them. None of its outputs is kept in the repository.

Four-state simulation
---------------------

``scripts/four_state.sh`` runs ``tests/four_state_tb.sv`` in Icarus
(``-g2012``) with every net starting unknown. The testbench drives the top
and four partitions of its own through their ports only. The clocks run at
their periods, both resets fall at 1 ns and rise just after their minimum
length (8 clk_bx and 32 clk_core cycles). The partitions get their resets
released on a clock edge, as the top's synchronizers give them.

After the release the testbench sends triggers to the top from crossing 106,
just past the warm-up, and keeps dispatches going into the partitions, with
random hits, masks and formats. Every 0.5 ns up to 4.5 us it samples:

* at the top: ``uplink_data`` and ``uplink_clk``
* at each partition: ``trigger_ready``, ``group_valid`` and ``group_last``

``scan_out`` is not sampled. In functional mode it shows the last flop of a
chain, which can be a datapath register without reset, so it is unknown
until that register is first loaded (seen on the partition's netlist).

The check fails if any sample is X or Z, or if the partitions sent no
word. A run in which no frame reaches the uplink is reported with a note,
because the idle words are still checked.

Netlists are taken with ``--group-netlist`` and ``--top-netlist`` in place of
the RTL of that level, with the kit's cell and SRAM models. The kit's
flops have zero delay, so flops behind a clock gate or mux would capture
data that changed in the same time step. The script gives their outputs
10 ps in a copy of the cell model under ``build/checks``. The RTL's
concurrent assertions are left out with ``SYNTHESIS``, because Icarus does
not parse them.

Scan shift
----------

``scripts/scan_shift.py`` shifts a random pattern through every chain of a
scan-inserted netlist in Verilator, with ``scan_mode`` and ``scan_enable`` at 1
and the resets released. A top is clocked on ``scan_clk``, a partition on
both of its clock pins. The chain lengths come from the stitch stage's
``reports/chains.txt`` (at the top, the partitions' list fills chains 0 to
11). Each chain is shifted for its length plus 64 cycles, and every bit
that has passed the whole chain is compared at its ``scan_out`` pin. A chain
fails on any wrong bit, so a chain that is shorter, longer, broken or
inverted fails.

Cell models are written by Yosys from the typical Liberty file. Yosys
leaves out the clock gates, whose models are in
``scripts/scan_shift_gates.v``. The SRAMs are empty boxes.

Clock tree
----------

``scripts/clock_tree.sh`` runs ``scripts/clock_tree.tcl`` in OpenROAD on a
routed database, or in a netlist session for the flat case, once for each
mode and corner (slow, typical and fast). The SPEF of each corner is read
when given. Otherwise parasitics are estimated from placement and a note
says so.

In the functional mode, where every tree has its own clock, it takes the
rising-edge arrival under the late derate at every register and macro
clock pin of each clock. Clock gates are not sinks. A register that launches
a generated clock, found by tracing back from the clock's source pin through
buffers, is a through pin of that clock's tree, as tree builders count it.
The clk_up divider is such a register. It must lead the other clk_core
registers by its own clock-to-output and the whole clk_up tree, so its
arrival is printed on a line of its own and left out of clk_core's skew,
while the clk_up registers keep their own skew and insertion checks.

=================== ================= ==========
figure              partition         flat
=================== ================= ==========
insertion delay     2.7 ns            5.1 ns
skew in a domain    0.6 ns            0.8 ns
=================== ================= ==========

Insertion delay is the latest arrival. Skew is the latest less the earliest
in that clock. In shift mode the figures are printed but not judged,
because ``scan_clk`` then drives every tree.

If the SDC sets ``set_max_transition -clock_path``, the slew at every pin
that the clock reaches (buffers, gates, muxes and clock pins) is compared
with that limit in every mode at every corner.

Hold buffers
------------

``scripts/hold_buffers.sh`` counts every cell that a stage or an ECO session
inserted for hold. It matches the instance name below any module path
against one pattern for each kind of session, or takes the names in a list
given with ``--list``:

============================ ==============================================
pattern                      inserted by
============================ ==============================================
``hold*``                    ``repair_timing -hold``, both levels
``shift_hold_*``             the top ECO's shift-mode hold session
``uplink_hold_*``            the top ECO's hold session at ``uplink_data``
============================ ==============================================

A delay cell (``sg13g2_dlygate*``) on a data net that no pattern matches
fails the check, because the count would then be short. Delay cells that
carry a clock balance the top's trees and are not counted. The area of the
matched cells is compared with the standard-cell area of the level, fill,
decap, tap cells and hardened blocks left out. The limit is 10 %.

The share is also split four ways:

* by name pattern, that is by the kind of session

* by domain pair, from the worst hold path through the buffer in the
  functional SDC at the fast corner (``untimed`` when there is none)
* by macro pin, when the buffer's chain of buffers starts or ends on a
  macro pin
* by scan hop, when it ends on a shift input (``SCD``)

A buffer may appear in more than one table. ``build/checks/hold_buffers/``
gets a TSV line per buffer with its source and sinks.

Starting utilization
--------------------

``scripts/utilization.sh`` reads the database that enters global placement
(``pdn.odb``). Utilization is the standard-cell area over the core area less
the macros and their 20 um halos. Overlapping halos are counted once. The
target is 52 % and the check fails more than 2 points away. The share of
the row area is printed beside it.

TopMetal2 spacing
-----------------

``scripts/topmetal2_spacing.py`` reads the final GDS with KLayout and
merges TopMetal2 (134/0) over the whole hierarchy, power straps and rings
included. The parts of lines wider than 5 um are found as the deck's TM2.bR
finds them, by sizing down and up by 2.5 um. Every place where such a part
faces other TopMetal2 closer than 5 um over more than 50 um fails. A GDS
with no TopMetal2 is an error unless ``--allow-empty`` is given, for the
partitions.

Flat timing
-----------

``scripts/flat_timing.sh`` runs ``scripts/flat_timing.tcl`` in ``sta`` with
the final netlists of both levels linked under the top, the top's SPEF and
each partition's SPEF read with ``-path u_groupN``, and the top's SDC of
each mode. It prints setup and hold WNS for each mode at the slow, typical
and fast corners, one corner a session, and fails on a negative slack or
on a mode without a constrained path. The worst paths are written to the
log of the failing session.

The standard cells are timed on the flow platform's copy of the kit's
Liberty (revision 0.1.3), which the flow and ``signoff`` read too
(``scripts/timing_setup.tcl``, shared by the clock tree and hold buffer
scripts). The kit's own files are revision 0.1.4, whose input pins carry
capacitance ranges, so early arrivals come out faster and late ones slower
than on the copy. ``--cell-liberty kit`` times on them. On the top of run
top_route_11 the two give (platform copy: the script of ec223df; kit's
files: the same script before ec223df, which read only those):

=============== ====================== ======================
mode and corner platform copy (0.1.3)  kit's files (0.1.4)
=============== ====================== ======================
func slow       setup +0.103 ns        setup -0.022 ns
func fast       hold +0.018 ns         hold -0.002 ns
shift typical   hold +0.056 ns         hold -0.018 ns
shift fast      hold +0.012 ns         hold -0.044 ns
=============== ====================== ======================

The first column equals sign-off's slack on that layout (+0.103 ns setup,
+0.012 ns hold). On the kit's 0.1.4 files four top-level endpoints miss: the
layout holds no margin for that revision, and it stands as a weakness in
the README.

On release 2.0's layout (run top_route_13, ``--out
build/checks/flat_timing_kit`` for the kit's files) the two give:

=============== ====================== ======================
mode and corner platform copy (0.1.3)  kit's files (0.1.4)
=============== ====================== ======================
func slow       setup +0.248 ns        setup +0.124 ns
func fast       hold +0.081 ns         hold +0.055 ns
shift typical   hold +0.149 ns         hold +0.082 ns
shift fast      hold +0.041 ns         hold -0.009 ns
=============== ====================== ======================

The platform copy is what the project's check and sign-off judge, and it
passes; on the kit's revision one shift-mode hold path at the fast corner
misses by 0.009 ns.

Release 1.1
-----------

Release 1.1 was signed off as a functional ECO on release 1.0's routed
top, with its own target ``make checks-eco1`` that ran these scripts on the
ECO layout. That stage lives on at the release commit 0f295ca and is
rebuilt from there (``README.md``). From release 2.0 on, the folded sources
build every level from synthesis, and the checks above run on that layout.

Lockstep comparison with release 1.1
------------------------------------

Release 2.0 adds clock gates but must keep release 1.1's function cycle for
cycle at every port. ``scripts/lockstep.sh`` (``make lockstep``) runs both
releases side by side in every run of the benches and compares their
outputs.

The reference is the ``rtl/`` of the release commit 0f295ca with that
commit's ``eco/eco1_rtl.patch`` applied, taken with ``git archive``. It
equals the ``rtl/`` of the folded commit 13a0d42. A clone without the release
commit cannot run the check, which then exits with 2.

The sources after release 2.0 differ from release 1.1 in one case. A trigger
sampled at one of the last two clk_bx edges before ``core_reset_n`` rises was
accepted by releases 1.1 and 2.0 and is refused now. The reference therefore
gets the same change from ``tests/lockstep/release_1_1_trigger_refusal.patch``
(the decoder flags the trigger, the crossing counter numbers it and does not
offer it to the FIFO), so that every other port cycle is still compared.
``--unmended`` leaves the patch out and compares with release 1.1 as signed
off. ``make lockstep-unmended`` passes only when exactly the runs that put a
trigger into the last crossings of a core reset differ:

================================== =========================================
top bench run                      against release 1.1 as signed off
================================== =========================================
``reset_sweep_trigger``            60,571 of 216,176 compares differ, first
                                   at 227,829 ns (its first core reset with
                                   a trigger in every crossing)
``numbers``                        804 of 112,911 compares differ, first at
                                   262,131 ns (triggers through a long core
                                   reset)
every other run of the three       equal
benches (20)
================================== =========================================

``scripts/lockstep_sources.py`` gives every module and package of each
release a prefix (``r20_`` and ``r11_``) and writes a wrapper module with the
design's name and ports. The wrapper gives both releases the same inputs,
drives the bench from release 2.0 and compares every output at both edges of
every clock of the level, as a register would sample them. At the top these
are clk_core, clk_bx and scan_clk. The clk_up edges fall on clk_core edges.

The runs are read from the design files and the sign-off configurations:

* the partition bench ``tb/straw_group_tb.sv``, every run of
  ``designs/straw_group.json``, ``test=operating`` included
* the top bench ``tb/jodhpur_src_tb.sv``, every run of ``design.json``
* the unit bench ``tb/config_registers_tb.sv`` of the top's
  ``[[extra_bench]]``

Each bench is built as ``signoff`` builds it: Verilator ``--binary
--timing`` with ``--x-initial unique``, the bench's timescale, the macro
models of the configuration (else the kit's), and the same plusargs after
``+verilator+seed+1`` with ``+period_ns=7.272`` last. The kit cells come from
``tests/lockstep/kit_cells.sv``, written from their Liberty functions. A cell
that is not in that file stops the check. A run passes when every compare is
equal, at least one compare was made, and the bench itself ends with BENCH
PASS and prints no error. The script prints a line per run and closes with
``lockstep: N passed, M failed``. It exits with 1 when a run fails and with 2
when it cannot run. All 22 runs take about 40 s on 4 threads.

Note the following special cases:

* The parity run flips stored bits through the ring macro model. The bench
  arms a slot with a word and a bit, and the first ring macro that writes
  that word takes the flip. With two releases only one of them would take
  it, so the lockstep uses a copy of the model that calls
  ``tests/lockstep/lockstep_faults.sv``. The first of the two writes of a
  macro on one edge asks the bench's slots, and the other write gets the
  same answer. With the bench's own call in place, the unchanged RTL
  differs on ``uplink_data`` at 6,807.593 ns in 499 compares while the bench
  passes.
* The two reset sweep runs start from random states. Verilator draws each
  register's start value from its instance path, so the two releases do not
  start alike. Outputs and assertions are therefore judged from the first
  clock edge after every reset of the level has been applied and released.
  Later resets are compared in full.
* An assertion does not stop a run (``+verilator+error+limit+1000``), so a
  mismatch after it is still reported. The bench still fails.
* At the top and in the partition, a port that differs between the releases
  stops the check. The unit bench lists such ports (release 2.0 adds
  ``scan_enable`` to the configuration registers) and compares only the
  outputs that both releases have.

The check was seen to fail on ``tests/faults/lockstep_missed_edge.patch``,
which takes ``group_valid`` out of the enable of the partition's output gate,
so the edge after a block's last word no longer clears the register. ``make
lockstep-fault`` passes only when the comparison reports a mismatch.

============================== =============================================
bench                          result
============================== =============================================
partition, 8 runs              mismatch in every run, first ``group_valid``
                               high at 463.800 ns in ``test=workload``
top, 12 runs                   mismatch in every run, first ``uplink_data``
                               at 8,075.000 ns in ``test=workload``
configuration registers, 2     equal
============================== =============================================

The benches fail on this fault as well. At the top the merger's assertion
that ``group_last`` agrees with the header count fires at 7,418 ns, before
the uplink differs.

Weaknesses we know of:

* A difference that appears and disappears between two clock edges is not
  seen. A port that follows a clock through logic alone (``uplink_clk`` in
  scan mode) is compared in the same time step as the edge.
* Nothing is compared before the first reset ends.
* Only ports are compared. With the row code gate enabled only on
  ``row_valid``, the record gate only one edge after it, or the block gate
  without its last shift, every run stays equal. Those edges keep the
  gated registers equal to release 1.1's but reach no port in any run.
* The assertion ``groups_in_step`` of the trigger sequencer has no reset
  condition. From the random start of the reset sweep runs it fails at the
  first clk_core edge in the lockstep's hierarchy, before any reset. The
  plain bench passes only because its start values differ.

Frame buffer unit comparison
----------------------------

Only ports are compared above, so a gated register that differs from
release 1.1 without reaching a port passes. The frame buffer's capture
registers are such a case: a word read just before a core reset must still
be captured at the last clk_up edge. ``tests/lockstep/frame_buffer_lockstep.sh``
(``make lockstep-frame-buffer``) runs both releases' frame buffers behind
the real ``clock_control`` with the kit's SRAM models and 400 core resets,
about two in three of them 0.1 to 6 ns after a read. At every edge it
compares the ports, the macro input registers, the capture registers and
the uplink queue words, and it closes with ``N passed, M failed``. A driver
stands in for the merger, so the macro input registers are checked under
the write rule of the specification, not with the real merger.

It was seen to fail on ``tests/lockstep/frame_buffer_capture_reset.patch``,
the capture enable with its reset, in 368 of 401 runs, all in the capture
registers and none at a port (``make lockstep-frame-buffer-fault``). Both
targets run in CI.
