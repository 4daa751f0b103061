#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jodhpur_model as m
import top_cases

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
    table, statistics = block_table(hits, configs, events)

    for crossing, _, config_ids in directed:
        if window_content(events, crossing) != [crossing, crossing + 1, crossing + 2]:
            raise ValueError("directed window at crossing %d is not readable" % crossing)
        for config_id in config_ids:
            table.append((config_id << 16) | crossing)
            table[DIRECTED_COUNT_WORD] += 1
    return stimulus, table, statistics


def block_table(hits, configs, events):
    count = len(hits)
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
    return table, statistics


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


# OPERATING POINT
# The operating case replays group 0 of the top's workload case. The hits start
# at the crossing where the top's crossing count starts, so ring rows and header
# rows are the top's. Windows are offered from the clk_core cycle after the top
# dispatches them, and must be accepted in the cycle in which group 0 of the top
# accepts them. For the workload case the model's dispatch and accept edges are
# exactly those of release 1.1's top RTL. The partition bench's clk_core edges
# stand 0.56 of a cycle (4.1 ns) earlier against clk_bx than the top's, which
# the replay cannot remove and which moves no window.

OPERATING_MAGIC = 0x4F50
OPERATING_LATENCY = top_cases.DEFAULT_CONFIG["latency"]

# Top testbench clock edges in picoseconds
TOP_CORE_FIRST_RISE_PS = top_cases.CORE_FIRST_FALL_PS - top_cases.CORE_PERIOD_PS // 2
CORE_PERIOD_PS = top_cases.CORE_PERIOD_PS

# Partition testbench clock edges in picoseconds
BENCH_CORE_FIRST_RISE_PS = 3636
BENCH_BX_FIRST_RISE_PS = 13800

# A trigger bit of crossing i is written into the trigger FIFO at clk_bx edge
# i + 4, after the line capture, line, decoder and crossing counter registers.
TRIGGER_TO_FIFO_EDGES = 4

ACCEPT_TO_FIRST_WORD = 8             # accept edge to the edge that puts the header on group_data
READY_HOLD = 4                       # HOLD_COUNT of window_reader
BLOCK_RESERVE = 6                    # words that event_merger reserves in each receive FIFO
FRAME_RESERVE = 26
FRAME_RESERVE_LIMIT = 1024 - FRAME_RESERVE

# A frame leaves the frame buffer at the latest 120 cycles after the later of
# its dispatch plus 100 cycles and the frame before it (104 cycles on the uplink).
DRAIN_START_CYCLES = 100
DRAIN_FRAME_CYCLES = 120

# The last frame is merged well within this many cycles of its trigger entry
SETTLE_CYCLES = 5000


def top_dispatches(case, latency):
    """Return (dispatch edge, accept edge) of each trigger of a top case, in order.

    Edges are the clk_core rising edges of the top's testbench, counted from 0.
    The model follows the trigger FIFO's read side, the sequencer, the groups'
    trigger_ready, the receive FIFOs and the merger register by register. It
    leaves out the age and warm-up discards, commands and resets, and takes the
    frame buffer as always having room, so it serves only a case without them;
    the frame buffer's room is bounded below.
    """
    crossings = [i for i, bit in enumerate(case.trigger) if bit]
    lengths = []
    for i in crossings:
        k = i - case.epoch_start
        if m.warmup_discard(k, latency, k < 256):
            raise ValueError("trigger at crossing %d is discarded in the warm-up" % i)
        rows = [[m.group_row(case.hits[i - latency + r], g) for r in range(3)] for g in range(m.GROUPS)]
        lengths.append([len(m.group_block(rows[g], 0)) for g in range(m.GROUPS)])

    # The write pointer passes the two synchronizer stages at the second clk_core edge after the write
    seen = []
    for i in crossings:
        written = top_cases.rise_ps(i + TRIGGER_TO_FIFO_EDGES)
        seen.append((written - TOP_CORE_FIRST_RISE_PS) // CORE_PERIOD_PS + 2)

    popped = 0
    read_pop = False
    entry_valid = entry_prepared = entry_checked = False
    trigger_valid = dispatch_valid = False
    trigger_ready = True
    ready_count = 0
    receive_space_ok = True
    reserved = [0] * m.GROUPS
    fifo_count = [0] * m.GROUPS
    fifo_valid = [False] * m.GROUPS
    fifo_blocks = [[] for _ in range(m.GROUPS)]
    arriving = []                    # (group, first and last edge that writes a word)
    metadata_count = 0
    state = "IDLE"
    group_index = 0
    words_left = 0
    block_words = [0] * m.GROUPS
    dispatched = []
    accepted = []

    edge = seen[0] - 1
    while len(accepted) < len(crossings) or arriving or metadata_count or state != "IDLE":
        # VALUES BEFORE THE EDGE
        read_valid = popped < len(crossings) and seen[popped] < edge
        take_entry = read_valid and not entry_valid
        dispatch = entry_checked and not trigger_valid and receive_space_ok
        accept = trigger_valid and trigger_ready
        writes = [any(group == g and first <= edge <= last for group, first, last in arriving)
                  for g in range(m.GROUPS)]
        word_ready = state == "BLOCK" and fifo_valid[group_index]
        pops = [word_ready and g == group_index for g in range(m.GROUPS)]
        done = [pops[g] and words_left == 0 for g in range(m.GROUPS)]
        loads = [fifo_count[g] != 0 and (not fifo_valid[g] or pops[g]) for g in range(m.GROUPS)]
        frame_start = metadata_count != 0 and all(fifo_valid) and state in ("IDLE", "TRAILER")
        fits = all(words <= BLOCK_RESERVE for words in reserved)

        # SEQUENCER
        if read_valid and read_pop:
            popped += 1
        read_pop = take_entry
        entry_valid, entry_prepared, entry_checked = (take_entry or (entry_valid and not dispatch),
                                                      entry_valid and not dispatch,
                                                      entry_prepared and not dispatch)
        trigger_valid = dispatch or (trigger_valid and not trigger_ready)
        if dispatch:
            dispatched.append(edge)

        # GROUPS
        if accept:
            lengths_now = lengths[len(accepted)]
            accepted.append(edge)
            for g in range(m.GROUPS):
                first = edge + ACCEPT_TO_FIRST_WORD + 1
                if any(group == g and last >= first for group, _, last in arriving):
                    raise ValueError("group %d starts a block at clk_core edge %d before its last one ended" % (g, edge))
                arriving.append((g, first, first + lengths_now[g] - 1))
                fifo_blocks[g].append(lengths_now[g])
            ready_count = READY_HOLD
            trigger_ready = False
        elif not trigger_ready:
            if ready_count == 0:
                trigger_ready = True
            else:
                ready_count -= 1
        arriving = [item for item in arriving if item[2] > edge]

        # RECEIVE FIFOS AND RESERVATIONS
        for g in range(m.GROUPS):
            fifo_count[g] += int(writes[g]) - int(loads[g])
            fifo_valid[g] = loads[g] or (fifo_valid[g] and not pops[g])
            if dispatch_valid and not done[g]:
                reserved[g] += BLOCK_RESERVE
            elif not dispatch_valid and done[g]:
                reserved[g] -= BLOCK_RESERVE
            if done[g]:
                fifo_blocks[g].pop(0)
        receive_space_ok = fits

        # MERGER
        metadata_count += int(dispatch_valid) - int(frame_start)
        dispatch_valid = dispatch
        if frame_start:
            block_words = [fifo_blocks[g][0] - 1 for g in range(m.GROUPS)]
        if state == "HEADER":
            state = "BLOCK"
            group_index = 0
            words_left = block_words[0]
        elif state == "BLOCK":
            if word_ready and words_left == 0 and group_index == m.GROUPS - 1:
                state = "TRAILER"
            elif word_ready and words_left == 0:
                group_index += 1
                words_left = block_words[group_index]
            elif word_ready:
                words_left -= 1
        else:
            state = "HEADER" if frame_start else "IDLE"
        edge += 1
        if edge > seen[-1] + SETTLE_CYCLES:
            raise ValueError("the dispatch model has not settled by clk_core edge %d" % edge)

    check_frame_space(dispatched)
    return list(zip(dispatched, accepted))


def check_frame_space(dispatched):
    """Raise where the frame buffer could run out of room even with a slow uplink."""
    leaves = []
    for edge in dispatched:
        leaves.append(max(edge + DRAIN_START_CYCLES, leaves[-1] if leaves else 0) + DRAIN_FRAME_CYCLES)
    for edge in dispatched:
        held = sum(1 for start, leave in zip(dispatched, leaves) if start <= edge < leave)
        if held * FRAME_RESERVE > FRAME_RESERVE_LIMIT:
            raise ValueError("frame buffer may be full at clk_core edge %d" % edge)


def window_marks(case):
    """Return the crossings of the top case's trigger window marks (start, end)."""
    marks = {}
    for index, lines in case.events.items():
        for line in lines:
            if line >> 440 == top_cases.TAG_MARK:
                marks[line & 0xFF] = index
    return marks[top_cases.MARK_WINDOW_START], marks[top_cases.MARK_WINDOW_END]


def build_operating_case():
    case = top_cases.workload(m.LATEST_RELEASE)
    first = case.epoch_start
    hits = [m.group_row(row, 0) for row in case.hits[first:]]
    controls = schedule(len(hits))
    stimulus = ["%028x" % ((controls[i] << m.ROW_BITS) | hits[i]) for i in range(len(hits))]
    table, _ = block_table(hits, [(0x000, m.CONFIG_AUTO)], ring_events(controls))

    # Top edge n falls 0.56 cycles after bench edge n - 35, and a bench edge m is its cycle m + 1
    shift = top_cases.rise_ps(first) - BENCH_BX_FIRST_RISE_PS
    offset = round((BENCH_CORE_FIRST_RISE_PS + shift - TOP_CORE_FIRST_RISE_PS) / CORE_PERIOD_PS)
    crossings = [i - first - OPERATING_LATENCY for i, bit in enumerate(case.trigger) if bit]
    start, end = window_marks(case)
    lines = ["%04x%04x%04x%04x" % (OPERATING_MAGIC, len(crossings), start - first, end - first)]
    for (dispatch, accept), crossing in zip(top_dispatches(case, OPERATING_LATENCY), crossings):
        if table[TABLE_OFFSET + BLOCK_STRIDE * crossing] == INVALID:
            raise ValueError("window at crossing %d has no known content" % crossing)
        lines.append("%06x%06x%04x" % (dispatch + 2 - offset, accept + 1 - offset, crossing))
    return stimulus, table, lines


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

    stimulus, table, dispatches = build_operating_case()
    write_hex(os.path.join(arguments.out, "group_operating_stimulus.hex"), stimulus)
    write_hex(os.path.join(arguments.out, "group_operating_expect.hex"), ["%08x" % word for word in table])
    write_hex(os.path.join(arguments.out, "group_operating_dispatch.hex"), dispatches)


if __name__ == "__main__":
    main()
