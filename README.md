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

![Top level placed with the four partitions as abstracts](runs/top_place_01.png)

## Targets and results

Figures name the run that produced them (records under `runs/`) and the
commit of the sources. "Open" means not yet measured or not met.

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| Function, partition (lock, design, bench, coverage, mutants) | pass | pass, 100% lines and branches, 30/30 and 20/20 mutants | `signoff --only ...` on `straw_group` | 1155dd2 | closed |
| Function, top (lock, design, bench, coverage, mutants) | pass | pass | `signoff --only ...` on `jodhpur_src` | 1155dd2 | closed |
| Dispatch to a group's last word | at most 19 cycles | 13 cycles | partition bench `+test=workload` | 1155dd2 | closed |
| Window interval of a group | at most 6 cycles | 6 cycles | partition bench `+test=workload` | 1155dd2 | closed |
| Uplink load at full occupancy, 1 MHz | 74 to 78% | 75.64% | top bench `+test=workload` | 1155dd2 | closed |
| Event rate at full occupancy, 1 MHz | at least 1,000 kHz | 1,000 kHz | top bench `+test=workload` | 1155dd2 | closed |
| Starting utilization of the partition | 52% | 52.5% of the rows | group_place_01 | 1155dd2 | closed |
| Partition setup WNS at placement, slow, 5% OCV | no worse than -0.36 ns | +1.003 ns (ideal clocks) | group_place_01 | 1155dd2 | closed |
| Top setup WNS at placement, slow, 5% OCV | none set | +0.016 ns (ideal clocks) | top_place_03 | 1155dd2 | placement only |
| Setup at slow, routed, both levels | WNS >= 0 | not yet routed | | | open |
| Hold at slow, typical and fast, both modes, flat | WNS >= 0 | not yet routed | | | open |
| Clock skew | 0.6 ns in a partition, 0.8 ns flat | no tree yet | | | open |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from the block pin | no tree yet | | | open |
| Hold buffers | at most 10% of cell area per level | no repair yet | | | open |
| Static IR drop | 2.0% partition, 1.0% top | not yet run | | | open |
| DRC and LVS | clean | no GDS yet | | | open |
| `signoff` whole run, every level | SIGNOFF PASS | not yet run | | | open |

The design is not signed off. Every open check stands in `signoff/pending`
with its reason.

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
