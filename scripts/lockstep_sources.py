#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib

NEW_PREFIX = "r20_"
REFERENCE_PREFIX = "r11_"
NEW_INSTANCE = "u_release_2_0"
REFERENCE_INSTANCE = "u_release_1_1"
MISMATCHES_SHOWN = 10

PDK_ROOT = os.environ.get("PDK_ROOT", "")
SRAM_MODELS = "sg13g2_sram/verilog"
SRAM_CORE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
STRING = r'"(?:\\.|[^"\\])*"'


class Stop(Exception):
    pass


def strip_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


# RENAMING
def declared_names(files):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(DECLARATION.findall(strip_comments(handle.read())))
    return names


def renamer(names, prefix):
    if not names:
        return lambda text: text
    pattern = re.compile(f"({STRING})|\\b({'|'.join(sorted(names, key=len, reverse=True))})\\b")
    return lambda text: pattern.sub(lambda match: match.group(1) or prefix + match.group(2), text)


def expand(tree, patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(tree, pattern)))
        if not found and not glob.has_magic(pattern):
            raise Stop(f"{tree}: no file {pattern}")
        files.extend(path for path in found if path not in files)
    return files


def write_copy(tree, files, prefix, names, out):
    rename = renamer(names, prefix)
    written = []
    for path in files:
        target = os.path.join(out, os.path.relpath(path, tree))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(path) as handle:
            text = rename(handle.read())
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)
    return written


# PORTS
def module_header(text, name):
    """Return the text after the module name up to the semicolon that ends the
    header, and the text of the port list alone."""
    clean = strip_comments(text)
    match = re.search(rf"\bmodule\s+{name}\b", clean)
    if not match:
        raise Stop(f"module {name} not found")
    position = match.end()
    ports_start = None
    depth = 0
    while position < len(clean):
        character = clean[position]
        if character == "#" and depth == 0 and ports_start is None:
            opening = clean.index("(", position)
            position = matching_parenthesis(clean, opening) + 1
            continue
        if character == "(" and ports_start is None:
            ports_start = position
            position = matching_parenthesis(clean, position)
            header_end = clean.index(";", position)
            return clean[match.end():header_end + 1], clean[ports_start + 1:position]
        position += 1
    raise Stop(f"module {name} has no port list")


def matching_parenthesis(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise Stop("unbalanced parentheses in a module header")


def split_top_level(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current)
    return items


def ports(port_text):
    """List of (direction, data type, name) from an ANSI port list."""
    result = []
    direction = None
    data_type = ""
    for item in split_top_level(port_text):
        item = " ".join(item.split("=")[0].split())
        match = re.match(r"^(input|output|inout)\b\s*(.*)$", item)
        if match:
            direction = match.group(1)
            declaration = match.group(2)
            name = re.search(r"(\w+)\s*$", declaration).group(1)
            data_type = declaration[:-len(name)].strip()
            data_type = re.sub(r"^(wire|logic|reg|var|tri)\b\s*", "", data_type)
        else:
            if direction is None:
                raise Stop("non-ANSI port lists are not read")
            name = re.search(r"(\w+)\s*$", item).group(1)
        result.append((direction, data_type, name))
    return result


# WRAPPER
def wrapper(name, header, new_ports, reference_ports, clocks, resets, new_rename, reference_rename, level_ports):
    """The wrapper module, the notes on ports that differ, and the compared outputs."""
    new_directions = {port: direction for direction, _, port in new_ports}
    reference_directions = {port: direction for direction, _, port in reference_ports}
    notes = []
    for port, direction in new_directions.items():
        if port not in reference_directions:
            notes.append(f"{direction} {port} is not a port of release 1.1")
        elif reference_directions[port] != direction:
            notes.append(f"{port} is an {direction} of release 2.0 and an {reference_directions[port]} of release 1.1")
    for port, direction in reference_directions.items():
        if port not in new_directions:
            notes.append(f"{direction} {port} of release 1.1 is not a port of release 2.0")
    if notes and level_ports:
        raise Stop(f"{name}: the ports differ from release 1.1: " + "; ".join(notes))

    outputs = [(data_type, port) for direction, data_type, port in new_ports if direction == "output"]
    compared = [(data_type, port) for data_type, port in outputs if reference_directions.get(port) == "output"]
    compared_names = {port for _, port in compared}
    triggers = [port for port in clocks if new_directions.get(port) == "input"]
    if not triggers:
        raise Stop(f"{name}: none of the clocks {', '.join(clocks)} is an input")
    applied = [(port, active) for port, active in resets if new_directions.get(port) == "input"]
    if not applied:
        applied = [(port, "low") for port, direction in new_directions.items()
                   if direction == "input" and re.search(r"(rst|reset)_n$", port)]
    if not applied:
        raise Stop(f"{name}: no reset input found")

    lines = ["`timescale 1ns/1ps", "`default_nettype none", "", f"module {name}{header}", ""]
    for tag, port_list in (("release_2_0", outputs), ("release_1_1", compared)):
        for data_type, port in port_list:
            lines.append(" ".join(["    wire", data_type, f"{tag}_{port};"]).replace("wire  ", "wire "))
    lines.append("")

    instances = ((NEW_PREFIX + name, NEW_INSTANCE, "release_2_0", new_ports, new_rename),
                 (REFERENCE_PREFIX + name, REFERENCE_INSTANCE, "release_1_1", reference_ports, reference_rename))
    for module, instance, tag, port_list, rename in instances:
        connections = []
        for direction, _, port in port_list:
            if direction != "output":
                signal = port if port in new_directions else "'0"
            elif tag == "release_2_0" or port in compared_names:
                signal = f"{tag}_{port}"
            else:
                signal = ""
            connections.append(f"        .{rename(port)}({signal})")
        lines += [f"    {module} {instance} (", ",\n".join(connections), "    );", ""]

    for _, port in outputs:
        lines.append(f"    assign {port} = release_2_0_{port};")
    lines.append("")

    lines += [
        "    // RESETS AND COMPARISON",
        "    // The two releases start from unrelated states, so outputs and assertions",
        "    // are judged from the first edge after every reset has been applied and",
        "    // released. Later resets are compared in full. Outputs are sampled at",
        "    // every edge of every clock, as a register samples them, so each compare",
        "    // sees the values settled since the edge before.",
        "    bit judged = 1'b0;",
    ]
    lines += [f"    bit {port}_applied = 1'b0;" for port, _ in applied]
    lines += [
        "    longint compares = 0;",
        "    longint mismatches = 0;",
        "",
        "    initial $assertoff;",
        "",
        f"    always @({' or '.join(f'posedge {port} or negedge {port}' for port in triggers)}) begin",
        "        if (!judged) begin",
    ]
    for port, level in applied:
        lines += [f"            if ({'!' if level == 'low' else ''}{port}) begin",
                  f"                {port}_applied = 1'b1;",
                  "            end"]
    released = " && ".join(f"{port}_applied && {'' if level == 'low' else '!'}{port}" for port, level in applied)
    lines += [
        f"            if ({released}) begin",
        "                judged = 1'b1;",
        "                $asserton;",
        "            end",
        "        end else begin",
        "            compares++;",
    ]
    for _, port in compared:
        lines += [
            f"            if (release_2_0_{port} !== release_1_1_{port}) begin",
            "                mismatches++;",
            f"                if (mismatches <= {MISMATCHES_SHOWN}) begin",
            f'                    $display("LOCKSTEP MISMATCH at %0.3f ns: {port} is %0h in release 2.0 and %0h in release 1.1",',
            f"                             $realtime, release_2_0_{port}, release_1_1_{port});",
            "                end",
            "            end",
        ]
    lines += [
        "        end",
        "    end",
        "",
        '    final $display("LOCKSTEP %0d compares, %0d mismatches", compares, mismatches);',
        "",
        "endmodule",
        "",
        "`default_nettype wire",
    ]
    return "\n".join(lines) + "\n", notes, [port for _, port in compared]


# MACRO MODELS
def shared_fault_model(path, out):
    """Copy of a macro model whose stored-bit flips are decided once for both
    releases."""
    with open(path) as handle:
        text = handle.read()
    calls = text.count("ring_faults::take(")
    if calls == 0:
        return path, False
    if calls != 1:
        raise Stop(f"{path}: expected one call of ring_faults::take, found {calls}")
    target = os.path.join(out, "models", os.path.basename(path))
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(f'`line 1 "{path}" 0\n' + text.replace("ring_faults::take(", "lockstep_faults::take("))
    return target, True


def macro_models(config, design, rtl_names, out):
    """Model files of the design's macros, as signoff chooses them: the
    configuration's model, else the kit's."""
    models = []
    shared = False
    configured = {macro["name"]: macro for macro in config.get("macro", [])}
    for name in design.get("macros") or []:
        if name in rtl_names:
            continue
        model = configured.get(name, {}).get("model")
        if model:
            model, takes_faults = shared_fault_model(model, out)
            shared = shared or takes_faults
            entry = model
        else:
            model = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref", SRAM_MODELS, f"{name}.v")
            entry = f"-v {model}"
            core = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref", SRAM_MODELS, SRAM_CORE)
            if f"-v {core}" not in models:
                models.append(f"-v {core}")
        if not os.path.isfile(model):
            raise Stop(f"no model for macro {name} ({model})")
        if entry not in models:
            models.append(entry)
    return models, shared


# BENCHES
def dut_module(bench_files):
    for path in bench_files:
        with open(path) as handle:
            match = re.search(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\))?\s*dut\s*\(", strip_comments(handle.read()), re.M)
        if match:
            return match.group(1)
    raise Stop(f"no instance named dut in {', '.join(bench_files)}")


def declares_faults(bench_files):
    for path in bench_files:
        with open(path) as handle:
            if re.search(r"^\s*package\s+ring_faults\b", strip_comments(handle.read()), re.M):
                return True
    return False


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def level(config_path, new_tree, reference_tree, out, faults_package, cells):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    with open(config["design"]) as handle:
        design = json.load(handle)
    level_name = design["top"]
    level_out = os.path.join(out, level_name)

    new_files = expand(new_tree, design["files"])
    reference_files = expand(reference_tree, design["files"])
    new_names = declared_names(new_files)
    reference_names = declared_names(reference_files)
    new_rename = renamer(new_names, NEW_PREFIX)
    reference_rename = renamer(reference_names, REFERENCE_PREFIX)
    new_sources = write_copy(new_tree, new_files, NEW_PREFIX, new_names, os.path.join(level_out, "release_2_0"))
    reference_sources = write_copy(reference_tree, reference_files, REFERENCE_PREFIX, reference_names,
                                   os.path.join(level_out, "release_1_1"))

    models, shared = macro_models(config, design, new_names | reference_names, level_out)
    modelled = declared_names([cells])
    for path in new_sources + reference_sources:
        with open(path) as handle:
            for cell in re.findall(r"^\s*(sg13g2_\w+)\s", strip_comments(handle.read()), re.M):
                if cell not in modelled:
                    raise Stop(f"{path}: kit cell {cell} has no model in {cells}")

    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [(reset["port"], reset["active"]) for reset in [design["reset"]] + (design.get("more_resets") or [])]
    period = design["clocks"][0]["period_ns"]
    benches = [dict(top=design["bench"]["top"], files=design["bench"]["files"],
                    timescale=design["bench"].get("timescale") or "1ns/1ps",
                    plusargs=design["bench"]["plusargs"], seconds=design["bench"].get("seconds") or 40,
                    dut=level_name, level_ports=True)]
    for extra in config.get("extra_bench", []):
        benches.append(dict(top=extra["top"], files=extra["files"], timescale=extra.get("timescale") or "1ns/1ps",
                            plusargs=extra["plusargs"], seconds=design["bench"].get("seconds") or 40,
                            dut=dut_module(extra["files"]), level_ports=False))

    written = []
    for bench in benches:
        name = bench["dut"]
        bench_out = os.path.join(out, f"{level_name}.{bench['top']}")
        os.makedirs(bench_out, exist_ok=True)
        if name not in new_names or name not in reference_names:
            raise Stop(f"module {name} is missing from one release")
        new_text = open(module_file(new_sources, NEW_PREFIX + name)).read()
        reference_text = open(module_file(reference_sources, REFERENCE_PREFIX + name)).read()
        header, new_port_text = module_header(new_text, NEW_PREFIX + name)
        _, reference_port_text = module_header(reference_text, REFERENCE_PREFIX + name)
        new_ports = [(d, t, original_name(p, new_names, NEW_PREFIX)) for d, t, p in ports(new_port_text)]
        reference_ports = [(d, t, original_name(p, reference_names, REFERENCE_PREFIX))
                           for d, t, p in ports(reference_port_text)]
        header = rename_port_names(header, new_ports, new_rename)
        text, notes, compared = wrapper(name, header, new_ports, reference_ports, clocks, resets,
                                        new_rename, reference_rename, bench["level_ports"])
        with open(os.path.join(bench_out, "wrapper.sv"), "w") as handle:
            handle.write(text)

        # The shared flips need the bench's own fault slots. A bench without
        # them gets no macro models, which a design with macros will miss.
        bench_models = models
        if shared:
            bench_models = models + [faults_package] if declares_faults(bench["files"]) else []
        with open(os.path.join(bench_out, "files.f"), "w") as handle:
            handle.write(f"{cells}\n")
            for path in bench_models:
                handle.write(f"{path}\n")
            for path in new_sources + reference_sources:
                handle.write(f"{path}\n")
            handle.write(os.path.join(bench_out, "wrapper.sv") + "\n")
            for path in bench["files"]:
                handle.write(f"{path}\n")
        with open(os.path.join(bench_out, "bench"), "w") as handle:
            handle.write(f"top={bench['top']}\ntimescale={bench['timescale']}\nperiod={period}\n"
                         f"seconds={bench['seconds']}\ncompared={len(compared)}\n")
        with open(os.path.join(bench_out, "runs"), "w") as handle:
            for plusargs in bench["plusargs"]:
                handle.write(f"{run_name(plusargs)}\t{plusargs}\n")
        for note in notes:
            print(f"lockstep {level_name}.{bench['top']}: note: {note}")
        written.append(os.path.basename(bench_out))
    return written


def module_file(files, name):
    for path in files:
        with open(path) as handle:
            if re.search(rf"^\s*module\s+{name}\b", strip_comments(handle.read()), re.M):
                return path
    raise Stop(f"module {name} not found")


def original_name(port, names, prefix):
    if port.startswith(prefix) and port[len(prefix):] in names:
        return port[len(prefix):]
    return port


def rename_port_names(header, new_ports, rename):
    # A port named like a module was renamed with the module; the wrapper
    # keeps the design's own port names.
    for _, _, port in new_ports:
        renamed = rename(port)
        if renamed != port:
            header = re.sub(rf"\b{renamed}\b", port, header)
    return header


def main():
    parser = argparse.ArgumentParser(description="Writes the sources of the lockstep comparison.")
    parser.add_argument("--config", action="append", required=True, help="signoff configuration of a level")
    parser.add_argument("--new", required=True, help="tree holding the release 2.0 rtl/")
    parser.add_argument("--reference", required=True, help="tree holding the release 1.1 rtl/")
    parser.add_argument("--faults", required=True, help="package that shares stored-bit flips")
    parser.add_argument("--cells", required=True, help="models of the kit cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        benches = []
        for config in arguments.config:
            benches += level(config, arguments.new, arguments.reference, arguments.out, arguments.faults,
                             arguments.cells)
    except (Stop, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"lockstep: {error}", file=sys.stderr)
        return 2
    with open(os.path.join(arguments.out, "benches"), "w") as handle:
        handle.write("\n".join(benches) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
