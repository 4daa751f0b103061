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

![The routed top, jodhpur_src, with its four partitions](runs/top_route_03.png)

## Status

The partition `straw_group` is signed off: its whole `signoff` run gives
SIGNOFF PASS. The top `jodhpur_src`, and with it the design, is **not signed
off**. Its whole run on the routed layout of top_route_03 ends SIGNOFF OPEN
on two checks: output hold on `uplink_data` against the forwarded
`uplink_clk` at typical and fast (slack), and one clock buffer fanout of 16
and one SRAM address slew at slow (electrical). The project's own flat
timing fails on the same `uplink_data` hold, and its flat clock skew on the
clk_up divider register, which is clocked 2.1 ns ahead of the rest of
clk_core by design. Each miss stands in `signoff/pending` with its figure
and cause. Every other check passes at both levels, DRC and LVS included.

## Targets and results

Figures name the run that produced them (records under `runs/`) and the
commit of the sources. Sign-off runs: partition group_06 (whole run,
SIGNOFF PASS), top top_route_03 (whole run with `--record`).

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| `signoff` whole run, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | group_06 on group_route_04 | 63f07ce | closed |
| `signoff` whole run, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, DRC and LVS clean; open on slack (output hold) and electrical | top_route_03 | 63f07ce | open |
| Function, top (lock, design, bench, coverage, mutants) | pass | pass; 28 of 30 and 19 of 20 mutants caught, survivors 23, 29, 98 | top bench, 12 runs | fea4d72 | closed |
| Function, partition | pass | pass; 30 of 30 and 20 of 20 mutants | partition bench, 7 runs | fea4d72 | closed |
| Dispatch to a group's last word | at most 19 cycles | 13 cycles at the partition, accept within 6 of dispatch asserted at the top | partition bench `+test=workload` | fea4d72 | closed |
| Window interval of a group | at most 6 cycles | 6 cycles | partition bench `+test=workload` | fea4d72 | closed |
| Uplink load at full occupancy, 1 MHz | 74 to 78% | 75.64% | top bench `+test=workload` | fea4d72 | closed |
| Event rate at full occupancy, 1 MHz | at least 1,000 kHz | 1,000 kHz | top bench `+test=workload` | fea4d72 | closed |
| Outline, top | at most 4,434,100 um2 | 6,173.76 x 718.20 um, 4,433,966 um2 | top_route_03 | 63f07ce | closed |
| Outline, partition | at most 706,600 um2 | 1,519.68 x 464.94 um, 706,560 um2 | group_06 | 63f07ce | closed |
| Starting utilization of the partition | 52% | 51.22% (`scripts/utilization.sh`, 52 +/- 2) | group_place_01 | 9198f19 | closed |
| Setup at slow with 5% OCV, partition | WNS >= 0 | +0.421 ns (func), TNS 0 | group_06 | 63f07ce | closed |
| Hold, both modes, partition | WNS >= 0 | +0.096 ns func and +0.121 ns shift at fast | group_06 | 63f07ce | closed |
| Setup at slow, top | WNS >= 0 | +0.526 ns (func), register hold met in both modes | top_route_03 | 63f07ce | closed |
| Hold, top, both modes | WNS >= 0 | registers met; output hold on `uplink_data` -0.118 ns typical, -0.245 ns fast | top_route_03 | 63f07ce | open |
| Slew, capacitance, fanout, top | Liberty and SDC limits | one fanout of 16 (clock buffer) and one SRAM address slew 0.632 against 0.595 ns at slow; port buffers pass | top_route_03 | 63f07ce | open |
| Setup and hold flat across the hierarchy | WNS >= 0 | func slow setup +0.192 ns, hold +0.058 ns; shift pairs met; func hold -0.137 ns typical, -0.260 ns fast on `uplink_data` (`scripts/flat_timing.sh`) | top_route_03 | 63f07ce | open |
| Clock skew in the partition | 0.6 ns | 0.10 ns clk_core, 0.08 ns clk_bx (slow) | group_route_04 | 9198f19 | closed |
| Clock skew flat | 0.8 ns | clk_bx 0.285 ns, clk_up 0.305 ns; clk_core 2.568 ns, set by the clk_up divider on its own root tap (slow) | top_route_03 | 63f07ce | open |
| Insertion delay from the block pin | 5.1 ns | 3.014 ns clk_core, 2.347 ns clk_bx, 2.826 ns clk_up (slow, flat) | top_route_03 | 63f07ce | closed |
| Clock pin slew, top | 150 ps at typical | met on every pin | top_route_03 | 63f07ce | closed |
| Hold buffers, partition | at most 10% of cell area | 5.48% | group_route_04 | 9198f19 | closed |
| Hold buffers, top | at most 10% of cell area | 0.78% (206 buffers) | top_route_03 | 63f07ce | closed |
| Static IR drop, partition | 2.0% | 0.13% | group_06 | 63f07ce | closed |
| Static IR drop, top | 1.0% | VDD 0.60%, VSS 0.66%, fed at the 72 strap ends; 119.4 mW | top_route_03 | 63f07ce | closed |
| DRC and LVS, top | clean | clean (kit deck, 862 rules; the extra rules are not run by signoff above 10,000 cells) | top_route_03 | 63f07ce | closed |
| DRC and LVS, partition | clean | clean, extra rules included | group_06 | 63f07ce | closed |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass | top_route_03 | 63f07ce | closed |
| Floorplan targets, both levels | halos, pin sides, macro orientation, chains, layers | pass | top_route_03, group_place_01 | 63f07ce | closed |
| Four-state reset simulation | no unknown control output | pass on RTL and on the partition netlist | `scripts/four_state.sh` | 9198f19 | closed |
| Scan shift through every chain | every chain | 16 chains, no wrong bit | `scripts/scan_shift.py` on top_route_03 | 63f07ce | closed |
| Global route of the top | no overflow | 0 overflow, 21.5% of resources | top_route_03 | 63f07ce | closed |
| Hand-off views (`make handoff`) | every view of both levels | HANDOFF PASS: GDS, LEF, Liberty per corner, netlists, SPEF, resolved SDC read back, pin orders and hold-buffer summaries (`doc/handoff/`) | top_route_03 | 63f07ce | closed |
| CI (`bash .ci/run`) on a fresh clone | pass | `ci: 5 passed, 0 failed` in 147 s | beff229 | beff229 | closed |

Every open item stands in `signoff/pending` with its figure and cause. The
kit's extra DRC rules (`make drc-extra-top`, one to two hours on one thread)
were started on the top's final layout, but KLayout was killed after 820 s
(status 137), so they have not run on the whole top; on clips of the earlier
layout around every partition edge they found no marker.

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
function checks of both levels, the partition through placement with its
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
