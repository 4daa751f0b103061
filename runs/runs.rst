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
top_place_01     jodhpur_src   placement  -0.431   -2.391   not read  not run   n/a   23,839   388,474 um2 45.5%
top_place_02     jodhpur_src   placement  -0.015   -0.015   -0.248    not run   n/a   23,869   387,706 um2 45.4%
top_place_03     jodhpur_src   placement  +0.016   0.000    -0.225    not run   n/a   23,630   383,165 um2 44.9%
================ ============= ========== ======== ======== ========= ========= ===== ======== =========== ===========

Utilization is the cell area over the area of the rows, that is the core
less macros, partitions and their 20 um halos, after placement repair. The
partition started at 52.5% (110,441 um2 of cells with scan flops).

Records:

* :doc:`group_place_01`, the partition at full size through placement.
* :doc:`top_place_01`, the top with the partitions as abstracts, the
  placement density of its band (runs top_place_01 and top_place_02) and
  the channel width (top_place_03).
