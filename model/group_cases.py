#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jodhpur_model as m

# The expect file holds the magic word, the crossing count, the config count and
# the configs ({format, mask}) from word 3, then six words for every config and
# crossing from word 16: the block of the window at that crossing's row, or all
# ones where the rows' content is not known. Word 15 counts the directed windows,
# which follow the table as {config, crossing}, one per word.
MAGIC = 0x4A534743
DIRECTED_COUNT_WORD = 15
TABLE_OFFSET = 16
BLOCK_STRIDE = 6
INVALID = 0xFFFFFFFF
READ_HORIZON = 210                   # latest read, in crossings after a row's own write

CONTROL_BX_RESET = 1                 # bx_reset_n low at this crossing's clk_bx edge
CONTROL_CORE_RESET = 2               # core_reset_n pulse starts during this crossing

BX_RESET_CROSSINGS = 8
INITIAL_BX_RESET = range(0, BX_RESET_CROSSINGS)


# HIT PATTERNS

def wide_row(rng, occupancy):
    row = 0
    for straw in range(m.STRAWS_PER_GROUP):
        bins = rng.getrandbits(8) if rng.random() < occupancy else 0
        ht = rng.getrandbits(1)
        row |= (bins | (ht << 8)) << (9 * straw)
    return row


def graded_row(rng, straws):
    row = m.random_row(rng, 0.6, ht_probability=0.3, straws=straws)
    others = [s for s in range(m.STRAWS_PER_GROUP) if s not in straws]
    return row | m.random_row(rng, 0.01, ht_probability=0.3, straws=others)


# Graded segments put nine busy straws at the bottom, the top or on every other
# place, so that sparse blocks with eight or nine hits take every compaction path.
GRADED = [range(0, 9), range(3, 12), range(0, 12, 2), [0, 1, 2, 3, 4, 5, 6, 7, 11]]


def hits_stream(rng, count, style):
    occupancies = [0.0, 0.03, 0.1, 0.25, 0.4, 0.6, 0.8, 1.0, None]
    rows = []
    for i in range(count):
        occupancy = occupancies[(i // 37) % len(occupancies)]
        if occupancy is None:
            rows.append(graded_row(rng, list(GRADED[(i // 9) % len(GRADED)])))
        elif style == "wide" and (i // 11) % 3 == 0:
            rows.append(wide_row(rng, occupancy))
        else:
            rows.append(m.random_row(rng, occupancy, ht_probability=0.3))
    return rows


# DIRECTED WINDOWS
# Straw -> (bins 0 to 23, HT bits of rows t, t+1, t+2); straws left out are empty.
# Straw 1 has HT bits and no bin, straw 7 is hit but masked by configs 1 and 2,
# and the straws with bin 0 alone (no HT) get the all-zero record.
EDGE_WINDOW = {
    0: (1 << 0, 0b000),
    1: (0, 0b111),
    2: (1 << 23, 0b000),
    3: ((1 << 17) | (1 << 22), 0b100),
    4: (1 << 0, 0b000),
    5: (0x000F00, 0b010),
    6: ((1 << 7) | (1 << 8), 0b000),
    7: (1 << 0, 0b001),
    8: (0xFFFFFF, 0b111),
    9: ((1 << 0) | (1 << 23), 0b000),
    10: (1 << 16, 0b000),
    11: (1 << 0, 0b000),
}

# The same cases on other straws, so that the empty and the masked record
# straddle a data word boundary.
SHIFTED_WINDOW = {
    0: (1 << 5, 0b001),
    1: (1 << 0, 0b000),
    2: (1 << 0, 0b111),
    3: (1 << 8, 0b000),
    4: ((1 << 3) | (1 << 20), 0b010),
    5: (1 << 15, 0b000),
    6: ((1 << 16) | (1 << 23), 0b100),
    7: (0, 0b101),
    8: (1 << 12, 0b011),
    9: (1 << 0, 0b000),
    10: (0x00FF00, 0b000),
    11: (1 << 0, 0b000),
}

QUIET_WINDOW = {
    0: (0, 0b001),
    3: (0, 0b111),
    6: (0, 0b010),
    11: (0, 0b100),
}

TEN_WINDOW = {
    0: (1 << 0, 0b000),
    1: (1 << 1, 0b001),
    2: (1 << 9, 0b000),
    3: ((1 << 4) | (1 << 19), 0b110),
    4: (1 << 23, 0b000),
    5: (1 << 16, 0b000),
    6: (0x0000FF, 0b000),
    7: (1 << 6, 0b111),
    8: (1 << 0, 0b000),
    9: ((1 << 10) | (1 << 13), 0b000),
    10: (0, 0b111),
}

NINE_WINDOW = {
    0: (1 << 0, 0b000),
    1: (1 << 2, 0b001),
    2: (0, 0b010),
    3: ((1 << 8) | (1 << 15), 0b000),
    4: (1 << 11, 0b010),
    5: (1 << 23, 0b000),
    6: (0x00C000, 0b000),
    8: (1 << 0, 0b100),
    10: ((1 << 1) | (1 << 22), 0b000),
    11: ((1 << 18) | (1 << 20), 0b100),
}

# configs of the dense_edges case, by index
DENSE_EDGE_CONFIGS = [(0x000, 0), (0x080, 0), (0x880, 0), (0x004, 3), (0x000, 1), (0x004, 2)]

# (crossing of row t, window, configs it is read with)
DENSE_EDGE_WINDOWS = [
    (40, EDGE_WINDOW, (1, 2, 4, 5)),
    (60, SHIFTED_WINDOW, (3, 0, 4)),
    (80, QUIET_WINDOW, (4, 0)),
    (100, TEN_WINDOW, (0, 3)),
    (254, NINE_WINDOW, (0, 4)),
]


# RING HISTORY

def ring_events(controls):
    """Write events per ring row, as (clk_bx edge, crossing or None for unknown data)."""
    count = len(controls)
    low = [bool(c & CONTROL_BX_RESET) for c in controls] + [False]
    events = {row: [] for row in range(m.RING_ROWS)}
    for edge in range(count):
        if edge > 0 and low[edge - 1] and not low[edge]:
            # the cleared capture register may be written to row 0 at the first edge out of reset
            events[0].append((edge, None))
        if not low[edge] and not low[edge + 1]:
            events[edge % m.RING_ROWS].append((edge + 1, edge))
    return events


def window_content(events, i):
    """Crossings whose hits rows i, i+1, i+2 hold when read; None when not known."""
    crossings = []
    for d in range(3):
        j = i + d
        history = events[j % m.RING_ROWS]
        before = [event for event in history if event[0] <= j + 1]
        after = [event for event in history if j + 1 < event[0] <= j + READ_HORIZON]
        if not before or before[-1][1] is None or after:
            return None
        crossings.append(before[-1][1])
    return crossings


# CASES

def build_case(count, configs, controls, style, seed, directed=()):
    rng = random.Random(seed)
    hits = hits_stream(rng, count, style)
    events = ring_events(controls)
    for crossing, window, _ in directed:
        hits[crossing:crossing + 3] = m.make_window(window)

    stimulus = ["%028x" % ((controls[i] << m.ROW_BITS) | hits[i]) for i in range(count)]

    table = [MAGIC, count, len(configs)] + [0] * (TABLE_OFFSET - 3)
    for index, (mask, config_format) in enumerate(configs):
        table[3 + index] = (config_format << 12) | mask
    statistics = {}
    for mask, config_format in configs:
        for i in range(count):
            crossings = window_content(events, i)
            if crossings is None:
                table.extend([INVALID] * BLOCK_STRIDE)
                continue
            block = m.group_block([hits[j] for j in crossings], i % m.RING_ROWS, mask, config_format)
            header = m.split_group_header(block[0])
            key = (config_format, header["format"], header["hit_count"])
            statistics[key] = statistics.get(key, 0) + 1
            table.extend(block + [0] * (BLOCK_STRIDE - len(block)))

    for crossing, _, config_ids in directed:
        if window_content(events, crossing) != [crossing, crossing + 1, crossing + 2]:
            raise ValueError("directed window at crossing %d is not readable" % crossing)
        for config_id in config_ids:
            table.append((config_id << 16) | crossing)
            table[DIRECTED_COUNT_WORD] += 1
    return stimulus, table, statistics


def schedule(count, bx_resets=(), core_resets=()):
    controls = [0] * count
    for start in list(INITIAL_BX_RESET) + [s + k for s in bx_resets for k in range(BX_RESET_CROSSINGS)]:
        controls[start] |= CONTROL_BX_RESET
    controls[0] |= CONTROL_CORE_RESET
    for start in core_resets:
        controls[start] |= CONTROL_CORE_RESET
    return controls


CASES = {
    "workload": dict(count=2400, configs=[(0x000, 0)], style="narrow", seed=11),
    "formats": dict(count=1000, configs=[(0x000, 0), (0x000, 1), (0x000, 2), (0x000, 3)],
                    style="wide", seed=12),
    "masks": dict(count=1000, configs=[(0xFFF, 0), (0x555, 1), (0x0F0, 0), (0x801, 3)],
                  style="wide", seed=13),
    "core_reset": dict(count=1200, configs=[(0x000, 0)], style="narrow", seed=14,
                       core_resets=(310, 400, 490, 580, 670, 760, 850, 940, 1030)),
    "bx_reset": dict(count=1200, configs=[(0x000, 0)], style="narrow", seed=15,
                     bx_resets=(300, 600, 907)),
    "both_resets": dict(count=1200, configs=[(0x000, 0), (0x3C0, 1)], style="wide", seed=16,
                        bx_resets=(400, 800), core_resets=(400, 800)),
    "dense_edges": dict(count=300, configs=DENSE_EDGE_CONFIGS, style="wide", seed=17,
                        directed=DENSE_EDGE_WINDOWS),
}


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write("// generated by model/group_cases.py\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    for name, case in CASES.items():
        controls = schedule(case["count"], case.get("bx_resets", ()), case.get("core_resets", ()))
        stimulus, table, statistics = build_case(case["count"], case["configs"], controls,
                                                 case["style"], case["seed"], case.get("directed", ()))
        write_hex(os.path.join(arguments.out, "group_%s_stimulus.hex" % name), stimulus)
        write_hex(os.path.join(arguments.out, "group_%s_expect.hex" % name),
                  ["%08x" % word for word in table])
        if arguments.verbose:
            print(name, sorted(statistics.items()))


if __name__ == "__main__":
    main()
