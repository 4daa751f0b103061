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

![The gated top of release 2.0, jodhpur_src, with its four partitions (run top_route_13, the release build, SIGNOFF PASS)](runs/top_route_13.png)

## Status

The sources after release 2.0 mend one fault at the ports and one project
check, and state eight rules of the documents more exactly:

* A trigger sampled at one of the last two clk_bx edges before
  `core_reset_n` rises was accepted by releases 1.1 and 2.0 and came out as
  an event frame. The decoder now judges a trigger against the core reset
  as the observer sampled it at the trigger's own edge, as it does a
  packet's last CRC bit, and the crossing counter still numbers it
  (149b033). The top bench's run `reset_sweep_trigger` now puts a trigger
  in every crossing across 60 core resets of 32 to 400 clk_core cycles and
  fails on the old RTL with 120 frames of refused triggers, two per reset.
  The lockstep comparison gives release 1.1 the same mend and finds every
  port cycle equal; against release 1.1 as signed off exactly the runs
  `reset_sweep_trigger` and `numbers` differ (`make lockstep-unmended`).
* The hold-buffer check counted only cells named `hold*`, so the top ECO's
  `shift_hold_*` and `uplink_hold_*` delay cells were left out of the 10%
  budget and of the hand-off report. It now counts every kind by pattern
  and fails on a delay cell on a data net that no pattern names
  (6fa0748). The partition's figure is unchanged at 5.47%.
* The specification, interface and integration notes give the latency's
  read point, the age's origin, the waiting triggers, the pace of short
  frames, the reply's timing, the missing reply to a crossing-counter reset
  and `uplink_clk` at a core reset (62574fa).

The mended top is laid out again and signed off (run top_route_17, flow of
784baca, which the current sources keep). `signoff run` gives SIGNOFF PASS
for the partition (30 checks) and the top (30 checks, with
`--record`), every project check passes on the layout, flat timing and the
flat clock tree included, and `make handoff` gives HANDOFF PASS with the
pin orders of releases 1.0 to 2.0. The top's hold buffers, every kind
counted, are 1,032 cells or 3.92% of the cell area. In the first layout of
the mended top (`runs/top_route_14.rst`) the trigger path had ended 96%
full, and the ECO's legalizer, with every other cell locked, found no gap
for its delay cells near their loads and put them 650 um away (setup
-3.6 ns on an extraction). Global placement now fills a bin to 0.7 at most
and holds the trigger path at 0.6 (784baca), and the ECO's farthest moves
stayed under 132 um. The partition is unchanged, and its DEF and figures
equal release 2.0's.

Open or weak after these runs:

* The top was not rebuilt by one `make signoff` in an empty checkout of
  the current sources. top_route_17 took its synthesis, floorplan and power
  grid from top_route_14's build, whose inputs up to the power grid are the
  current ones.
* The router's own report of the antenna session's last route in
  top_route_17 lists 150 violations, 68 of them on one clk_core trunk,
  while sign-off's routing check reads none and its DRC and LVS pass. The
  cause of the difference was not found.
* The ECO's clock balance can run away: in top_route_16 one late subtree
  raised the clk_core target from 3.16 to 5.0 ns, and the shift mode then
  needed 900 hold cells. The flat clk_core skew of top_route_17 is 0.744 ns
  against 0.8 ns.
* The full detailed route after an antenna round sat 15 to 20 minutes on
  one thread in its fourth pass in top_route_15, 16 and 17 before going on.
* The new bench part had to go into the run `reset_sweep_trigger`, since
  sign-off takes at most 12 bench runs.

Release 2.0 puts clock gates into both levels to lower the power at the
operating point (full occupancy, triggers at 1 MHz), keeps release 1.1's
function cycle for cycle at every port, and lays out both levels again from
synthesis. It is built and signed off:

* One `make -k signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` in a fresh
  clone of commit 0b60879 with `build/` empty built both levels in 2 h 03
  min and gave SIGNOFF PASS for the partition `straw_group` (29 checks) and
  the top `jodhpur_src` (30 checks), and every project check passed on
  its layouts, flat timing and the flat clock tree included (run
  top_route_13). Its figures are the record in `runs/signoff.csv`
  (commit e63152f).
* The partition draws 8.09 mW at the operating point, 49% of release 1.1's
  16.37 mW (target at most 9.7 mW); the top 42.96 mW against 97.79 mW for
  release 1.1 (target at most 52.0 mW).
* The lockstep comparison with release 1.1's RTL passes on every run of
  both benches, and the locked benches, coverage and mutants pass on the
  gated RTL at both levels.
* Release 2.0 is commit e63152f: `signoff run --release` gives SIGNOFF
  PASS for the partition (30 checks) and the top (31 checks), each with its
  record within bounds, and `make handoff` builds the 2.0 views of both
  levels on the same build, with the pin orders of release 1.1
  (`runs/release_2_0.rst`).

Known weaknesses of release 2.0, none of which fails a target:

* The flat clk_core skew is 0.721 ns against its 0.8 ns limit. The ECO's
  clock balance adds delay cells and sheds none, so each round's target
  rises to its latest tap.
* The flow and sign-off time the standard cells on the flow platform's
  copy of the kit's Liberty (revision 0.1.3). On the kit's own files
  (revision 0.1.4, with pin capacitance ranges) the flat check of the
  release layout reads setup +0.124 ns and shift-mode hold -0.009 ns at the
  fast corner, against +0.248 and +0.041 ns on the copy (`doc/checks.rst`).
* The lockstep comparison compares ports only; release 1.1's locked
  assertion `groups_in_step` has no reset condition; sign-off's power
  check charges the ring macros' reads as if their two read enables were
  independent, so reads count about 0.27 mW low per partition at the
  operating point (`runs/power_01.rst`); the top
  variant's `power.macro_mw` is entered by hand (8.092, the partition
  variant's figure on the same layout); the placement regions of the
  units are barely honoured; the 25% antenna threshold at the SRAM pins
  rests on one pin's figure.
* The ECO's own setup estimate is not what the routed layout gives (it read
  +0.18 ns where sign-off read -0.06 ns on top_route_07), so the last sizing
  session, on an extraction, is what closes setup. Detailed routing after a
  change stays fragile: the antenna session falls back to a full route of
  the nets it names, and earlier clean builds stopped in the router and in
  an incremental global route (`runs/top_route_10.rst`).

The sources are release 1.1's with its ECO folded in (`runs/fold_1_1.rst`):
the folded top synthesizes to the same netlist as release 1.1's patched top.

## Targets and results after release 2.0

Figures of the sources after release 2.0. The partition is built from
unchanged sources and is release 2.0's. The top is top_route_17: the
partition of a fresh clone of a203be3 with `build/` empty, and the top from
that clone's synthesis, floorplan and power grid (commit 62574fa, whose top
inputs up to the power grid equal the current ones) with the flow of
784baca, one make target a stage, 8 threads a stage.

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| Function, top (lock, design, bench, coverage, mutants) | pass | pass; 17 bench runs, `reset_sweep_trigger` with 60 core resets and a trigger in every crossing; lines 100%, branches 99.6%; 29 of 30 mutants (survivor `hit_packer.emitting` never reset), control mutants 20 of 20 | function checks | 44cad12 | closed |
| Refusal of a trigger sampled while `core_reset_n` is low | no frame | none in 60 resets; on the RTL of release 2.0 the same run gives 120 frames of refused triggers, two per reset | `reset_sweep_trigger` | 44cad12 | closed |
| Lockstep with release 1.1's RTL | equal but the mend | 22 of 22 runs equal with release 1.1 mended; without the mend exactly `reset_sweep_trigger` and `numbers` differ | `make lockstep`, `make lockstep-unmended` | 82c2b51 | closed |
| `signoff` whole run, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--record`, figures equal to release 2.0's | top_route_14 | a203be3 | closed |
| Project checks, partition | pass | pass; hold buffers 472 cells, 5.47% with the new patterns | top_route_14 | 6dfc12e | closed |
| `signoff` whole run, partition, same build | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top_route_17 | 784baca | closed |
| `signoff` whole run, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--record` (a run without it: 30 passed, record failed on the figures of release 2.0's layout) | top_route_17 | 784baca | closed |
| Setup at slow, top | WNS >= 0 | +0.308 ns | top_route_17 | 784baca | closed |
| Hold, top, both modes | WNS >= 0 | +0.117 ns (shift fast; func fast +0.118 ns) | top_route_17 | 784baca | closed |
| Setup and hold flat across the hierarchy | WNS >= 0 | setup +0.308 ns; hold +0.081 ns at fast in both modes (`scripts/flat_timing.sh`) | top_route_17 | 784baca | closed |
| Clock skew flat | 0.8 ns | clk_core 0.744 ns, clk_bx 0.386 ns, clk_up 0.544 ns (slow) | top_route_17 | 784baca | closed |
| Insertion delay from the block pin | 5.1 ns | 3.653 ns clk_core, 2.791 ns clk_bx, 3.618 ns clk_up (slow, flat) | top_route_17 | 784baca | closed |
| Hold buffers, top, every kind counted | at most 10% of cell area | 3.92%, 1,032 cells (784 `hold*`, 227 `shift_hold_*`, 21 `uplink_hold_*`) | top_route_17 | 784baca | closed |
| Power at the heavy load (`test=workload`), top | recorded | 101.8 mW (release 2.0: 101.88 mW) | top_route_17 | 784baca | recorded |
| Power at the operating point, top (`jodhpur_src-operating`, `--only power`) | at most 52.0 mW | 42.88 mW (release 2.0: 42.96 mW), the partition taken at release 2.0's 8.092 mW | top_route_17 | 784baca | closed |
| DRC, LVS, antenna, stricter antenna deck, TopMetal2 spacing, top | clean | clean; stricter deck 0 markers | top_route_17 | 784baca | closed |
| Scan shift through every chain | 16 chains | no wrong bit; top chains 811 (one flop more, the decoder's refusal flag), 1,143, 1,143, 370 | top_route_17 | 784baca | closed |
| Floorplan targets, top | pass | pass | top_route_17 | 784baca | closed |
| Hand-off views (`make handoff`) | every view | HANDOFF PASS; pin orders equal to releases 1.0 to 2.0; top hold-buffer summary `doc/handoff/jodhpur_src_top_route_17_hold_buffers.txt` | top_route_17 | 784baca | closed |
| Router's own report after the last antenna route | no violation | 150 listed (140 shorts, 10 spacing), while sign-off's routing check reads 0 and its DRC and LVS of the streamed layout pass | top_route_17 | 784baca | listed |
| Top rebuilt by one `make signoff` in an empty checkout | SIGNOFF PASS | not run: the top was built from top_route_14's power grid in a clone of 784baca | | | open |
| CI (`bash .ci/run`) on a fresh clone, empty home folder | pass | `ci: 6 passed, 0 failed` | fresh clones | 82c2b51, 465e072, 00486f9, 2d00c56 | closed |

## Targets and results, release 2.0

Figures name the run and the commit of its sources. top_route_13 is the
release build: one `make signoff` of both levels in an empty checkout of
0b60879, whose partition DEF equals group_route_11's byte for byte (as did
the builds at 1785d12, feeb9ed and d2b1aba).

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| `signoff` whole run, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--record` | top_route_13 | 0b60879 | closed |
| `signoff` whole run, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--record` | top_route_13 | 0b60879 | closed |
| `make signoff` from a clean checkout, both levels | SIGNOFF PASS, every own check passing | both, in 2 h 03 min on 8 threads a stage | top_route_13 | 0b60879 | closed |
| Power at the operating point, partition (`straw_group-operating`) | at most 9.7 mW (60% of 1.1 allowed: 9.82) | 8.092 mW (release 1.1: 16.37 mW) | top_route_13 | 0b60879 | closed |
| Power at the operating point, top (`jodhpur_src-operating`) | at most 52.0 mW (30% below 1.1 allowed: 68.5) | 42.96 mW (release 1.1: 97.79 mW); own cells 10.30 mW against 12.8 | top_route_13 | 0b60879 | closed |
| Power at the heavy load (`test=workload`) | recorded | partition 22.90 mW (1.1: 21.93), top 101.88 mW (1.1: 119.78) | top_route_13 | 0b60879 | recorded |
| Lockstep with release 1.1's RTL, every bench run | no difference at any port | 22 of 22 runs equal; fails on the missed-edge fault in 20 runs | lockstep | 9818d6b | closed |
| Function, partition (lock, design, bench, coverage, mutants, gatesim, equiv, rtl) | pass | pass; 8 bench runs with `test=operating`; 30 of 30 and 20 of 20 mutants | group_route_11 | d8dd105 | closed |
| Function, top (lock, design, bench, coverage, mutants, gatesim, equiv, rtl) | pass | pass; 17 bench runs; lines 100%, branches 99.6%; 29 of 30 mutants by the design's bench (survivor: `hit_packer.emitting` never reset), control mutants 100% | top_route_13 | 0b60879 | closed |
| Setup at slow, partition | WNS >= 0 | +0.691 ns, TNS 0 | top_route_13 | 0b60879 | closed |
| Hold, partition, both modes | WNS >= 0 | +0.076 ns | top_route_13 | 0b60879 | closed |
| Setup at slow, top | WNS >= 0 | +0.248 ns | top_route_13 | 0b60879 | closed |
| Hold, top, both modes | WNS >= 0 | +0.041 ns (shift fast; func fast +0.101 ns) | top_route_13 | 0b60879 | closed |
| Setup and hold flat across the hierarchy | WNS >= 0 | setup +0.248 ns; hold +0.081 ns func fast, +0.041 ns shift fast (`scripts/flat_timing.sh`) | top_route_13 | 0b60879 | closed |
| Clock skew in the partition | 0.6 ns | 0.141 ns clk_core, 0.070 ns clk_bx (slow) | top_route_13 | 0b60879 | closed |
| Insertion delay in the partition | 2.7 ns | 1.484 ns clk_core, 0.970 ns clk_bx (slow) | top_route_13 | 0b60879 | closed |
| Clock skew flat | 0.8 ns | clk_core 0.721 ns, clk_bx 0.443 ns, clk_up 0.432 ns (slow) | top_route_13 | 0b60879 | closed |
| Insertion delay from the block pin | 5.1 ns | 3.704 ns clk_core, 3.248 ns clk_bx, 3.574 ns clk_up (slow, flat) | top_route_13 | 0b60879 | closed |
| Hold buffers | at most 10% of cell area | partition 5.47%, top 2.58%; the top's figure counted `hold*` only and left out the ECO's `shift_hold_*` and `uplink_hold_*` cells, 138 of which its three rounds added (`runs/top_route_13.rst`), about 0.5% of the cell area | top_route_13 | 0b60879 | listed |
| Static IR drop | 2.0% partition, 1.0% top | 0.13% partition; top VDD 0.32%, VSS 0.31% | top_route_13 | 0b60879 | closed |
| Stricter antenna deck | no marker | top 0 markers (top_route_13); partition clean on group_route_11, whose DEF the release build repeats byte for byte | top_route_13, group_route_11 | 0b60879, d8dd105 | closed |
| DRC and LVS | clean | clean at both levels (kit deck) | top_route_13 | 0b60879 | closed |
| Starting utilization of the partition | 52% | 51.64% (52 +/- 2) | top_route_13 | 0b60879 | closed |
| Outline, both levels | release 1.1's | partition 111 rows as before; top unchanged | group_route_11, top_route_05 | d8dd105 | closed |
| Scan shift through every chain | 16 chains | no wrong bit; chains 117, 455, 456 per partition, 810, 1,143, 1,143, 370 at the top | top_route_13 | 0b60879 | closed |
| Spare cells | about 1% per level | partition 72 cells and 16 ties in 8 groups (0.9%) | group_route_11 | d8dd105 | closed |
| Four-state reset simulation | no unknown control output | pass on the gated RTL and the partition netlist | top_route_13 | 0b60879 | closed |
| Kit's extra DRC rules on the merged 2.0 top | run to the end | release layout: sign-off's DRC of the make run, 862 KLayout rules, 0 markers; `scripts/drc_extra.sh` alone: 0 errors on top_route_11 (54 minutes on one thread) and top_route_09, not run to its end on the release layout | top_route_13, top_route_11 | 0b60879 | closed |
| `signoff run --release` of release 2.0, hand-off views | SIGNOFF PASS, every view | SIGNOFF PASS straw_group (30 checks) and jodhpur_src (31 checks), record within bounds; HANDOFF PASS, pin orders unchanged | release_2_0 | e63152f | closed |
| CI (`bash .ci/run`) on a fresh clone, empty home folder | pass | `ci: 6 passed, 0 failed` (about 4 minutes each) | fresh clones | e63152f, 9633254 | closed |

The spare cells are not listed in the structure check of `signoff`: their
outputs are open, so the check finds nothing on them, and it refuses an
`[[allow]]` entry that matches no finding. `signoff/straw_group.toml` says
so beside the check's settings.

## Releases

| release | commit | what it is |
|---|---|---|
| 2.0 | e63152f | release 1.1's function with clock gates at both levels, laid out again from one `make signoff` (run top_route_13). Operating point: partition 8.09 mW (1.1: 16.37), top 42.96 mW (1.1: 97.79). Heavy load (`test=workload`): partition 22.90 mW (1.1: 21.93), top 101.88 mW (1.1: 119.78) |
| 1.1 | 0f295ca | release 1.0 with register `parity_errors` at 0x06, as a functional ECO on the routed top |
| 1.0 | 48067a4 | first sign-off of both levels |

A release is rebuilt from its own commit, in a worktree with a `build/` of
its own (a link to a folder with room for about 5 GB):

    git worktree add ../jodhpur-2.0 e63152f
    cd ../jodhpur-2.0
    mkdir -p /var/cache/jodhpur-2.0 && ln -s /var/cache/jodhpur-2.0 build
    make signoff NUM_CORES=8  # both levels, sign-off and the project checks
    make handoff              # the 2.0 views of both levels

    git worktree add ../jodhpur-1.1 0f295ca
    cd ../jodhpur-1.1
    mkdir -p /var/cache/jodhpur-1.1 && ln -s /var/cache/jodhpur-1.1 build
    make signoff              # release 1.0's layouts, then the ECO of 1.1
    make handoff-eco1         # the 1.1 top's views

Release 1.0 is built the same way from 48067a4, with `make signoff` and
`make handoff`. The figures below were measured on those builds.

### Release 2.0

In a checkout laid out empty, one `make -k signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` at 0b60879 built both levels in 2 h 03 min, gave
SIGNOFF PASS for the partition (29 checks) and the top (30 checks), and
every project check passed (run top_route_13). Release 2.0 is commit
e63152f, which adds that build's figures to `runs/signoff.csv`;
`runs/release_2_0.rst` has its `signoff run --release` of both levels and
`make handoff` on the same build. At a fixed thread count the flow repeats
itself: two clean builds of the flow of ec223df, side by side, wrote the
same top DEF (top_route_12), and the partition's DEF has been the same byte
for byte in every clean build since 1785d12.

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
Commit 149b033 mends the refusal of triggers at the end of a core reset,
with the failing top bench run as its reason.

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
