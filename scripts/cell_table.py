#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPORTS = "build/flow/{level}/orfs/reports/ihp-sg13g2/{level}/base/synth_stat.txt"
COMMAND = "python3 scripts/cell_table.py"

# UNITS
# Each unit is an instance path under the level's top module, in data-flow
# order. A section belongs to the longest unit path that it starts with, and
# the empty path is the top module's own cells.
LEVELS = [
    ("straw_group", "Partition", [
        ("u_hit_capture", "hit capture"),
        ("u_latency_ring", "latency ring (four macros)"),
        ("u_window_reader", "window reader"),
        ("u_edge_finder", "edge finder"),
        ("u_hit_packer", "hit packer"),
        ("u_group_output", "group output"),
        ("", "straw_group, own cells"),
    ]),
    ("jodhpur_src", "Top", [
        ("u_downlink_decoder", "downlink decoder"),
        ("u_crossing_counter", "crossing counter"),
        ("u_trigger_fifo", "trigger FIFO"),
        ("u_trigger_sequencer", "trigger sequencer"),
        ("u_config_registers", "configuration registers"),
        ("u_event_merger.g_receive[0].u_receive_fifo", "receive FIFO 0"),
        ("u_event_merger.g_receive[1].u_receive_fifo", "receive FIFO 1"),
        ("u_event_merger.g_receive[2].u_receive_fifo", "receive FIFO 2"),
        ("u_event_merger.g_receive[3].u_receive_fifo", "receive FIFO 3"),
        ("u_event_merger", "event merger and its CRCs"),
        ("u_frame_buffer", "frame buffer (four macros)"),
        ("u_uplink_framer", "uplink framer"),
        ("u_clock_control", "clock control"),
        ("", "jodhpur_src, own cells"),
    ]),
]


class StatError(Exception):
    pass


def parse_sections(path):
    if not path.is_file():
        raise StatError(f"missing synthesis statistics {path}")
    sections = {}
    hierarchy_cells = None
    name = None
    for line in path.read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            if name != "design hierarchy":
                sections[name] = {"masters": [], "area": None, "in_cells": False}
            continue
        if name is None:
            continue
        if name == "design hierarchy":
            total = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
            if total:
                hierarchy_cells = int(total.group(1))
            continue
        section = sections[name]
        if re.match(r"^\s+\d+\s+\S+\s+cells$", line):
            section["in_cells"] = True
            continue
        entry = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if section["in_cells"] and entry and entry.group(3) != "submodules":
            section["masters"].append((entry.group(3), int(entry.group(1)), entry.group(2)))
            continue
        section["in_cells"] = False
        area = re.match(r"^\s+Chip area for module '\\(.+)': ([0-9.]+)$", line)
        if area:
            section["area"] = float(area.group(2))
    if not sections:
        raise StatError(f"no module sections in {path}")
    if hierarchy_cells is None:
        raise StatError(f"no design hierarchy total in {path}")
    for module, section in sections.items():
        if section["area"] is None:
            raise StatError(f"section {module} in {path} has no chip area line")
    return sections, hierarchy_cells


def unit_path(module, level):
    if module == level:
        return ""
    prefix = f"${level}."
    if prefix not in module:
        raise StatError(f"section {module} is not under {level}")
    return module.split(prefix, 1)[1]


def tabulate(level, path, units):
    sections, hierarchy_cells = parse_sections(path)
    rows = {prefix: {"cells": 0, "flops": 0, "macros": 0, "area": 0.0, "sections": 0} for prefix, _ in units}
    black_boxes = 0
    for module, section in sections.items():
        instance = unit_path(module, level)
        owners = [prefix for prefix, _ in units
                  if prefix == "" or instance == prefix or instance.startswith(prefix + ".")]
        owner = max(owners, key=len)
        if owner == "" and instance != "":
            raise StatError(f"section {module} of {path} belongs to no unit of {level}")
        row = rows[owner]
        row["sections"] += 1
        row["area"] += section["area"]
        for master, count, area in section["masters"]:
            if area == "-":
                black_boxes += count
                continue
            row["cells"] += count
            if master.startswith("RM_"):
                row["macros"] += count
            elif re.match(r"sg13g2_s?df", master):
                row["flops"] += count

    for prefix, label in units:
        exact = [module for module in sections if unit_path(module, level) == prefix]
        if not exact:
            raise StatError(f"unit {label} ({prefix or level}) has no section in {path}")

    counted = sum(row["cells"] for row in rows.values()) + black_boxes
    if counted != hierarchy_cells:
        raise StatError(f"{path}: units hold {counted} cells, the design hierarchy {hierarchy_cells}")
    return [(label, rows[prefix]) for prefix, label in units], black_boxes


def table(title, entries, black_boxes):
    headings = ("unit", "cells", "flip-flops", "SRAM macros", "area (um2)")
    total = {key: sum(row[key] for _, row in entries) for key in ("cells", "flops", "macros", "area")}
    lines = [(label, f"{row['cells']:,}", f"{row['flops']:,}", f"{row['macros']}", f"{row['area']:,.0f}")
             for label, row in entries]
    lines.append(("total", f"{total['cells']:,}", f"{total['flops']:,}", f"{total['macros']}", f"{total['area']:,.0f}"))
    widths = [max(len(text) for text in column) for column in zip(headings, *lines)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(text.ljust(width) if index == 0 else text.rjust(width)
                        for index, (text, width) in enumerate(zip(cells, widths))).rstrip()

    out = [title, "-" * len(title), "", rule, line(headings), rule]
    out += [line(cells) for cells in lines]
    out += [rule, ""]
    if black_boxes:
        out += [f"The {black_boxes} ``straw_group`` instances are black boxes at this level. Their",
                "cells are counted in the partition's table.", ""]
    return out


def main():
    parser = argparse.ArgumentParser(description="Cell counts by unit from the synthesis statistics.")
    parser.add_argument("--root", type=Path, default=Path("."), help="repository checkout")
    parser.add_argument("--out", type=Path, default=Path("doc/cell_counts.rst"))
    args = parser.parse_args()

    text = [f".. Generated by scripts/cell_table.py ({COMMAND}) from the synthesis statistics. Do not edit.",
            "",
            "Jodhpur-SRC cell counts",
            "=======================",
            "",
            "Cells and area are those of the synthesized netlist of each level (ORFS",
            "synthesis, hierarchical, before scan replacement and placement). Area is",
            "in um2 and includes the SRAM macros.",
            ""]
    try:
        for level, title, units in LEVELS:
            path = args.root / REPORTS.format(level=level)
            entries, black_boxes = tabulate(level, path, units)
            text += table(f"{title} ({level})", entries, black_boxes)
    except StatError as error:
        print(f"cell_table: ERROR {error}", file=sys.stderr)
        return 1
    args.out.write_text("\n".join(text).rstrip() + "\n")
    print(f"cell_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
