# Jodhpur-SRC

Jodhpur-SRC is the straw readout concentrator of a 48-straw transition-radiation
tracker front-end ASIC, built in IHP SG13G2 at 137.5 MHz. Every 40 MHz bunch
crossing it writes the hits of 48 straws into four SRAM latency rings. On a
trigger accept it reads a three-crossing window from each ring, reduces every
straw to its leading and trailing edge, packs the groups into an event frame
with a CRC-16, and sends the frame to the serializer over a 16-bit, 68.75 MHz
uplink. A 2-bit downlink carries the triggers, crossing-counter resets and
CRC-8 protected configuration packets.

The block is four hardened copies of the partition `straw_group` (12 straws,
four two-port ring macros each) under the top level `jodhpur_src`, which holds
the downlink decoder, the trigger FIFO and sequencer, the event merger and a
1,024-word frame buffer in four more macros.

![The gated top of release 2.0, jodhpur_src, with its four partitions (run top_route_11, SIGNOFF PASS)](runs/top_route_11.png)

## Status

Release 2.0 puts clock gates into both levels to lower the power at the
operating point (full occupancy, triggers at 1 MHz), keeps release 1.1's
function cycle for cycle at every port, and lays out both levels again from
synthesis. Both levels now have a layout with SIGNOFF PASS, but release 2.0
is not released:

* The partition `straw_group` gives SIGNOFF PASS (30 checks), and every
  project check passes on it. `make signoff` in an empty checkout rebuilt
  the same netlist and DEF and gave the same verdict, at commits 1785d12,
  feeb9ed and d2b1aba (runs group_route_11, top_route_10). It draws
  8.09 mW at the operating point, 49% of release 1.1's 16.37 mW, against a
  target of at most 9.7 mW.
* The top `jodhpur_src` of run top_route_11 gives SIGNOFF PASS (31
  checks, its figures within the record that top_route_09's run wrote to
  `runs/signoff.csv`): setup +0.103 ns, hold +0.012 ns, DRC, LVS and
  antenna clean, and the stricter antenna deck marks nothing. It draws
  43.39 mW at the operating point against 97.79 mW for release 1.1
  (target at most 52.0 mW). Its flat clock tree, hold buffers, scan shift,
  TopMetal2 spacing and floorplan checks pass, and the kit's extra DRC
  rules give 0 errors on its merged GDS. One project
  check fails on it: flat timing across the hierarchy misses by 0.002 to
  0.044 ns on four top-level endpoints that sign-off passes.
* top_route_09 and top_route_11 were built by stages
  (`runs/top_route_09.rst`, `runs/top_route_11.rst`), not by one
  `make signoff`. The flow's clean builds this session rebuilt and signed
  off the partition, then stopped in the top: first in the detailed
  router after antenna repair, then, after that was changed, in the second
  ECO round (GRT-0703). `runs/top_route_10.rst` has the record. So one
  `make signoff` of both levels from an empty checkout, `signoff run
  --release` and the 2.0 hand-off views remain open (`signoff/pending`).
* The lockstep comparison with release 1.1's RTL passes on every run of
  both benches, and the locked benches, coverage and mutants pass on the
  gated RTL at both levels.

The sources are release 1.1's with its ECO folded in (`runs/fold_1_1.rst`):
the folded top synthesizes to the same netlist as release 1.1's patched top.

## Targets and results, release 2.0

Figures name the run and the commit of its sources. group_route_11 is the
partition built in a folder of its own at commit d8dd105 and again from an
empty checkout at 1785d12, feeb9ed and d2b1aba (identical netlist and DEF);
top_route_11 is the signed-off gated top: the clock tree, route and two ECO
rounds of top_route_07 (flow of 1022247 on group_route_11's views), the
sizing session of the flow of d2b1aba (top_route_09) and the antenna
session of a7b502f, run by stages.

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| `signoff` whole run, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record within bounds | group_route_11 | 1785d12 | closed |
| `signoff` whole run, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record within bounds (recorded by top_route_09's run with `--record`) | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed on a build by stages |
| Power at the operating point, partition (`straw_group-operating`) | at most 9.7 mW (60% of 1.1 allowed: 9.82) | 8.09 mW (release 1.1: 16.37 mW) | group_route_11 | d8dd105 | closed |
| Power at the operating point, top (`jodhpur_src-operating`) | at most 52.0 mW (30% below 1.1 allowed: 68.5) | 43.39 mW (release 1.1: 97.79 mW); own cells 10.43 mW against 12.8 on top_route_05 | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| Power at the heavy load (`test=workload`) | recorded | partition 22.90 mW (1.1: 21.93), top 102.31 mW (1.1: 119.78) | group_route_11, top_route_11 | d8dd105, flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | recorded |
| Lockstep with release 1.1's RTL, every bench run | no difference at any port | 22 of 22 runs equal; fails on the missed-edge fault in 20 runs | lockstep | 9818d6b | closed |
| Function, partition (lock, design, bench, coverage, mutants, gatesim, equiv, rtl) | pass | pass; 8 bench runs with `test=operating`; 30 of 30 and 20 of 20 mutants | group_route_11 | d8dd105 | closed |
| Function, top (lock, design, bench, coverage, mutants, gatesim, equiv, rtl) | pass | pass; 17 bench runs; lines 100%, branches 99.2%; 29 of 30 and 20 of 20 mutants | top_route_05 | 9818d6b | closed |
| Setup at slow, partition | WNS >= 0 | +0.691 ns, TNS 0 | group_route_11 | d8dd105 | closed |
| Hold, partition, both modes | WNS >= 0 | +0.086 ns func fast, +0.076 ns shift fast | group_route_11 | d8dd105 | closed |
| Setup at slow, top | WNS >= 0 | +0.103 ns | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| Hold, top, both modes | WNS >= 0 | +0.012 ns (worst of both modes and all corners in sign-off) | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| Setup and hold flat across the hierarchy | WNS >= 0 | func slow setup -0.022 ns, func fast hold -0.002 ns, shift hold -0.018 ns typical and -0.044 ns fast, all on top-level endpoints that sign-off passes (`scripts/flat_timing.sh`) | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | open |
| Clock skew in the partition | 0.6 ns | 0.133 ns clk_core, 0.073 ns clk_bx (slow) | group_route_11 | d8dd105 | closed |
| Insertion delay in the partition | 2.7 ns | 1.496 ns clk_core, 0.981 ns clk_bx (slow) | group_route_11 | d8dd105 | closed |
| Clock skew flat | 0.8 ns | clk_core 0.609 ns, clk_bx 0.326 ns, clk_up 0.451 ns (slow) | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| Insertion delay from the block pin | 5.1 ns | 3.728 ns clk_core, 2.913 ns clk_bx, 3.722 ns clk_up (slow, flat) | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| Hold buffers, partition | at most 10% of cell area | 5.47% | group_route_11 | d8dd105 | closed |
| Static IR drop | 2.0% partition, 1.0% top | 0.13% partition; top VDD 0.29%, VSS 0.32% | group_route_11, top_route_11 | d8dd105, flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| Stricter antenna deck | no marker | partition clean (26 markers on 6 gates before the margin step); top 0 markers (top_route_09: 8 markers on 2 gates at 260.2) | group_route_11, top_route_11 | d8dd105, flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| DRC and LVS | clean | clean at both levels (kit deck) | group_route_11, top_route_11 | d8dd105, flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| Starting utilization of the partition | 52% | 51.64% (52 +/- 2) | group_route_11 | d8dd105 | closed |
| Outline, both levels | release 1.1's | partition 111 rows as before; top unchanged | group_route_11, top_route_05 | d8dd105 | closed |
| Scan shift through every chain | 16 chains | no wrong bit; chains 117, 455, 456 per partition, 810, 1,143, 1,143, 370 at the top | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| Spare cells | about 1% per level | partition 72 cells and 16 ties in 8 groups (0.9%) | group_route_11 | d8dd105 | closed |
| Four-state reset simulation | no unknown control output | pass on the gated RTL and the partition netlist | group_route_11 | d8dd105 | closed |
| Kit's extra DRC rules on the merged 2.0 top | run to the end | 0 errors on top_route_11 (54 minutes on one thread) and on top_route_09 (63 minutes) | top_route_11 | flow of 1022247, sizing of d2b1aba, antenna session of a7b502f | closed |
| `make signoff` from a clean checkout, both levels | SIGNOFF PASS | partition SIGNOFF PASS with identical DEF; the top stopped in its second ECO round (GRT-0703) | top_route_10 | d2b1aba | open |
| Hand-off views and `signoff run --release` of release 2.0 | every view, SIGNOFF PASS | not built: they wait for the clean build | | | open |
| CI (`bash .ci/run`) on a fresh clone, empty home folder | pass | `ci: 6 passed, 0 failed` | fresh clone | c09c93d | closed |

The spare cells are not listed in the structure check of `signoff`: their
outputs are open, so the check finds nothing on them, and it refuses an
`[[allow]]` entry that matches no finding. `signoff/straw_group.toml` says
so beside the check's settings.

## Releases

| release | commit | what it is |
|---|---|---|
| 2.0 | not released yet | release 1.1's function with clock gates at both levels, laid out again. Operating point: partition 8.09 mW (1.1: 16.37), top 43.39 mW (1.1: 97.79). Heavy load (`test=workload`): partition 22.90 mW (1.1: 21.93), top 102.31 mW (1.1: 119.78). Runs group_route_11 and top_route_11 |
| 1.1 | 0f295ca | release 1.0 with register `parity_errors` at 0x06, as a functional ECO on the routed top |
| 1.0 | 48067a4 | first sign-off of both levels |

A release is rebuilt from its own commit, in a worktree with a `build/` of
its own (a link to a folder with room for about 5 GB):

    git worktree add ../jodhpur-1.1 0f295ca
    cd ../jodhpur-1.1
    mkdir -p /var/cache/jodhpur-1.1 && ln -s /var/cache/jodhpur-1.1 build
    make signoff              # release 1.0's layouts, then the ECO of 1.1
    make handoff-eco1         # the 1.1 top's views

Release 1.0 is built the same way from 48067a4, with `make signoff` and
`make handoff`. The figures below were measured on those builds.

### Release 1.1

In a checkout laid out empty, `make signoff` built release 1.0, whose top
and partition netlists and DEFs equal those of the release build, then the
ECO, and gave SIGNOFF PASS for the partition, the release 1.0 top and the
release 1.1 top (`jodhpur_src_eco1`, 31 checks), with every project check
passing on both tops (runs/eco_01.rst). Release 1.1 is commit 0f295ca,
whose `signoff run --release` of the ECO configuration and the partition
gives SIGNOFF PASS (32 and 30 checks, the record check included).

### Release 1.0

Both levels are signed off. The layouts of run top_route_04 were built from
a clean checkout with `build/` empty by one `make -j2 signoff` (commit
de80a24), and the whole `signoff` runs of the partition `straw_group` and of
the top `jodhpur_src`, with `--record`, followed in the same build at
af892a1. Both give SIGNOFF PASS. Every project check passes on the same
layouts. Release 1.0 is commit 48067a4: its `signoff run --release` gives
SIGNOFF PASS at both levels (`runs/release_1_0.rst`).

## Targets and results, release 1.1

Figures of the release 1.1 top, run eco_01 (the clean checkout of
35e4ead and 58b37aa described in `runs/eco_01.rst`), against the same
targets. The partition is that of release 1.0.

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| `signoff` whole run, release 1.1 top (`jodhpur_src_eco1`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed | eco_01 | 58b37aa | closed |
| `signoff` whole run, partition and release 1.0 top, same build | SIGNOFF PASS | SIGNOFF PASS, 29 and 30 checks | eco_01 | 58b37aa | closed |
| Frozen release layout (ports, pins, pin order, outline, placement, clock tree) | unchanged but the listed cells | pass; 150 removed cells and 26 clock-tree changes listed, 0 cells moved, 0 resized | eco_01 | 58b37aa | closed |
| ECO size (own bounds) | at most 720 cells added, 1,600 nets routed again | 663 cells added, 1,500 nets | eco_01 | 58b37aa | closed |
| Function on the patched RTL (lock, design, bench, coverage, mutants) | pass | pass; 17 bench runs with the register unit bench, lines 100%, branches 99.3%, 28 of 30 and 19 of 20 mutants, survivors 23, 29, 98 | eco_01 | 58b37aa | closed |
| Setup at slow, top | WNS >= 0 | +0.261 ns (func, `held_address` to `reply_word` under the one-period maximum delay) | eco_01 | 58b37aa | closed |
| Hold, top, both modes | WNS >= 0 | +0.063 ns (shift, fast), +0.083 ns func fast | eco_01 | 58b37aa | closed |
| Setup and hold flat across the hierarchy | WNS >= 0 | func slow setup +0.110 ns; hold +0.060 ns func fast, +0.020 ns shift fast | eco_01 | 58b37aa | closed |
| Clock skew flat | 0.8 ns | clk_core 0.570 ns, clk_bx 0.302 ns, clk_up 0.297 ns (slow, divider as through pin) | eco_01 | 58b37aa | closed |
| Insertion delay from the block pin | 5.1 ns | 3.045 ns clk_core, 2.359 ns clk_bx, 2.920 ns clk_up (slow, flat) | eco_01 | 58b37aa | closed |
| Hold buffers, top | at most 10% of cell area | 0.91% (244 cells named `*hold*`; release 1.0 counts 233, 0.88%, the same way) | eco_01 | 58b37aa | closed |
| Static IR drop, top | 1.0% | VDD 0.61%, VSS 0.66%; 119.8 mW | eco_01 | 58b37aa | closed |
| DRC and LVS, top | clean | clean (kit deck) | eco_01 | 58b37aa | closed |
| TopMetal2 spacing, scan shift (16 chains), four-state on the patched RTL, floorplan targets | pass | pass; chain 13 is 1,154 flip-flops | eco_01 | 58b37aa | closed |
| Hand-off views of the 1.1 top (`make handoff-eco1`) | every view | HANDOFF PASS; pin order identical to release 1.0 | eco_01 | 0f295ca | closed |
| CI (`bash .ci/run`) on a fresh clone, empty home folder | pass | `ci: 6 passed, 0 failed` in 263 s (280 s at 134c24c) | fresh clone | 7195ae8 | closed |
| Stricter antenna deck (from the kit's deck), 1.1 top | ratio 200 | the same two gates as release 1.0 (201.9 and 202.5), none new; 7 min 20 s | eco_01 | 58b37aa | listed |
| DRC extra rules, 1.1 top | clean | not run to its end; started on the release GDS after the sign-off run | eco_01 | 58b37aa | open |

The release 1.0 rows below stay as they were signed off.

## Targets and results, release 1.0

Figures name the run that produced them (records under `runs/`) and the
commit of the sources. top_route_04 is the clean-checkout build of commit
af892a1 (the flow of 91c09b4; a second clean build of 91c09b4 gave an
identical netlist and DEF), with the partition's whole run group_07 and the
top's whole run, both with `--record`.

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| `signoff` whole run, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | group_07 in top_route_04 | af892a1 | closed |
| `signoff` whole run, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | top_route_04 | af892a1 | closed |
| Function, top (lock, design, bench, coverage, mutants) | pass | pass; 28 of 30 and 19 of 20 mutants caught, survivors 23, 29, 98 | top_route_04 | af892a1 | closed |
| Function, partition | pass | pass; 30 of 30 and 20 of 20 mutants | group_07 | af892a1 | closed |
| Dispatch to a group's last word | at most 19 cycles | 13 cycles at the partition, accept within 6 of dispatch asserted at the top | partition bench `+test=workload` | fea4d72 | closed |
| Window interval of a group | at most 6 cycles | 6 cycles | partition bench `+test=workload` | fea4d72 | closed |
| Uplink load at full occupancy, 1 MHz | 74 to 78% | 75.64% | top_route_04 (top bench `+test=workload`) | af892a1 | closed |
| Event rate at full occupancy, 1 MHz | at least 1,000 kHz | 1,000 kHz | top_route_04 (top bench `+test=workload`) | af892a1 | closed |
| Outline, top | at most 4,434,100 um2 | 6,173.76 x 718.20 um, 4,433,994 um2 | top_route_04 | af892a1 | closed |
| Outline, partition | at most 706,600 um2 | 1,519.68 x 464.94 um, 706,560 um2 | group_07 | af892a1 | closed |
| Starting utilization of the partition | 52% | 51.22% (`scripts/utilization.sh`, 52 +/- 2) | top_route_04 | af892a1 | closed |
| Setup at slow with 5% OCV, partition | WNS >= 0 | +0.421 ns (func), TNS 0 | group_07 | af892a1 | closed |
| Hold, both modes, partition | WNS >= 0 | +0.096 ns func and +0.121 ns shift at fast | group_07 | af892a1 | closed |
| Setup at slow, top | WNS >= 0 | +0.635 ns (func, at `scan_out[1]`), +0.878 ns register to register | top_route_04 | af892a1 | closed |
| Hold, top, both modes | WNS >= 0 | +0.072 ns (shift, fast), +0.077 ns func fast (`uplink_data` against `uplink_clk`) | top_route_04 | af892a1 | closed |
| Slew, capacitance, fanout, port buffers, top | Liberty and SDC limits | met; worst SRAM pin slew 0.570 against 0.595 ns, worst fanout 8 | top_route_04 | af892a1 | closed |
| Setup and hold flat across the hierarchy | WNS >= 0 | func slow setup +0.192 ns; hold +0.060 ns func fast, +0.031 ns shift fast (`scripts/flat_timing.sh`) | top_route_04 | af892a1 | closed |
| Clock skew in the partition | 0.6 ns | 0.10 ns clk_core, 0.08 ns clk_bx (slow) | top_route_04 | af892a1 | closed |
| Clock skew flat | 0.8 ns | clk_core 0.569 ns, clk_bx 0.294 ns, clk_up 0.297 ns (slow); the clk_up divider register counts as a through pin of the clk_up tree (2.566 ns with it counted) | top_route_04 | af892a1 | closed |
| Insertion delay from the block pin | 5.1 ns | 3.012 ns clk_core, 2.347 ns clk_bx, 2.903 ns clk_up (slow, flat) | top_route_04 | af892a1 | closed |
| Clock pin slew, top | 150 ps at typical | met on every pin | top_route_04 | af892a1 | closed |
| 2:1 handoff clk_core and clk_up, one corner a session | slack >= 0 | clk_up to clk_core setup +1.546 ns slow, hold +0.491 ns fast; clk_core to clk_up hold +0.655 ns fast | top_route_04 (`scripts/clock_figures.tcl`) | af892a1 | closed |
| Hold buffers, partition | at most 10% of cell area | 5.48% | top_route_04 | af892a1 | closed |
| Hold buffers, top | at most 10% of cell area | 0.82% (216 buffers) | top_route_04 | af892a1 | closed |
| Static IR drop, partition | 2.0% | 0.13% | group_07 | af892a1 | closed |
| Static IR drop, top | 1.0% | VDD 0.60%, VSS 0.66%, fed at the 72 strap ends; 119.5 mW | top_route_04 | af892a1 | closed |
| DRC and LVS, top | clean | clean (kit deck, 862 rules) | top_route_04 | af892a1 | closed |
| DRC extra rules, top | clean | 0 markers, 3,281 s on one thread (`scripts/drc_extra.sh`) | top_route_04 | de80a24 | closed |
| DRC and LVS, partition | clean | clean, extra rules included | group_07 | af892a1 | closed |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass | top_route_04 | af892a1 | closed |
| Floorplan targets, both levels | halos, pin sides, macro orientation, chains, layers | pass | top_route_04, group_place_01 | af892a1 | closed |
| Four-state reset simulation | no unknown control output | pass on RTL and on the partition netlist | top_route_04 | af892a1 | closed |
| Scan shift through every chain | every chain | 16 chains, no wrong bit | top_route_04 | af892a1 | closed |
| Global route of the top | no overflow | 0 overflow, 21.5% of resources | top_route_04 | af892a1 | closed |
| Hand-off views (`make handoff`) | every view of both levels | HANDOFF PASS: GDS, LEF, Liberty per corner, netlists, SPEF, resolved SDC read back, pin orders and hold-buffer summaries (`doc/handoff/`) | top_route_04 | af892a1 | closed |
| CI (`bash .ci/run`) on a fresh clone, empty home folder | pass | `ci: 5 passed, 0 failed` in 173 s | fresh clone | 48067a4 | closed |

The release run of both levels is recorded in `runs/release_1_0.rst`.

## RTL freeze

The RTL was frozen at commit 1d82536 after the first routed runs of both
levels. One change followed, with the timing report as its reason in the
commit message: commit 3bdf055 gives each receive FIFO a registered head
word, because its read side crossed the band to the merger combinationally
in 76 to 81% of the period (top_route_03). An RTL change needs a reason from
a report, a review or a failing test, written in its commit message.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
record: only its SIGNOFF PASS counts. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2
kit under `$PDK_ROOT`, Python 3 with pytest, and GNU make.

## Test command

    bash .ci/run

It installs what it uses and runs `make ci`: the model's unit tests, the
function checks of both levels (lock, design, bench, coverage and
mutants), the lockstep comparison of every bench run with release 1.1's
RTL and its missed-edge fault, the partition through placement with its
constraint, macro and supply checks, the floorplan and scan target check, and
`signoff run --early` on both levels.

## Building

    make place            # both levels through placement
    make signoff          # every level to GDS, then signoff and the own checks
    make handoff          # GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders

`build/` holds every product. The stages save a database each, and a stage is
rebuilt only when the content of one of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`group/`, `top/`, `lib/` wrappers) |
| `tb/`, `tests/` | testbenches, case files written by the model, unit tests, faults |
| `model/` | Python reference model and case generators |
| `flow/` | constraints per level and mode, synthesis settings, our own stages |
| `scripts/` | checks that `signoff` does not make |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | run table and records |
