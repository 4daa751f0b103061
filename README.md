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

![The routed straw_group partition](runs/group_route_04.png)

## Targets and results

Figures name the run that produced them (records under `runs/`) and the
commit of the sources. "Open" means not yet measured or not met.

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| `signoff` whole run, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | group_route_04 | 9198f19 | closed |
| `signoff` whole run, top | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, open on slack, electrical, one clock pin slew and record | top_eco_01 | ea6684e | open |
| Function, top (lock, design, bench, coverage, mutants) | pass | pass; 27 of 30 and 18 of 20 mutants caught | top bench, 10 runs | 94925b9 | closed |
| Dispatch to a group's last word | at most 19 cycles | 13 cycles at the partition, accept within 6 of dispatch asserted at the top | partition bench `+test=workload` | 9198f19 | closed |
| Window interval of a group | at most 6 cycles | 6 cycles | partition bench `+test=workload` | 9198f19 | closed |
| Uplink load at full occupancy, 1 MHz | 74 to 78% | 75.64% | top bench `+test=workload` | 94925b9 | closed |
| Event rate at full occupancy, 1 MHz | at least 1,000 kHz | 1,000 kHz | top bench `+test=workload` | 94925b9 | closed |
| Starting utilization of the partition | 52% | 51.22% (`scripts/utilization.sh`, 52 +/- 2) | group_place_01 | 9198f19 | closed |
| Setup at slow with 5% OCV, partition | WNS >= 0 | +0.421 ns (func), TNS 0 | group_route_04 | 9198f19 | closed |
| Hold at slow, typical and fast, both modes, partition | WNS >= 0 | +0.096 ns func and +0.121 ns shift at fast | group_route_04 | 9198f19 | closed |
| Setup at slow, top | WNS >= 0 | -1.723 ns (72 endpoints, long routed nets) | top_eco_01 | ea6684e | open |
| Hold, top, both modes | WNS >= 0 | +0.087 ns func, +0.032 ns shift (fast) | top_eco_01 | ea6684e | closed |
| Setup and hold flat across the hierarchy | WNS >= 0 | setup -1.809 ns func slow, hold -0.008 ns shift fast, other pairs met (`scripts/flat_timing.sh`) | top_eco_01 | ea6684e | open |
| Clock skew in the partition | 0.6 ns | 0.10 ns clk_core, 0.08 ns clk_bx (slow) | group_route_04 | 9198f19 | closed |
| Clock skew flat | 0.8 ns | clk_core 3.23 ns, clk_bx 1.41 ns, clk_up 0.78 ns (slow) | top_eco_01 | ea6684e | open |
| Insertion delay in the partition | 2.7 ns | 1.06 ns clk_core, 0.93 ns clk_bx (slow) | group_route_04 | 9198f19 | closed |
| Insertion delay from the block pin | 5.1 ns | 3.69 ns clk_core, 3.45 ns clk_bx, 3.36 ns clk_up (slow) | top_eco_01 | ea6684e | closed |
| Hold buffers, partition | at most 10% of cell area | 5.48% | group_route_04 | 9198f19 | closed |
| Hold buffers, top | at most 10% of cell area | 1.79% | top_eco_01 | ea6684e | closed |
| Static IR drop, partition | 2.0% | 0.13% | group_route_04 | 9198f19 | closed |
| Static IR drop, top | 1.0% | 0.55%, fed at the strap ends | top_eco_01 | ea6684e | closed |
| DRC and LVS, top | clean | clean (main deck; the extra rules are not run above 10,000 cells) | top_eco_01 | ea6684e | closed |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass | top_eco_01 | ea6684e | closed |
| DRC and LVS, partition | clean | clean | group_route_04 | 9198f19 | closed |
| Four-state reset simulation | no unknown control output | pass on RTL and on the partition netlist | `scripts/four_state.sh` | 9198f19 | closed |
| Scan shift through every chain | every chain | 16 chains, no wrong bit | `scripts/scan_shift.py` on top_eco_01 | ea6684e | closed |

The partition is signed off. The top, and with it the design, is not signed
off yet. Every open check stands in `signoff/pending` with its reason.

## RTL freeze

The RTL is frozen at commit 1d82536, the last change under `rtl/`, after the
first routed runs of both levels asked for no change of it (group_route_04,
top_route_01). From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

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
