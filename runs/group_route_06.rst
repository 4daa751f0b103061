group_route_06: spare cells and the partition outline
=====================================================

Before the gated RTL was committed we rebuilt release 1.1's partition in a
build folder of our own (run group_route_05, ``make final-group gds-group
views-group BUILD=build/fg/flow NUM_CORES=8``). It gave the netlist and
layout of group_07 again, with 8,083 cells, 135,184 um2 of cells and the
same three chains (117, 450 and 450 flops), so release 1.1's sign-off
figures stand as the reference of this release.

Spare cells
-----------

``flow/spares.tcl`` runs at the end of global placement, after the chains
are stitched. It counts the level's standard cells, shares out groups of
nine spares over the units in proportion to their logic cells, and sets
each group on the logic cell nearest the centre of a west-to-east slice of
its unit. The detailed placer then gives the cells legal sites.

* A group holds two ``inv_1``, two ``nand2_1``, two ``nor2_1``, one
  ``mux2_1``, one ``buf_1`` and one ``dfrbp_1``. ``SPARE_SHARE`` (0.01) and
  ``SPARE_GROUP`` change the share and the group, so the top can source
  the same script.
* Every data input is tied low by a ``tielo`` of the group (at most eight
  loads each), and every output is left open.
* The gates, the ties and the tie nets are dont_touch. The flops are not,
  since a dont_touch flop stops the tree builder (ODB-0370).
* The spare flops are plain ``dfrbp_1``, so they stay out of the chains.

A first version tied the spare flops' clock pins low as well. That left
six unclocked register pins, which ``check_setup`` reports and which CI's
``flow/check.tcl`` and sign-off's ``constrained`` check would fail::

   Warning: There are 6 unclocked register/latch pins.
     spare_0_dfrbp_1_0/CLK

Each spare flop is therefore clocked from the clock net of the nearest
flop of its unit that no gate drives, and held in reset with ``RESET_B``
and ``D`` tied low. The tree builder puts it on a leaf of that domain, and
an ECO needs to move only its data and reset pins. The cost is the clock
pin of eight flops, 0.05 mW at the operating point.

On the partition this gives eight groups, 72 spares and 16 ties, 0.9% of
the final 8,295 cells (edge finder 2, packer 4, window reader 1 and hit
capture 1, on clk_bx). Sign-off's ``structure`` check passed with no
``[[allow]]`` entry, because no spare drives a net::

   PASS  structure    6 of 6 items passed
   constant_output pass 0 unlisted constant outputs
   unread_input pass 0 unlisted unread inputs

``equiv`` compared 1,028 registers (the eight spare flops are not in the
synthesized netlist), and ``gatesim`` passed on the final netlist.

Outline
-------

Run group_route_06 was the first layout with the spares, on the gated RTL
as it stood in the working tree shortly before its commit. Sign-off found
the die over the outline goal::

   FAIL  goals        2 of 3 items passed
           fail die_area_um2: 7.123e+05 (at most 7.066e+05)

The floorplan script derived the core height from the netlist's cell area
at 52% utilization. The gates and their enable registers added 1,048 um2
of cells, and the rounding gave 112 rows instead of 111. The top places
the partition by its outline, so ``flow/straw_group/floorplan.tcl`` now
keeps release 1.0's 111 rows. The outline, pins and pin order are those
of release 1.1 again (1,519.68 x 464.94 um), and the starting utilization
is 51.64% (``scripts/utilization.sh``, 52 +/- 2).

The same run also showed a ring address pin over its slew limit, which
:doc:`group_route_10` follows.

=================== ============== ================
figure              group_route_05 group_route_06
=================== ============== ================
RTL                 release 1.1    gated, draft
die area            706,560 um2    712,300 um2
cells               8,083          8,233
spare cells, ties   none           72, 16
setup at slow       +0.421 ns      +0.740 ns
hold                +0.096 ns      +0.100 ns
=================== ============== ================

group_route_05's slack is group_07's sign-off figure, whose netlist and
layout it repeats. group_route_06's slack is from its sign-off run, whose
``rtl`` check failed because the RTL changed after its synthesis.
