#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO's sign-off configuration.

The released cells that the ECO removes are read from the ECO stage's
reports/removed_cells.txt, so the table follows the stage.
"""
import argparse

FIXED = [
    ("u_config_registers/parity_errors[*]$_DFF_PN0_", "register 0x06, new clock sinks"),
    ("u_event_merger/header_parity_blocks[*]$_DFF_PN0_", "flagged blocks of a frame, new clock sinks"),
    ("u_config_registers/reply_word[12]$_DFFE_PN0P_", "reply bits 15:12 were constant in release 1.0"),
    ("u_config_registers/reply_word[13]$_DFFE_PN0P_", "and now carry the upper count bits,"),
    ("u_config_registers/reply_word[14]$_DFFE_PN0P_", "so they are new clock sinks"),
    ("u_config_registers/reply_word[15]$_DFFE_PN0P_", ""),
    ("eco1_clock_*", "clock buffer copies for the new sinks, on a clk_core leaf's input net"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="the ECO stage's reports/removed_cells.txt")
    parser.add_argument("--start", required=True, help="the released routed database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = sorted({line.strip().replace("\\", "") for line in open(args.removed) if line.strip()})
    lines = [
        "# Written by flow/jodhpur_src/eco1/frozen_table.py from the ECO stage's",
        "# reports/removed_cells.txt. Run make eco1-frozen to renew it.",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        "except = [",
    ]
    for name, note in FIXED:
        entry = f'  "{name}",'
        lines.append(f"{entry:<58}# {note}" if note else entry)
    lines.append("  # released cells left without a reader by the new reply cone")
    row = []
    for name in removed:
        row.append(f'"{name}"')
        if len(row) == 4:
            lines.append("  " + ", ".join(row) + ",")
            row = []
    if row:
        lines.append("  " + ", ".join(row) + ",")
    lines.append("]")
    lines.append('reason = "release 1.1 adds the parity error count, its registers, the upper reply bits '
                 'and clock buffer copies, and removes the release cells that lose every reader"')
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
