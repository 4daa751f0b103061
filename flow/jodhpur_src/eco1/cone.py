#!/usr/bin/env python3
"""Finds the logic that the ECO brings into the released top.

Reads the released top's netlist and the resynthesized patched top, and writes
the cells, nets and pin connections that the ECO stage creates, as JSON.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|lgcp|slgcp)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd[0-9])_?[0-9]*$|^sg13g2_dlygate")
MACRO = re.compile(r"^(RM_IHPSG13|straw_group)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def function_of(cell_type):
    """Cells of one function differ only in their drive suffix."""
    return re.sub(r"_[0-9]+$", "", cell_type)


def register_base(name):
    return name.split("$")[0]


def read_netlist(verilog, liberties, top, flatten, work):
    """Flattened netlist as yosys JSON."""
    out = os.path.join(work, os.path.basename(verilog) + ".json")
    script = "".join(f"read_liberty -lib {lib}\n" for lib in liberties)
    script += f"read_verilog {verilog}\nhierarchy -top {top}\n"
    if flatten:
        script += "setattr -mod -unset keep_hierarchy *\nflatten -separator /\n"
    script += f"write_json {out}\n"
    path = os.path.join(work, os.path.basename(verilog) + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", path], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cone: yosys failed on {verilog}: {result.stderr[-2000:]}")
    with open(out) as handle:
        return json.load(handle)["modules"][top]


class Netlist:
    """Cells, drivers and loads of a flat netlist, with bits as nets."""

    def __init__(self, module):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.port_of = {}
        self.net_name = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
                self.port_of.setdefault(bit, label)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if isinstance(bit, int) and (bit not in self.net_name or not net.get("hide_name")):
                    self.net_name.setdefault(bit, label)
        for name, cell in module["cells"].items():
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) != 1:
                    continue
                pins[pin] = bits[0]
                direction = cell.get("port_directions", {}).get(pin)
                if direction == "output" and isinstance(bits[0], int):
                    self.driver[bits[0]] = ("cell", name, pin)
                elif direction == "input":
                    self.loads.setdefault(bits[0], []).append((name, pin))
            self.cells[name] = {"type": cell["type"], "pins": pins,
                                "directions": cell.get("port_directions", {})}
        self.registers = {}
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell["type"]):
                self.registers[register_base(name)] = name

    def inputs(self, name):
        cell = self.cells[name]
        return {pin: bit for pin, bit in cell["pins"].items() if cell["directions"].get(pin) == "input"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released top's final netlist")
    parser.add_argument("--patched", required=True, help="the patched top's synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="jodhpur_src")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers (base names, * allowed) whose next state the patch changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        released = Netlist(read_netlist(args.released, args.liberty, args.top, False, work))
        patched = Netlist(read_netlist(args.patched, args.liberty, args.top, True, work))

    # RELEASED NETS
    # A net is known by its root: the net ahead of any buffers and delay
    # cells that repair put on it.
    def released_root(bit):
        seen = 0
        while True:
            source = released.driver.get(bit)
            if source is None or source[0] != "cell":
                return bit
            cell = released.cells[source[1]]
            if not BUFFER.match(cell["type"]) or "A" not in cell["pins"]:
                return bit
            bit = cell["pins"]["A"]
            seen += 1
            if seen > 100:
                sys.exit("cone: buffer loop in the released netlist")

    # MATCHING
    # A patched net equals a released one when both come from the same
    # register, port or macro pin, or from cells of the same name and
    # function whose inputs match in turn. Buffers are looked through on
    # both sides. The data input of a register that the patch leaves alone
    # carries its next state in both netlists, so such a net matches the
    # released register's data net too, and the cones share that logic.
    memo = {}
    next_state = {}
    for base, name in patched.registers.items():
        twin = released.registers.get(base)
        if twin is None or any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), base)
                               for pattern in args.changed):
            continue
        data = patched.cells[name]["pins"].get("D")
        released_data = released.cells[twin]["pins"].get("D")
        if isinstance(data, int) and released_data is not None:
            next_state.setdefault(data, released_root(released_data))

    def match(bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        source = patched.driver.get(bit)
        result = None
        if bit in next_state:
            result = ("net", next_state[bit])
        elif source is None:
            result = None
        elif source[0] == "port":
            port = source[1]
            for released_bit, label in released.port_of.items():
                if label == port and released.driver.get(released_bit, ("",))[0] == "port":
                    result = ("net", released_root(released_bit))
                    break
        else:
            name, pin = source[1], source[2]
            cell = patched.cells[name]
            if BUFFER.match(cell["type"]) and "A" in cell["pins"]:
                result = match(cell["pins"]["A"])
            elif SEQUENTIAL.match(cell["type"]):
                twin = released.registers.get(register_base(name))
                if twin is not None and pin in released.cells[twin]["pins"]:
                    result = ("net", released.cells[twin]["pins"][pin])
            elif MACRO.match(cell["type"]):
                if name in released.cells and pin in released.cells[name]["pins"]:
                    result = ("net", released.cells[name]["pins"][pin])
            elif name in released.cells:
                twin = released.cells[name]
                if function_of(twin["type"]) == function_of(cell["type"]) and pin in twin["pins"]:
                    same = True
                    for input_pin, input_bit in patched.inputs(name).items():
                        expected = match(input_bit)
                        actual = twin["pins"].get(input_pin)
                        if expected is None or actual is None:
                            same = False
                        elif expected[0] == "const":
                            same = actual == expected[1]
                        else:
                            same = released_root(actual) == expected[1]
                        if not same:
                            break
                    if same:
                        result = ("net", twin["pins"][pin])
        memo[bit] = result
        return result

    # CHANGED REGISTERS
    def wanted(base):
        return any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), base)
                   for pattern in args.changed)

    new_registers = []
    changed_registers = []
    for base, name in sorted(patched.registers.items()):
        if base not in released.registers:
            new_registers.append(name)
        elif wanted(base):
            changed_registers.append(name)

    # CONES
    # Each pin of a new register and the data pin of a changed one is traced
    # back until a net matches the released netlist. Clock pins join the
    # released clock tree in the ECO stage.
    copied = {}
    nets = {}
    connections = []

    def net_for(bit):
        if bit in nets:
            return nets[bit]
        found = match(bit)
        if found is not None:
            if found[0] == "const":
                nets[bit] = {"kind": "const", "value": found[1]}
            else:
                nets[bit] = {"kind": "released", "name": released.net_name.get(found[1], str(found[1])),
                             "root": released.net_name.get(released_root(found[1]), "")}
            return nets[bit]
        source = patched.driver.get(bit)
        if source is None or source[0] != "cell":
            sys.exit(f"cone: patched net {patched.net_name.get(bit, bit)} has no cell driver and no match")
        name, pin = source[1], source[2]
        cell = patched.cells[name]
        if BUFFER.match(cell["type"]) and "A" in cell["pins"]:
            nets[bit] = net_for(cell["pins"]["A"])
            return nets[bit]
        if SEQUENTIAL.match(cell["type"]) or MACRO.match(cell["type"]):
            if name in new_registers:
                nets[bit] = {"kind": "new", "name": f"eco1_net_{len([n for n in nets.values() if n['kind'] == 'new'])}",
                             "driver": [name, pin]}
                return nets[bit]
            sys.exit(f"cone: {name}/{pin} has no twin in the released netlist")
        nets[bit] = {"kind": "new", "name": f"eco1_net_{len([n for n in nets.values() if n['kind'] == 'new'])}",
                     "driver": [name, pin]}
        if name not in copied:
            copied[name] = {"name": f"eco1_cell_{len(copied)}", "type": cell["type"], "source": name, "outputs": {}}
            copied[name]["outputs"][pin] = nets[bit]["name"]
            for input_pin, input_bit in patched.inputs(name).items():
                connections.append([copied[name]["name"], input_pin, net_for(input_bit)])
        else:
            copied[name]["outputs"][pin] = nets[bit]["name"]
        return nets[bit]

    flops = []
    for name in new_registers:
        cell = patched.cells[name]
        pins = {}
        for pin, bit in patched.inputs(name).items():
            if pin == "CLK":
                continue
            pins[pin] = net_for(bit)
        outputs = {}
        for pin, bit in cell["pins"].items():
            if cell["directions"].get(pin) == "output":
                outputs[pin] = bit
        flops.append({"name": name, "type": cell["type"], "inputs": pins, "outputs": list(outputs)})

    rewired = []
    for name in changed_registers:
        data = patched.cells[name]["pins"]["D"]
        twin = released.registers[register_base(name)]
        old = released.cells[twin]["pins"].get("D")
        target = net_for(data)
        if target["kind"] == "released" and old is not None and \
                released.net_name.get(released_root(old)) == target["root"]:
            continue
        rewired.append({"register": twin, "pin": "D", "net": target})

    # NEW REGISTER OUTPUTS
    # A new register's output net is the one its copied loads use. Released
    # cells that read it held a constant there before (a reply bit that
    # release 1.0 tied low), and those pins move to the new net.
    reconnects = []
    for flop in flops:
        flop["output_nets"] = {}
        for pin in flop["outputs"]:
            bit = patched.cells[flop["name"]]["pins"][pin]
            if bit not in nets:
                nets[bit] = {"kind": "new", "name": f"eco1_net_{len([n for n in nets.values() if n['kind'] == 'new'])}",
                             "driver": [flop["name"], pin]}
            flop["output_nets"][pin] = nets[bit]["name"]
            for load, load_pin in patched.loads.get(bit, []):
                if load in copied:
                    continue
                cell = patched.cells[load]
                if SEQUENTIAL.match(cell["type"]):
                    twin = released.registers.get(register_base(load))
                else:
                    twin = load if load in released.cells and \
                        function_of(released.cells[load]["type"]) == function_of(cell["type"]) else None
                if twin is None:
                    sys.exit(f"cone: {load}/{load_pin} reads new register {flop['name']} and has no released twin")
                old = released.cells[twin]["pins"].get(load_pin)
                source = released.driver.get(old)
                if old not in ("0", "1") and not (source and source[0] == "cell" and
                                                   released.cells[source[1]]["type"].startswith("sg13g2_tie")):
                    sys.exit(f"cone: {twin}/{load_pin} is not constant in the released netlist")
                reconnects.append({"cell": twin, "pin": load_pin, "net": nets[bit]["name"]})

    report = {
        "new_registers": new_registers,
        "changed_registers": changed_registers,
        "rewired": rewired,
        "reconnects": reconnects,
        "flops": flops,
        "cells": list(copied.values()),
        "connections": connections,
    }
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"cone: {len(new_registers)} new registers, {len(changed_registers)} changed registers, "
          f"{len(rewired)} data pins rewired, {len(reconnects)} released pins moved to new registers, "
          f"{len(copied)} cells copied")


if __name__ == "__main__":
    main()
