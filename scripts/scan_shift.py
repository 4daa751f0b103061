import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MARGIN = 64  # cycles shifted beyond the longest chain


def chain_lengths(path):
    lengths = {}
    with open(path) as chains:
        for number, line in enumerate(chains, 1):
            if not line.strip():
                continue
            match = re.match(r"scan_in\[(\d+)\]\s+(\S+)\s+(\d+)\s", line)
            if not match:
                raise RuntimeError(f"{path}:{number}: unparsed line: {line.strip()}")
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise RuntimeError(f"{path} lists no chain")
    return lengths


def top_ports(netlists, top):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+?);", re.M)
    for path in netlists:
        with open(path) as netlist:
            text = netlist.read()
        match = re.search(r"^module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if not match:
            continue
        ports = {}
        for direction, _, msb, lsb, names in declaration.findall(match.group(2)):
            width = int(msb) - int(lsb) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip().lstrip("\\").strip()] = (direction, width)
        return ports
    raise RuntimeError(f"module {top} is in none of the netlists")


def bench(ports, lengths, clock_ports, high_ports, seed):
    cycles = max(lengths.values()) + MARGIN
    width = ports["scan_in"][1]
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic shift_clock = 1'b0;")
    for name, (direction, size) in sorted(ports.items()):
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} [{size - 1}:0] {name}_signal;")
    lines.append("")

    # PORT VALUES
    for name, (direction, size) in sorted(ports.items()):
        if direction != "input" or name == "scan_in":
            continue
        if name in clock_ports:
            lines.append(f"  assign {name}_signal = {{{size}{{shift_clock}}}};")
        elif name in high_ports:
            lines.append(f"  assign {name}_signal = '1;")
        else:
            lines.append(f"  assign {name}_signal = '0;")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name}_signal)" for name in sorted(ports))
    lines.append(f"  {args.top} dut (\n{connections}\n  );")
    lines.append("")

    # PATTERNS
    for chain in sorted(lengths):
        pattern = generator.getrandbits(cycles)
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{chain} = {cycles}'h{pattern:x};")
    lines.append("")

    # SHIFT AND COMPARE
    # Bit k enters at edge k and leaves the last flop of a chain of n at edge
    # k + n - 1, so it is compared before edge k + n.
    lines.append("  int errors [int];")
    lines.append("  int compared [int];")
    lines.append("  initial begin")
    lines.append("    scan_in_signal = '0;")
    for chain in sorted(lengths):
        lines.append(f"    errors[{chain}] = 0;")
        lines.append(f"    compared[{chain}] = 0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for chain in sorted(lengths):
        lines.append(f"      scan_in_signal[{chain}] = PATTERN_{chain}[cycle];")
    lines.append("      #20 shift_clock = 1'b1;")
    lines.append("      #20 shift_clock = 1'b0;")
    for chain, length in sorted(lengths.items()):
        lines.append(f"      if (cycle + 1 >= {length}) begin")
        lines.append(f"        compared[{chain}]++;")
        lines.append(f"        if (scan_out_signal[{chain}] !== PATTERN_{chain}[cycle + 1 - {length}]) errors[{chain}]++;")
        lines.append("      end")
    lines.append("    end")
    for chain, length in sorted(lengths.items()):
        lines.append(
            f'    $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", '
            f"{chain}, {length}, compared[{chain}], errors[{chain}]);"
        )
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", width


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=3600).returncode
    if status != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        raise RuntimeError(f"{command[0]} stopped with status {status}:\n" + "\n".join(tail))


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="netlist of the level, then of its blocks")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", required=True, help="chain list of the level from the scan stitch")
parser.add_argument("--group-chains", help="chain list of the partition, for the top's chains 0 to 11")
parser.add_argument("--liberty", default=os.path.join(
    os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
parser.add_argument("--memory-liberty", action="append", default=[])
parser.add_argument("--out", default="build/checks/scan_shift")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

try:
    os.makedirs(args.out, exist_ok=True)
    for path in args.netlist + [args.chains, args.liberty] + args.memory_liberty + ([args.group_chains] if args.group_chains else []):
        if not os.path.isfile(path):
            raise RuntimeError(f"missing {path}")
    if not args.memory_liberty:
        memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
        args.memory_liberty = [os.path.join(memories, f"RM_IHPSG13_2P_{size}_c2_bm_bist_typ_1p20V_25C.lib") for size in ("256x32", "256x16")]

    # CHAINS
    lengths = chain_lengths(args.chains)
    if args.group_chains:
        group = chain_lengths(args.group_chains)
        for number in range(4):
            for chain, length in group.items():
                lengths.setdefault(3 * number + chain, length)
    ports = top_ports(args.netlist, args.top)
    for port in ("scan_in", "scan_out", "scan_enable"):
        if port not in ports:
            raise RuntimeError(f"{args.top} has no port {port}")
    missing = sorted(set(range(ports["scan_in"][1])) - set(lengths))
    if missing:
        raise RuntimeError(f"no chain length for scan_in bits {missing}")

    # In shift every tree runs on the scan clock. A top selects it with
    # scan_mode, a partition gets it on both clock pins. Resets stay released.
    if "scan_clk" in ports:
        clock_ports = {"scan_clk"}
    else:
        clock_ports = {name for name in ports if name.startswith("clk_")}
    high_ports = {"scan_enable", "scan_mode"} | {name for name in ports if name.endswith("reset_n")}
    text, _ = bench(ports, lengths, clock_ports, high_ports, args.seed)
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as output:
        output.write(text)

    # CELL MODELS
    # Flops and gates come from the Liberty functions. The memories are empty
    # boxes, since no chain runs through them.
    models = os.path.join(args.out, "cells.v")
    boxes = os.path.join(args.out, "memories.v")
    script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {models}; design -reset; "
    script += "".join(f"read_liberty -lib {path}; " for path in args.memory_liberty)
    script += f"write_verilog -noattr -blackboxes {boxes}"
    run(["yosys", "-q", "-p", script], os.path.join(args.out, "yosys.log"))

    # SIMULATION
    binary = os.path.join(args.out, "obj")
    run(["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--Mdir", binary, "-o", "scan_shift",
         os.path.join(args.out, "scan_shift_tb.sv"), models, boxes, os.path.join(HERE, "scan_shift_gates.v")]
        + args.netlist, os.path.join(args.out, "verilator.log"))
    run([os.path.join(binary, "scan_shift")], os.path.join(args.out, "run.log"))

    # RESULT
    results = {}
    with open(os.path.join(args.out, "run.log")) as log:
        for line in log:
            match = re.match(r"scan_shift: chain (\d+), (\d+) flops, (\d+) bits compared, (\d+) wrong", line)
            if match:
                print(line.rstrip())
                results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if set(results) != set(lengths):
        raise RuntimeError(f"the simulation reported chains {sorted(results)}, expected {sorted(lengths)}")
    failed = [chain for chain, (compared, wrong) in results.items() if wrong or compared < MARGIN]
    status = 1 if failed else 0
    if failed:
        print(f"scan_shift: FAIL chains {failed}")
except Exception as error:
    print(f"scan_shift: ERROR {error}")
    status = 2
print("SCAN_SHIFT " + {0: "PASS", 1: "FAIL"}.get(status, "ERROR"))
sys.exit(status)
