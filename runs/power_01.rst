power_01: release 1.1 at the operating point
============================================

Release 2.0 is judged on its power at the operating point, full occupancy
with triggers at 1 MHz on average. Before the gated RTL is laid out, we
measured release 1.1's signed-off layouts on that basis: the partition (the
one of release 1.0) and the ECO top of 0f295ca. The runs used a worktree of
main at e3bd65d with the variant configurations of this commit, and
``rtl/`` set back to release 1.1's sources (13a0d42), so that the top's
simulation takes release 1.1's partition RTL. Its ``build`` folder holds
only ``flow/straw_group`` and ``flow/jodhpur_src``, which link to the
partition and ECO top layouts of the release 1.1 build
(``flow/straw_group`` and ``flow/jodhpur_src_eco1`` there).

::

  signoff run signoff/straw_group-operating.toml --only bench,placement,power,goals --out build/oper/straw_group-operating
  signoff run signoff/jodhpur_src-operating.toml --only bench,placement,power,goals --out build/oper/jodhpur_src-operating
  signoff run signoff/straw_group.toml --only power --out build/oper/straw_group-workload
  signoff run signoff/jodhpur_src.toml --only power --out build/oper/jodhpur_src-workload
  RUN=build/oper/straw_group-operating openroad -no_splash -threads 1 -exit scripts/power_breakdown.tcl
  RUN=build/oper/jodhpur_src-operating DIVIDER='u_clock_control/clk_up_divider$_DFF_P_' \
    openroad -no_splash -threads 1 -exit scripts/power_breakdown.tcl

The partition ran first, and its 16.366 mW is the top variant's
``power.macro_mw.straw_group``.

The operating run
-----------------

``test=operating`` replays group 0 of ``top_workload.hex``: the hits of its
4,290 crossings from the first one that the top's crossing count numbers,
so ring rows and header rows are the top's, and its 100 windows. Each
window is offered from the cycle after the top dispatches it, and the bench
fails when the partition accepts it in another cycle than group 0 of the
top. The dispatch cycles come from a register-level model of the trigger
FIFO's read side, the sequencer, the groups' ready flags, the receive FIFOs
and the merger in ``model/group_cases.py``. We compared the model with a
Verilator run of release 1.1's top RTL, in which a monitor printed each
dispatch and each accept of group 0 (the monitor is not kept):

* workload case: all 100 dispatch and accept edges equal, including the
  one trigger that waits for receive FIFO room (dispatch at edge 3,934);
* burst case, which the merger paces: the first 45 equal, up to the first
  trigger that the full trigger FIFO refuses, which the model leaves out.

The run passes on release 1.1's RTL in 0.05 s of simulation wall time, and
fails when one accept cycle in the schedule is moved by one cycle
(``window at crossing 348 accepted at cycle 1562, the top's at cycle
1563``) and when a window is offered 40 cycles early. The seven other runs
print the same logs as release 1.1's sign-off run.

Figures
-------

::

  PASS  power        4 of 4 items passed, 22 s
          note: activity is counted from 6239.8 to 106240 ns of the run's 107677
  FAIL  goals        3 of 4 items passed, 0 s
          fail power_mw: 16.366 (at most 9.7)

  PASS  power        5 of 5 items passed, 54 s
          note: activity is counted from 6500 to 106500 ns of the run's 111500
          note: the power of straw_group is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  FAIL  goals        4 of 6 items passed, 0 s
          fail power_mw: 97.794 (at most 52)
          fail own_cells_mw: 32.034 (at most 12.8)

The goals fail on release 1.1, as they should. The ``test=workload`` runs
repeat the sign-off figures (21.932 mW for the partition, 32.051 mW for the
top's own cells). Release 1.1's signed-off 119.8 mW is four partitions on
the partition's saturating workload plus the top's own cells at the
operating point. On the operating basis the same layouts give 97.79 mW.

Partition by kind, ``test=workload`` against the operating point (mW):

============= ======== =========
kind          workload operating
============= ======== =========
clock tree    6.075    6.075
flip-flops    6.553    5.065
logic         1.378    0.347
ring macros   7.926    4.880
total         21.932   16.366
============= ======== =========

The clock tree costs the same whatever the trigger rate, and so do the
flip-flops' clock pins, which are most of their power. At the operating
point the partition's clk_core part is 10.39 mW (tree 5.59, 900 flip-flops
4.74, logic 0.06) and its clk_bx part 1.09 mW (tree 0.49, 117 flip-flops
0.33, logic 0.28). The clk_core tree splits into 3.30 mW of leaves, the
cells that drive register or macro clock pins with their nets, and
2.29 mW of trunk. The flip-flops by unit are the edge finder 2.43, the
packer 1.16, the window reader 0.94, the hit capture 0.33 and the group
output 0.21 mW.

Top's own cells at the operating point, by clock (mW):

========= ===== ========== ========== ===== ======
clock     count clock tree flip-flops logic total
========= ===== ========== ========== ===== ======
clk_core  2,287 13.193     11.886     0.776 25.855
clk_bx    810   1.509      1.224      0.371 3.103
clk_up    366   1.557      1.055      0.387 2.999
========= ===== ========== ========== ===== ======

The count is that of the clock's flip-flops.

The frame buffer macros add 0.30 mW and the logic at the ports 0.08 mW.
The leaves are 8.43, 0.98 and 0.83 mW of the three trees. The event merger
with the receive FIFOs takes 9.78 mW of flip-flop power, all on clk_core.
The trigger FIFO takes 1.13 mW, of which 0.96 mW is on clk_bx, where its
624 storage bits are written, and 0.19 mW on clk_core.

Ring macros
-----------

The kit's Liberty for both ring macros (256x32 and 256x16, at the slow,
typical and fast corners) charges no internal energy at a rising edge of
``B_CLK`` while ``B_MEN``, ``B_WEN`` and ``B_REN`` are all low, nor with
``B_MEN`` alone high. Such an edge costs only the pin's 3.8 to 3.9 fF.
``B_REN`` high with ``B_MEN`` low costs 0.30 pJ an edge at the typical
corner. A read costs 26.0 pJ (256x32) and 14.2 pJ (256x16), and a write on
``A_CLK`` 33.4 and 18.5 pJ. Release 1.1 already drives ``B_MEN`` and
``B_REN`` with the read enable, high only in the three read cycles, so its
idle read clock costs nothing but that pin load. The ring writes at every
crossing cost 4.75 mW per partition.

The power check charges a macro's state-dependent energy in proportion to
the product of the probabilities of the pins in its condition, as if
``B_MEN`` and ``B_REN`` were independent. Per 256x32 macro the
``test=workload`` figure is 2.232 mW: 1.338 mW of writes and 0.894 mW of
reads, which is half of what 68.75 million reads a second cost (1.788 mW).
At the operating point the reads count at about 0.01 mW per partition
instead of 0.28 mW. Release 2.0 drives the read port the same way, so the
comparison holds, but the absolute figures are low by that much.

Targets
-------

The derivation and the targets are in the specification's section "Power
at the operating point": the partition at most 9.7 mW (59% of 16.37 mW),
the top's own cells at most 12.8 mW, and the top at most 52.0 mW (47% below
97.79 mW). They stand as goals in the two variant configurations.

Not run
-------

* Only the typical corner and the functional mode, which the power check
  uses, and no IR drop at the operating point.
* The activity is zero-delay, so glitch power is left out.
* The top counts all four partitions at group 0's figure. Groups 1 to 3 see
  other hits at the same full occupancy.
* The replay's clk_core edges stand 4.1 ns earlier against clk_bx than the
  top's, which moves no window.
* The gated layouts, which do not exist yet. To measure them, the partition
  variant runs first, and its ``power_mw`` replaces the top variant's
  ``power.macro_mw.straw_group`` before the top runs.
