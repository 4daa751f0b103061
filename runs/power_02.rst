power_02: release 2.0 against release 1.1
=========================================

We measured the gated layouts of release 2.0 on the bases of
:doc:`power_01`: the power-only variants at the operating point (full
occupancy, triggers at 1 MHz) and the sign-off configurations on
``test=workload``, which also give the static IR drop. The partition is the
signed-off layout of :doc:`group_route_11`. The top is the first routed
gated top, top_route_05, which does not pass sign-off yet (its timing
misses are listed in ``signoff/pending``), so its figures are those of an
unfinished layout. Both are typical-corner figures, as in the baseline.

::

  signoff run signoff/straw_group-operating.toml --only power --out build/fg2/oper
  signoff run signoff/jodhpur_src-operating.toml --only bench,placement,power,goals --out build/lead/top_oper
  signoff run signoff/straw_group.toml --out build/fg2/signoff
  signoff run signoff/jodhpur_src.toml --out build/lead/top_signoff
  RUN=... openroad -no_splash -threads 1 -exit scripts/power_breakdown.tcl

The top variant counts each partition at 8.092 mW, the partition variant's
figure on the same partition layout.

Operating point
---------------

============================== =========== =========== ========= ========
figure (mW)                    release 1.1 release 2.0 change    target
============================== =========== =========== ========= ========
partition                      16.37       8.09        -50.6%    9.7
top, own standard cells        32.03       10.43       -67.4%    12.8
top, frame buffer macros       0.30        0.30
top, total                     97.79       43.10       -55.9%    52.0
============================== =========== =========== ========= ========

Both targets are met, the partition at 49.4% of its release 1.1 figure
(at most 60% allowed) and the top 55.9% below release 1.1 (at least 30%).

By kind:

============================== ========= ========= ========= =========
kind (mW)                      partition partition top, own  top, own
                               1.1       2.0       1.1       2.0
============================== ========= ========= ========= =========
clock tree                     6.08      2.00      16.26     6.08
flip-flops                     5.07      0.85      14.16     2.79
logic                          0.35      0.37      1.61      1.56
macros                         4.88      4.88      0.30      0.30
============================== ========= ========= ========= =========

By clock, the top's own cells (P5):

========= ============== ============== ============== ==============
clock     flip-flops 1.1 flip-flops 2.0 total mW 1.1   total mW 2.0
========= ============== ============== ============== ==============
clk_core  2,287          2,300          25.86          7.37
clk_bx    810            813            3.10           1.26
clk_up    366            372            3.00           1.73
========= ============== ============== ============== ==============

The partition's clk_core tree fell from 5.59 to 1.52 mW and its leaves
from 3.30 to 0.50 mW. What is left of it is the trunk above the six gates
and the delay buffers that balance the gated branches (0.41 mW). The ring
macros are unchanged at 4.88 mW, since the writes on clk_bx go on at every
crossing and the read clock costs nothing without a read. At the top the
trigger FIFO's words on clk_bx save less than the clk_core FIFOs, as P5 of
the design review foresaw: clk_bx falls from 3.10 to 1.26 mW.

Heavy load (sign-off basis)
---------------------------

=========================== ============ ============
figure                      release 1.1  release 2.0
=========================== ============ ============
partition power             21.93 mW     22.90 mW
partition IR drop           0.13%        0.13%
top power                   119.78 mW    102.00 mW
top IR drop, VDD / VSS      0.61 / 0.66% 0.29 / 0.31%
=========================== ============ ============

At ``test=workload`` a window is offered in every cycle, so the
partition's gates stay open and it draws 1 mW more than release 1.1, for
its gates, the delay buffers of the gated branches and its spare cells. The
top's own cells save at this load as well, because its FIFO words and frame
logic are idle in most cycles even then. The IR drops stay well inside the
2.0% and 1.0% shares of the specification's 3%.

Not measured: power at the slow and fast corners, glitch power (the
activity comes from a simulation without cell delays), and IR drop at the
operating point. The top's figures will move with the closure of its
timing, which adds hold and clock buffers.

The signed-off top
------------------

The top of :doc:`top_route_09`, which gives SIGNOFF PASS, measured on the
same bases (``signoff run signoff/jodhpur_src-operating.toml --only power
--out build/t14/signoff/oper``, and its whole sign-off run with
``--record``):

============================== =========== ============= ============
figure                         release 1.1 top_route_05  top_route_09
============================== =========== ============= ============
top, operating point           97.79 mW    43.10 mW      43.39 mW
top, ``test=workload``         119.78 mW   102.00 mW     102.31 mW
top IR drop, VDD / VSS         0.61/0.66%  0.29/0.31%    0.29/0.32%
============================== =========== ============= ============

Its closure added 0.29 mW at the operating point. The top stays 55.6%
below release 1.1 there (target at least 30% below, and at most
52.0 mW). The breakdown by kind and clock above was not run again on this
layout.

:doc:`top_route_11`, the same layout with 63 more antenna diodes and the
stricter antenna deck clean, gives the same figures: 43.39 mW at the
operating point (``--out build/t14c/signoff/oper``), 102.31 mW at
``test=workload`` and IR drops of 0.29% and 0.32% in its whole sign-off
run.

The release build
-----------------

:doc:`top_route_13`, release 2.0 from one ``make signoff`` in an empty
checkout of 0b60879, measured the same way on its own layouts
(``signoff run signoff/straw_group-operating.toml --only power --out
build/signoff/oper_group`` and the same for ``jodhpur_src-operating`` with
``--out build/signoff/oper_top``, in that build), and in its whole sign-off
runs:

============================== =========== ============= ============
figure                         release 1.1 top_route_11  top_route_13
============================== =========== ============= ============
partition, operating point     16.37 mW    8.09 mW       8.092 mW
top, operating point           97.79 mW    43.39 mW      42.96 mW
top, own cells at the op. pt.  32.03 mW    10.43 mW      10.30 mW
partition, ``test=workload``   21.93 mW    22.90 mW      22.90 mW
top, ``test=workload``         119.78 mW   102.31 mW     101.88 mW
top IR drop, VDD / VSS         0.61/0.66%  0.29/0.32%    0.32/0.31%
============================== =========== ============= ============

The partition layout is group_route_11's (its DEF is the same byte for
byte), so ``power.macro_mw`` (8.092) is the partition variant's figure on
the same layout. The top is 56.1% below release 1.1 at the operating point
(target at least 30% below, and at most 52.0 mW); the partition is at 49.4%
of its release 1.1 figure (at most 60%). With ``--only
bench,placement,power,goals`` (``--out build/signoff/oper_group_goals`` and
``oper_top_goals``) both variants pass their goals (the top's own cells at
10.30 mW against 12.8), and ``scripts/power_breakdown.tcl`` on those runs
gives:

============================== ========= ========= ========= =========
kind (mW)                      partition partition top, own  top, own
                               1.1       2.0       1.1       2.0
============================== ========= ========= ========= =========
clock tree                     6.08      2.00      16.26     5.84
flip-flops                     5.07      0.85      14.16     2.84
logic                          0.35      0.37      1.61      1.61
macros                         4.88      4.88      0.30      0.29
============================== ========= ========= ========= =========

========= ============== ============== ============== ==============
clock     flip-flops 1.1 flip-flops 2.0 total mW 1.1   total mW 2.0
========= ============== ============== ============== ==============
clk_core  2,287          2,301          25.86          7.08
clk_bx    810            812            3.10           1.28
clk_up    366            372            3.00           1.85
========= ============== ============== ============== ==============

The partition's figures are group_route_11's, the same layout. The top's
clock trees take 5.84 mW, of which the clk_core trunk above its leaves is
2.65 mW.
