Runs
====

One row per run of the physical flow, at the stage it reached. Setup slack
is at the slow corner (1.08 V, 125 C) and hold at the fast corner, both with
ideal clocks, the specification's clock uncertainty, 5% early and late
derates on cells and nets, and parasitics estimated from placement. The SRAM
and partition views are the kit's or our own for each corner, so no figure
here rests on a typical-only model. Overflow and DRC are given once a run is
routed.

================ ============= ========== ======== ======== ========= ========= ===== ======== =========== ===========
run              level         stage      WNS (ns) TNS (ns) hold (ns) overflow  DRC   cells    cell area   utilization
================ ============= ========== ======== ======== ========= ========= ===== ======== =========== ===========
group_place_01   straw_group   placement  +1.003   0.000    -0.907    not run   n/a   7,136    115,015 um2 54.6%
group_cts_01     straw_group   clock tree +0.898   0.000    +0.090    not run   n/a   not read 132,170 um2 62.8%
group_route_01   straw_group   routed     +0.371   0.000    +0.010    0         0     7,833    132,731 um2 63.1%
group_route_02   straw_group   routed     -0.121   -0.270   +0.097    0         0     8,062    134,844 um2 64.1%
group_route_03   straw_group   routed     +0.387   0.000    +0.098    0         0     8,066    134,892 um2 64.1%
group_route_04   straw_group   routed     +0.421   0.000    +0.096    0         0     8,083    135,184 um2 64.2%
top_place_01     jodhpur_src   placement  -0.431   -2.391   not read  not run   n/a   23,839   388,474 um2 45.5%
top_place_02     jodhpur_src   placement  -0.015   -0.015   -0.248    not run   n/a   23,869   387,706 um2 45.4%
top_place_03     jodhpur_src   placement  +0.016   0.000    -0.225    not run   n/a   23,630   383,165 um2 44.9%
top_route_01     jodhpur_src   routed     -1.504   -59.280  -0.569    62        0     25,181   421,396 um2 49.4%
top_route_02     jodhpur_src   routed     -1.773   -61.840  -0.512    58        0     25,343   424,724 um2 49.8%
top_eco_01       jodhpur_src   routed ECO -1.723   -39.970  +0.032    not read  0     25,604   428,514 um2 50.2%
top_place_04     jodhpur_src   glob. rte. +0.579   0.000    +0.053    0         n/a   25,816   421,048 um2 40.4%
top_route_03     jodhpur_src   routed ECO +0.526   0.000    -0.245    0         0     25,659   430,071 um2 41.2%
top_eco_02       jodhpur_src   routed ECO +0.634   0.000    +0.064    not read  n/a   not read not read    not read
group_07         straw_group   routed     +0.421   0.000    +0.096    0         0     8,083    135,184 um2 64.2%
top_route_04     jodhpur_src   routed ECO +0.635   0.000    +0.072    0         0     25,685   430,566 um2 41.2%
eco_01           jodhpur_src   ECO 1      +0.261   0.000    +0.063    not read  0     26,216   436,688 um2 41.8%
group_route_05   straw_group   routed     +0.421   0.000    +0.096    0         0     8,083    135,184 um2 64.2%
group_route_06   straw_group   routed     +0.740   0.000    +0.100    0         0     8,233    138,876 um2 64.2%
group_route_07   straw_group   routed     +0.609   0.000    +0.086    0         0     not read 140,040 um2 66.5%
group_route_08   straw_group   routed     +0.613   0.000    +0.075    0         0     8,284    140,469 um2 66.7%
group_route_09   straw_group   glob. rte. not read not read not read  0         n/a   not read not read    not read
group_route_10   straw_group   routed     +0.702   0.000    +0.076    0         0     8,295    140,698 um2 66.8%
group_route_11   straw_group   routed     +0.691   0.000    +0.076    0         0     8,360    141,052 um2 67.0%
top_route_05     jodhpur_src   routed ECO -0.063   -0.065   -0.411    0         0     20,350   408,215 um2 not read
top_route_06     jodhpur_src   routed ECO +0.003   0.000    -0.620    0         0     20,488   411,843 um2 not read
top_route_07     jodhpur_src   routed ECO -0.058   -0.058   met       0         n/a   not read not read    not read
top_route_08     jodhpur_src   routed ECO -0.057   -0.057   -0.005    0         n/a   not read not read    not read
top_route_09     jodhpur_src   routed ECO +0.102   0.000    +0.011    0         0     not read 411,448 um2 not read
top_route_10     jodhpur_src   ECO 2      not read not read not read  not read  n/a   not read not read    not read
top_route_11     jodhpur_src   routed ECO +0.103   0.000    +0.012    0         0     not read 411,790 um2 not read
top_route_12     jodhpur_src   routed ECO +0.280   0.000    -0.061    0         0     20,921   417,717 um2 not read
top_route_13     jodhpur_src   routed ECO +0.248   0.000    +0.041    0         0     20,759   415,278 um2 not read
top_route_14     jodhpur_src   glob. rte. +0.119   not read +0.056    0         n/a   not read not read    not read
top_route_15     jodhpur_src   glob. rte. +0.344   not read +0.045    0         n/a   not read not read    not read
top_route_16     jodhpur_src   glob. rte. -0.168   not read +0.053    36        n/a   not read not read    not read
top_route_17     jodhpur_src   routed ECO +0.308   0.000    +0.117    0         0     20,917   417,982 um2 not read
================ ============= ========== ======== ======== ========= ========= ===== ======== =========== ===========

Utilization is the cell area over the area of the rows, that is the core
less macros, partitions and their halos, after placement repair. From
top_place_04 on, the top's rows also cover the strip under the partitions
and the whole band, so its utilization reads lower for the same cells.
top_place_04 is the first trial of the region placement on the frozen RTL,
judged at global route with the flow's own estimate; top_route_03 has the
registered receive FIFO head (RTL 3bdf055), and its hold figure is the
output hold on ``uplink_data`` at fast, the register-to-register hold being
met. top_eco_02 is the changed ECO stage on the routed database of
top_route_03, judged by sign-off's timing groups alone. group_07 and
top_route_04 are the clean-checkout build; group_07's netlist is identical
to group_route_04's. The partition started at 52.5% (110,441 um2 of cells
with scan flops).

From the clock tree on, the partition's rows are timed with propagated
clocks. The tree row is on estimated parasitics after hold repair. The
routed rows are sign-off's figures (worst setup at the slow corner, worst
hold over every mode and corner), except group_route_01, which is the
flow's own report on the nominal extraction. Their DRC is the router's
count, and the kit's deck where a whole sign-off ran (group_route_02,
group_route_04, group_07, top_route_03 and top_route_04). Cells and cell area leave out fill.

RTL freeze: the RTL was frozen at commit 1d82536. The first routed
partition (group_route_04, signed off) and the first routed top
(top_route_01) called for no RTL change. The region placement of the top
(top_place_04) showed each receive FIFO's read side crossing to the merger
in 76 to 81% of the period, which led to commit 3bdf055.

eco_01 is release 1.1: the functional ECO of register ``parity_errors`` on
the routed database of top_route_04, in a clean checkout, judged by its own
sign-off configuration.

The rows from group_route_05 on are release 2.0's. group_route_05
rebuilt release 1.1's partition in its own build folder and repeats
group_07, whose sign-off figures it shows. group_route_06 is the first
layout with spare cells, on a draft of the gated RTL, with 112 rows.
group_route_07 to group_route_10 are the committed gated RTL on release
1.1's outline. group_route_08 shows the flow's own report on its corner
SPEF files, and group_route_09 stopped in global routing (GRT-0183) with
0 overflow in its first pass. group_route_11 adds the antenna margin for the
stricter deck and was rebuilt from synthesis.

Records:

* :doc:`function_01`, the testbenches, coverage and mutants on the RTL, and
  the two integration faults they found.
* :doc:`group_place_01`, the partition at full size through placement.
* :doc:`group_cts_01`, the partition's clock trees and one mode a repair
  session.
* :doc:`group_route_01`, the first routed partition, its scan enable net
  and hold at the ring pins after extraction.
* :doc:`group_route_02`, setup at sign-off's slow corner (runs
  group_route_02 and group_route_03).
* :doc:`group_route_04`, the capacitance limit and the partition's sign-off.
* :doc:`top_place_01`, the top with the partitions as abstracts, the
  placement density of its band (runs top_place_01 and top_place_02) and
  the channel width (top_place_03).
* :doc:`top_route_01`, the top's clock trunks and trees, the hit inputs
  that crossed the partitions, the SRAM clock pins and the first routed
  top.
* :doc:`top_route_02`, repair on the global route, the whole sign-off run
  of the top and its flat clock figures.
* :doc:`top_eco_01`, the first repair on the extracted layout.
* :doc:`function_02`, the age limit and ring parity runs and the survivor
  proofs.
* :doc:`top_route_03`, the top placed by unit regions with its clock taps,
  port buffers and one ECO round (runs top_place_04 and top_route_03), and
  the whole sign-off runs of both levels.
* :doc:`top_route_04`, the last misses repaired in the ECO stage (trial
  top_eco_02), and both levels rebuilt from a clean checkout and signed off
  (runs group_07 and top_route_04).
* :doc:`release_1_0`, the release run.
* :doc:`eco_01`, release 1.1: the cone of register ``parity_errors``
  brought into the routed top, its trials, and its sign-off.
* :doc:`release_1_1`, the release run of release 1.1.
* :doc:`group_route_06`, the spare cells and the partition's outline on
  the gated netlist (runs group_route_05 and group_route_06).
* :doc:`group_route_10`, the gated partition's clock tree, its electrical
  misses and its sign-off (runs group_route_07 to group_route_10).
* :doc:`group_route_11`, the antenna margin that clears the stricter deck
  on the partition, and its sign-off.
* :doc:`fold_1_1`, release 1.1's ECO folded into the sources.
* :doc:`power_01`, release 1.1's power at the operating point, the baseline
  of release 2.0's power targets.
* :doc:`top_antenna_01`, the stricter antenna deck on the release 1.1 top
  and the margin step of the top's last session.
* :doc:`top_route_05`, the first routed gated top, its sign-off misses and
  the fixes that followed.
* :doc:`top_route_06`, the top rebuilt with the read capture under the
  SRAM outputs and two ECO rounds, and the doubled names that hid the
  clock delay cells' wires from the ECO.
* :doc:`top_route_07`, the top with its clock delay cells timed on their
  wire: hold and antennas pass, one setup endpoint behind a shift hold
  cell; and the router's stall in the clean build of feeb9ed.
* :doc:`top_route_08`, wider ECO margins, which did not move that endpoint,
  and the uplink session's slack bound.
* :doc:`top_route_09`, a sizing session on top_route_07's layout: the first
  gated top with SIGNOFF PASS.
* :doc:`top_route_10`, the clean builds of this flow, the router after
  antenna repair, and where the last one stopped.
* :doc:`top_route_11`, diodes on the partition outputs: SIGNOFF PASS with the
  stricter antenna deck clean.
* :doc:`top_route_12`, the first make signoff from an empty checkout that ran
  every stage: hold on one scan hop and one load limit missed in sign-off.
* :doc:`top_route_13`, release 2.0: one make signoff from an empty checkout,
  SIGNOFF PASS at both levels and every own check passing.
* :doc:`release_2_0`, the release runs of 2.0.
* :doc:`power_02`, release 2.0's power against release 1.1.
* :doc:`top_route_14`, the top with the trigger refusal mend: the ECO's
  legalizer finds no gap beside its cells in the trigger path and puts them
  650 um away.
* :doc:`top_route_15`, lower placement density in the trigger path, stopped
  in detailed routing.
* :doc:`top_route_16`, gaps reserved for the ECO: the first round stays
  local, the second round's clock balance and 900 shift hold cells undo it.
* :doc:`top_route_17`, lower placement density alone: the ECO stays local,
  and the mended top gives SIGNOFF PASS with every own check passing.
