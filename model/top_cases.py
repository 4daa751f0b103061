import argparse
import os
import random
import sys
from collections import deque

import jodhpur_model as model

LINE_HEX_DIGITS = 112

TAG_CROSSING = 0x01
TAG_TRIGGER = 0x02
TAG_VARIANT = 0x03
TAG_VARIANT_TAIL = 0x04
TAG_RESET = 0x05
TAG_MARK = 0x06
TAG_REPLY = 0x07
TAG_END = 0x08
TAG_START = 0x09
TAG_REPEAT = 0x0a
TAG_FAULT = 0x0b

MARK_WINDOW_START = 1
MARK_WINDOW_END = 2
MARK_BURST_CHECK = 3
MARK_AGE_CHECK = 4
MARK_SLOT_CHECK = 5
MARK_PARITY_CHECK = 6

MAX_VARIANTS = 4

# Bench clock placement in picoseconds: clk_bx rises at 12.5 ns + 25 ns * i
# (crossing line i) and clk_core falls at 4.637 ns + 7.272 ns * n.
BX_PERIOD_PS = 25000
BX_FIRST_RISE_PS = 12500
CORE_PERIOD_PS = 7272
CORE_FIRST_FALL_PS = 4637
INITIAL_RESET_PS = 500
SCAN_PERIOD_PS = 40000

CORE_SHADOW_CROSSINGS = 4
EDGE_CLEARANCE_PS = 1200    # core_reset_n change to any clock edge, where a case asks for it
REPLY_START_BOUND = 100     # crossings from the last CRC bit to the latest reply start
LIGHT_AMBIGUITY = 60        # crossings a trigger can wait for its frame with no backlog
PARITY_SETTLE = LIGHT_AMBIGUITY     # crossings from a trigger until its blocks are surely counted
FRAME_CROSSINGS = 26 * 2 * 2 * CORE_PERIOD_PS / BX_PERIOD_PS    # full frame on the uplink

AGE_FILL = 58
AGE_QUEUE = 10
AGE_WRITE_DELAY = 30
SWEEP_SPACING = 28
SWEEP_LENGTH = 60
SWEEP_TARGET_DELAY = 10

# Core resets across triggers: release phases after a rising clk_bx edge that
# keep clear of both clk_bx edges, and assertion offsets after a falling
# clk_core edge that keep clear of both clk_core edges
BX_PHASE_WINDOWS = ((EDGE_CLEARANCE_PS, BX_PERIOD_PS // 2 - EDGE_CLEARANCE_PS),
                    (BX_PERIOD_PS // 2 + EDGE_CLEARANCE_PS, BX_PERIOD_PS - EDGE_CLEARANCE_PS))
CORE_OFFSETS = tuple(start + 150 * step for start in (1250, 1250 + CORE_PERIOD_PS // 2) for step in range(8))
CORE_RESET_LENGTHS = [32] * 20 + list(range(33, 61)) + [61, 64, 70, 81, 96, 111, 128, 150, 200, 256, 333, 400]
CORE_RESET_SEARCH = 28      # clk_core falling edges tried for each assertion
CORE_RESET_DRAIN = 180      # crossings for the frames of one reset to leave, with room for two more

DEFAULT_CONFIG = {"latency": 100, "format": 0, "masks": (0, 0, 0, 0)}


def rise_ps(index):
    return BX_FIRST_RISE_PS + BX_PERIOD_PS * index


def first_rise_after(time_ps):
    return max(0, -(-(time_ps - BX_FIRST_RISE_PS) // BX_PERIOD_PS))


def core_fall_after(time_ps, count):
    first = (time_ps - CORE_FIRST_FALL_PS) // CORE_PERIOD_PS + 1
    return CORE_FIRST_FALL_PS + CORE_PERIOD_PS * (first + count)


def edge_distance(time_ps):
    """Distance from time_ps to the nearest edge, rising or falling, of clk_bx or clk_core."""
    bx = time_ps % (BX_PERIOD_PS // 2)
    core = (time_ps - CORE_FIRST_FALL_PS) % (CORE_PERIOD_PS // 2)
    return min(bx, BX_PERIOD_PS // 2 - bx, core, CORE_PERIOD_PS // 2 - core)


class Era:
    def __init__(self, generation, config, sure_start, ambiguity_start):
        self.generation = generation
        self.config = config
        self.sure_start = sure_start
        self.ambiguity_start = ambiguity_start


class Case:
    def __init__(self, name, seed, release, initial_bx_cycles=10, initial_core_cycles=40, drain_ns=3000,
                 shift_cycles=0):
        self.name = name
        self.release = release
        self.shift_cycles = shift_cycles
        self.rng = random.Random(seed)
        self.drain_ns = drain_ns
        self.initial_bx_cycles = initial_bx_cycles
        self.initial_core_cycles = initial_core_cycles

        self.hits = []
        self.trigger = []
        self.command_bit = []
        self.counter_reset = []
        self.burst = []
        self.required = set()       # crossings whose trigger must come out as a frame
        self.events = {}
        self.replies = {}

        self.command_queue = deque()
        self.command_plans = deque()
        self.decoder = model.DownlinkDecoder()
        self.registers = model.ConfigRegisters(release)
        self.unknown_registers = set()
        self.ambiguity_back = LIGHT_AMBIGUITY
        self.reply_bound = REPLY_START_BOUND
        self.next_generation = 1
        self.eras = [Era(0, dict(DEFAULT_CONFIG), 0, 0)]

        # Reset bookkeeping, in crossing indices and picoseconds
        released_from = INITIAL_RESET_PS + SCAN_PERIOD_PS * shift_cycles
        self.epoch_start = first_rise_after(released_from + BX_PERIOD_PS * initial_bx_cycles)
        self.bx_reset_spans = [(0, self.epoch_start)]
        self.core_resets = [(INITIAL_RESET_PS, released_from + CORE_PERIOD_PS * initial_core_cycles)]
        self.pending_core_resets = []

        self.hit_mode = "full"
        self.constant_hits = 0
        self.occupancy = 0.5
        self.zero_run = [0] * 48
        self.current_burst = 0
        self.planned_hits = {}
        self.faults = {}

        # Flagged group blocks since the last clear of parity_errors, as
        # (trigger crossing, blocks). The count is uncertain after a bx reset
        # that may have lost some of them.
        self.parity_log = []
        self.parity_uncertain = False

    # HITS
    def straw_bins(self):
        start = self.rng.randrange(8)
        bins = 0
        for _ in range(self.rng.randrange(1, 4)):
            bins |= 1 << min(7, start + self.rng.randrange(3))
        return bins

    def next_hits(self):
        if self.hit_mode == "constant":
            return self.constant_hits
        value = 0
        for straw in range(48):
            if self.hit_mode == "full":
                # Never three empty crossings in a row, so every window hits every straw
                empty = self.zero_run[straw] < 2 and self.rng.random() < 0.3
                if empty:
                    bins = 0
                elif self.rng.random() < 0.7:
                    bins = self.straw_bins()
                else:
                    bins = self.rng.randrange(1, 256)
            else:
                bins = self.straw_bins() if self.rng.random() < self.occupancy else 0
            self.zero_run[straw] = self.zero_run[straw] + 1 if bins == 0 else 0
            ht = 1 if self.rng.random() < 0.2 else 0
            value |= (bins | (ht << 8)) << (9 * straw)
        return value

    # POSITION
    @property
    def now(self):
        return len(self.hits)

    def in_bx_reset(self, index):
        return any(first <= index < start for first, start in self.bx_reset_spans)

    def epoch_of(self, index):
        starts = [start for first, start in self.bx_reset_spans if start <= index]
        return max(starts) if starts else None

    def k_of(self, index):
        start = self.epoch_of(index)
        return None if start is None or self.in_bx_reset(index) else index - start

    def in_core_shadow(self, index):
        time = rise_ps(index)
        return any(assert_ps <= time < release_ps + CORE_SHADOW_CROSSINGS * BX_PERIOD_PS
                   for assert_ps, release_ps in self.core_resets)

    def core_reset_low(self, index):
        """True when the pins sample core_reset_n low at crossing index, so a trigger there is refused.

        A trigger in the first CORE_SHADOW_CROSSINGS crossings after the
        release may be taken or refused (in_core_shadow).
        """
        time = rise_ps(index)
        return any(assert_ps <= time < release_ps for assert_ps, release_ps in self.core_resets)

    # EVENTS
    def add_event(self, index, line):
        self.events.setdefault(index, []).append(line)

    def reset(self, bx=False, core=False, anchor=255, bx_cycles=8, core_cycles=32, index=None, offset_ps=0,
              clear=False):
        """Schedule a reset at crossing index (default: the next one).

        anchor 255 asserts when that crossing's stimulus is driven, otherwise at
        the clk_core falling edge number anchor after its rising clk_bx edge.
        The assertion comes offset_ps later. With clear set, the bench checks
        that the core reset changes at least EDGE_CLEARANCE_PS from every edge
        of clk_bx and clk_core.
        """
        index = self.now if index is None else index
        if anchor == 255:
            assert_ps = BX_PERIOD_PS * index
        else:
            assert_ps = core_fall_after(rise_ps(index), anchor)
        assert_ps += offset_ps
        if clear:
            assert core and not bx
            for change in (assert_ps, assert_ps + CORE_PERIOD_PS * core_cycles):
                assert edge_distance(change) >= EDGE_CLEARANCE_PS, "core_reset_n changes at %d ps" % change
        line = (TAG_RESET << 440) | (int(bx) << 0) | (int(core) << 1) | (int(clear) << 2) | (anchor << 8) \
            | (bx_cycles << 16) | (core_cycles << 32) | (offset_ps << 48)
        self.add_event(index, line)
        if bx:
            if any(logged > index - PARITY_SETTLE for logged, blocks in self.parity_log):
                self.parity_uncertain = True
            release = assert_ps + BX_PERIOD_PS * bx_cycles
            self.bx_reset_spans.append((first_rise_after(assert_ps), first_rise_after(release)))
            self.epoch_start = first_rise_after(release)
        if core:
            release = assert_ps + CORE_PERIOD_PS * core_cycles
            self.core_resets.append((assert_ps, release))
            self.pending_core_resets.append(assert_ps)
        return assert_ps

    def fault(self, index, group, macro, bit):
        """Invert one stored bit of the ring word that crossing index writes into a macro of a group."""
        width = 16 if macro == 3 else 32
        pattern = model.ring_words(model.group_row(self.hits[index], group))[macro]
        self.faults.setdefault(index, []).append((group, macro, bit))
        self.add_event(index, (TAG_FAULT << 440) | width | (bit << 8) | (pattern << 32))

    def stored_words(self, index, group):
        """Return the four ring words of a group as stored for crossing index, faults included."""
        words = model.ring_words(model.group_row(self.hits[index], group))
        for fault_group, macro, bit in self.faults.get(index, []):
            if fault_group == group:
                words[macro] ^= 1 << bit
        return words

    def check_faults(self):
        """Each armed word must be written only by its own crossing, so that the fault lands once."""
        for index, faults in self.faults.items():
            for group, macro, bit in faults:
                pattern = model.ring_words(model.group_row(self.hits[index], group))[macro]
                for other in range(max(0, index - 4), min(len(self.hits), index + 5)):
                    for other_group in range(4):
                        words = model.ring_words(model.group_row(self.hits[other], other_group))
                        for other_macro, word in enumerate(words):
                            same_width = (other_macro == 3) == (macro == 3)
                            if (other, other_group, other_macro) != (index, group, macro) and same_width:
                                assert word != pattern, "fault pattern at %d is not unique" % index

    def mark(self, code, burst=0, minimum=0):
        self.mark_at(self.now, code, burst, minimum)

    def mark_at(self, index, code, burst=0, minimum=0):
        self.add_event(index, (TAG_MARK << 440) | code | (burst << 8) | (minimum << 16))

    # COMMANDS
    def command(self, command, address, data=0, bad_crc=False, reply="required", alternative=None):
        """Queue a packet; return the index of the crossing of its last CRC bit."""
        bits = model.command_bits(command, address, data)
        if bad_crc:
            bits[-1] ^= 1
        self.command_queue.extend(bits)
        end = self.now + len(self.command_queue) - 1
        self.command_plans.append({"end": end, "command": command, "address": address, "data": data,
                                   "bad_crc": bad_crc, "reply": reply, "alternative": alternative})
        return end

    def write(self, address, data, **options):
        return self.command(model.COMMAND_WRITE, address, data, **options)

    def read(self, address, **options):
        return self.command(model.COMMAND_READ, address, 0, **options)

    def config_now(self):
        if self.unknown_registers:
            return None
        values = self.registers.values
        return {"latency": values[model.REGISTER_LATENCY], "format": values[model.REGISTER_FORMAT],
                "masks": tuple(values[model.REGISTER_STRAW_MASK0 + g] for g in range(4))}

    def complete_packet(self, index, decoded):
        plan = self.command_plans.popleft()
        assert plan["end"] == index, "packet ended at %d, planned %d" % (index, plan["end"])
        if plan["bad_crc"] or decoded is None:
            assert decoded is None, "bad packet decoded"
            return
        command, address, data = decoded
        if command == model.COMMAND_COUNTER_RESET:
            self.counter_reset[index] = 1
            return
        if command == model.COMMAND_RESERVED:
            return
        is_write = command == model.COMMAND_WRITE
        mode = plan["reply"]
        if self.in_core_shadow(index):
            assert mode != "required", "packet %s ends while core_reset_n is seen" % plan
        from_bench = False
        if address == model.REGISTER_PARITY_ERRORS and self.registers.counts_parity:
            from_bench = self.settle_parity(index, is_write)
        if is_write:
            rejected, value = self.registers.write(address, data)
        else:
            rejected, value = self.registers.read(address)
        word = model.reply_word(is_write, rejected, address, value)
        alternative = word
        if plan["alternative"] is not None:
            alternative = model.reply_word(is_write, False, address, plan["alternative"])
        sets_generation = 0
        generation = 0
        if mode == "optional" and is_write:
            self.unknown_registers.add(address)
        elif is_write and not rejected:
            self.unknown_registers.discard(address)
            generation = self.next_generation
            self.next_generation += 1
            sets_generation = 1
            self.eras.append(Era(generation, self.config_now(), index + self.reply_bound,
                                 index - self.ambiguity_back))
        if mode == "none":
            return
        line = (TAG_REPLY << 440) | word | (alternative << 32) | (int(mode == "optional") << 64) \
            | (int(mode == "linked") << 65) | (sets_generation << 66) | (int(from_bench) << 67) \
            | (generation << 80)
        self.replies.setdefault(index, []).append(line)

    # PARITY ERROR COUNT
    def flagged_at(self, index):
        """Flagged group blocks of a trigger at crossing index, 0 when its frame is not sent."""
        latency = self.registers.latency
        k = self.k_of(index)
        if k is None or (k < 256 and k < latency + 3) or self.in_core_shadow(index) or index < latency:
            return 0
        blocks = 0
        for group in range(4):
            rows = [self.stored_words(index - latency + r, group) for r in range(3)]
            blocks += int(any(model.ring_parity_error(words) for words in rows))
        return blocks

    def settle_parity(self, index, is_write):
        """Bring parity_errors to the access at crossing index; True when only the bench can tell its value.

        Blocks of triggers older than PARITY_SETTLE crossings are counted, and
        later ones may or may not be.
        """
        settled = sum(blocks for logged, blocks in self.parity_log if logged <= index - PARITY_SETTLE)
        recent = [(logged, blocks) for logged, blocks in self.parity_log if logged > index - PARITY_SETTLE]
        self.registers.parity_errors = min(settled, model.PARITY_COUNT_MAX)
        unknown = self.parity_uncertain or bool(recent)
        if is_write:
            self.parity_log = recent
            self.parity_uncertain = bool(recent)
            return False
        return unknown

    # CROSSINGS
    def crossing(self, trigger=False):
        index = self.now
        while self.pending_core_resets and self.pending_core_resets[0] < rise_ps(index):
            self.pending_core_resets.pop(0)
            self.registers.reset()
            self.unknown_registers.clear()
            self.parity_log = []
            self.parity_uncertain = False
            self.eras.append(Era(self.next_generation, self.config_now(), index, index))
            self.next_generation += 1
        bit = self.command_queue.popleft() if self.command_queue else 0
        if index in self.planned_hits:
            self.hits.append(self.planned_hits.pop(index))
        else:
            self.hits.append(self.next_hits())
        self.trigger.append(1 if trigger else 0)
        self.command_bit.append(bit)
        self.counter_reset.append(0)
        self.burst.append(self.current_burst if trigger else 0)
        if trigger and self.registers.counts_parity:
            blocks = self.flagged_at(index)
            if blocks:
                self.parity_log.append((index, blocks))
        if self.in_bx_reset(index):
            self.decoder = model.DownlinkDecoder()
            for plan in self.command_plans:
                if plan["end"] - 32 <= index:
                    assert plan["reply"] in ("none", "optional"), "packet cut by bx_reset_n: %s" % plan
                    assert plan["end"] < self.epoch_start, "packet runs past bx_reset_n: %s" % plan
            while self.command_plans and self.command_plans[0]["end"] <= index:
                self.command_plans.popleft()
            return
        decoded = self.decoder.step(bit)
        if self.command_plans and self.command_plans[0]["end"] == index:
            self.complete_packet(index, decoded)
        else:
            assert decoded is None, "unplanned packet end at %d" % index

    def window(self, rows, latency):
        """Drive three planned hit rows from the next crossing on and trigger on them at latency."""
        first = self.now
        for r, row in enumerate(rows):
            self.planned_hits[first + r] = row
        self.until(first + latency)
        self.crossing(trigger=True)
        return first

    def settle(self, extra=2):
        """Wait until the last reset has ended and its shadow on clk_bx has passed."""
        last_core = max(release for assert_ps, release in self.core_resets)
        shadow_end = first_rise_after(last_core) + CORE_SHADOW_CROSSINGS
        self.until(max(self.now, self.epoch_start, shadow_end) + extra)

    def idle(self, count):
        for _ in range(count):
            self.crossing()

    def triggers(self, count, spacing=1):
        for _ in range(count):
            self.crossing(trigger=True)
            self.idle(spacing - 1)

    def until(self, index):
        while self.now < index:
            self.crossing()

    def finish_commands(self, extra=0):
        while self.command_queue:
            self.crossing()
        self.idle(extra)

    # EXPECTED FRAMES
    def variants(self, index):
        eras = [era for era in self.eras if era.ambiguity_start <= index]
        sure = None
        for position, era in enumerate(self.eras):
            if era.sure_start <= index:
                sure = position
        chosen = [self.eras[sure]] + [era for era in self.eras[sure + 1:] if era in eras]
        assert len(chosen) <= MAX_VARIANTS, "trigger at %d has %d possible settings" % (index, len(chosen))
        result = []
        for era in chosen:
            if era.config is None:
                raise AssertionError("trigger at %d while a register is unknown" % index)
            latency = era.config["latency"]
            if index - latency < 0:
                continue
            words = []
            for group in range(4):
                ring_rows = [self.stored_words(index - latency + r, group) for r in range(3)]
                words += model.group_block_from_ring(ring_rows, 0, era.config["masks"][group], era.config["format"])
            result.append((era.generation, latency, words))
        return result

    # OUTPUT
    def lines(self):
        assert not self.command_queue, "packets still queued at the end"
        self.check_faults()
        out = []
        crossings = len(self.hits)
        out.append((TAG_START << 440) | self.drain_ns | (crossings << 32) | (self.initial_bx_cycles << 64)
                   | (self.initial_core_cycles << 80) | (self.shift_cycles << 96))
        last_record = None
        repeat = None
        for index in range(crossings):
            downlink = (self.trigger[index] << 1) | self.command_bit[index]
            variants = None
            refused = 0
            required = int(index in self.required)
            if self.trigger[index]:
                refused = int(self.k_of(index) is not None and self.core_reset_low(index))
                variants = self.variants(index) if self.k_of(index) is not None and not refused else []

            # Identical crossings with the same expected blocks go out as one repeat line
            plain = index not in self.events and index not in self.replies and not self.counter_reset[index]
            same = index > 0 and self.hits[index] == self.hits[index - 1] \
                and (variants is None or (variants, self.burst[index], refused, required) == last_record)
            if plain and same and (repeat is None or repeat[0] == downlink):
                if repeat is None:
                    repeat = [downlink, 0]
                repeat[1] += 1
                continue
            if repeat is not None:
                out.append((TAG_REPEAT << 440) | (repeat[0] << 432) | repeat[1])
                repeat = None

            out += self.events.get(index, [])
            if variants is not None:
                last_record = (variants, self.burst[index], refused, required)
                out.append((TAG_TRIGGER << 440) | len(variants) | (self.burst[index] << 8) | (index << 16)
                           | (refused << 48) | (required << 49))
                for generation, latency, words in variants:
                    padded = words + [0] * (24 - len(words))
                    head = 0
                    tail = 0
                    for w in range(12):
                        head |= padded[w] << (384 - 32 * w)
                        tail |= padded[12 + w] << (384 - 32 * w)
                    out.append((TAG_VARIANT << 440) | generation | (latency << 16) | (len(words) << 24) | head)
                    out.append((TAG_VARIANT_TAIL << 440) | tail)
            out += self.replies.get(index, [])
            out.append((TAG_CROSSING << 440) | (self.counter_reset[index] << 434) | (downlink << 432)
                       | self.hits[index])
        if repeat is not None:
            out.append((TAG_REPEAT << 440) | (repeat[0] << 432) | repeat[1])
        out.append(TAG_END << 440)
        return out

    def write_file(self, directory):
        path = os.path.join(directory, "top_%s.hex" % self.name)
        with open(path, "w") as handle:
            handle.write("// Generated by model/top_cases.py\n")
            for line in self.lines():
                handle.write("%0*x\n" % (LINE_HEX_DIGITS, line))
        return path


# RUNS

def random_trigger_lines(case, start, count, span):
    return sorted(case.rng.sample(range(start, start + span), count))


# Straw A has bin 0 of row t only, B no bin, C hits but is masked: (A, B, C) per group
EMPTY_STRAW_LAYOUT = ((1, 2, 0), (4, 3, 5), (11, 10, 9), (0, 1, 11))


def empty_straw_rows(rng):
    """Three top hit rows with one bin-0 straw, one empty straw and one masked straw in every group."""
    rows = [0, 0, 0]
    for group, (straw_a, straw_b, straw_c) in enumerate(EMPTY_STRAW_LAYOUT):
        fields = {straw_a: (0x000001, 0b101), straw_b: (0, 0b111), straw_c: (rng.randrange(1, 1 << 24), 0b011)}
        for straw in range(model.STRAWS_PER_GROUP):
            if straw not in fields:
                fields[straw] = (rng.randrange(1, 1 << 24), rng.randrange(8))
        for r, row in enumerate(model.make_window(fields)):
            rows[r] |= row << (model.ROW_BITS * group)
    return rows


def check_empty_straw_blocks(rows, config_format):
    """Check the expected dense blocks field by field, apart from the model's packing."""
    masks = tuple(1 << straw_c for straw_a, straw_b, straw_c in EMPTY_STRAW_LAYOUT)
    for group, (straw_a, straw_b, straw_c) in enumerate(EMPTY_STRAW_LAYOUT):
        group_rows = [(row >> (model.ROW_BITS * group)) & ((1 << model.ROW_BITS) - 1) for row in rows]
        block = model.group_block(group_rows, 0, masks[group], config_format)
        header = model.split_group_header(block[0])
        assert header["format"] == model.FORMAT_DENSE and header["word_count"] == 5, header
        assert header["hit_count"] == 10, header
        assert header["hit_map"] == 0xfff & ~(1 << straw_b) & ~(1 << straw_c), header
        packed = 0
        for word in block[1:]:
            packed = (packed << 32) | word
        records = [(packed >> (160 - 13 * (s + 1))) & 0x1fff for s in range(model.STRAWS_PER_GROUP)]
        assert model.record_fields(records[straw_a]) == (0, 0, 0b101)
        assert model.record_fields(records[straw_b]) == (31, 31, 0)
        assert model.record_fields(records[straw_c]) == (31, 31, 0)
    return masks


def workload(release):
    """Full occupancy, N triggers at random crossings over N microseconds."""
    case = Case("workload", 101, release)
    triggers = 100
    span = 40 * triggers
    start = case.epoch_start + 250
    # The last frames must leave inside the window, so no trigger in its last 1.5 us
    chosen = set(random_trigger_lines(case, start, triggers, span - 60))

    # The crossing count wraps at 4096: triggers just after it are no warm-up
    wrap = case.epoch_start + 4096
    for forced in (wrap + 5, wrap + 60):
        if forced not in chosen:
            chosen.discard(max(chosen))
            chosen.add(forced)
    assert len(chosen) == triggers and max(chosen) < start + span - 60

    case.until(start)
    case.mark(MARK_WINDOW_START)
    while case.now < start + span:
        case.crossing(trigger=case.now in chosen)
    case.mark(MARK_WINDOW_END)
    case.idle(40)
    return case


def resets(release):
    """Each reset alone in mid-traffic, with an access in the first cycle after it."""
    case = Case("resets", 202, release, shift_cycles=8)
    case.hit_mode = "random"
    case.occupancy = 0.4
    case.settle()
    case.write(model.REGISTER_LATENCY, 40)
    case.finish_commands(130)
    case.triggers(6, spacing=9)
    case.idle(60)

    # bx_reset_n alone while frames wait in every store
    case.hit_mode = "full"
    case.current_burst = 1
    case.triggers(12)
    case.current_burst = 0
    case.hit_mode = "random"
    case.idle(2)
    case.reset(bx=True, bx_cycles=10)
    case.until(case.epoch_start)
    case.read(model.REGISTER_LATENCY)
    case.crossing(trigger=True)
    case.idle(41)
    case.crossing(trigger=True)                     # k = L + 2, warm-up
    case.crossing(trigger=True)                     # k = L + 3, first one taken
    case.finish_commands(10)
    case.triggers(8, spacing=11)
    case.idle(80)

    # core_reset_n alone while a full frame is on the uplink
    case.write(model.REGISTER_LATENCY, 60)
    case.finish_commands(45)
    case.write(model.REGISTER_FORMAT, 1)
    case.finish_commands(45)
    case.write(model.REGISTER_STRAW_MASK0 + 1, 0x00f)
    case.finish_commands(110)
    case.triggers(5, spacing=13)
    case.hit_mode = "full"
    case.triggers(10)
    case.hit_mode = "random"
    case.idle(14)
    assert_ps = case.reset(core=True, core_cycles=40)
    release_index = first_rise_after(assert_ps + CORE_PERIOD_PS * 40)
    case.until(release_index)
    case.read(model.REGISTER_LATENCY)
    case.crossing(trigger=True)
    case.idle(6)
    case.triggers(10, spacing=9)
    case.finish_commands(60)
    case.read(model.REGISTER_FORMAT)
    case.finish_commands(60)

    # Long resets with triggers and packets while they are low
    case.triggers(4, spacing=10)
    case.reset(bx=True, bx_cycles=60)
    case.idle(5)
    case.triggers(6, spacing=3)
    case.write(model.REGISTER_FORMAT, 2, reply="none")
    case.until(case.epoch_start)
    case.idle(110)
    case.triggers(5, spacing=10)
    case.idle(30)
    case.triggers(3, spacing=10)
    assert_ps = case.reset(core=True, core_cycles=200)
    case.idle(3)
    case.triggers(10, spacing=2)
    release_index = first_rise_after(assert_ps + CORE_PERIOD_PS * 200)
    case.until(release_index + 6)
    case.triggers(6, spacing=9)
    case.idle(40)

    # Both resets together in mid-traffic
    case.hit_mode = "full"
    case.triggers(8, spacing=2)
    case.hit_mode = "random"
    case.reset(bx=True, core=True, bx_cycles=12, core_cycles=50)
    case.until(case.epoch_start)
    case.crossing(trigger=True)
    case.idle(120)
    case.triggers(6, spacing=10)
    case.idle(60)

    # bx_reset_n asserted and released inside core_reset_n
    case.triggers(4, spacing=3)
    assert_ps = case.reset(core=True, core_cycles=300)
    case.idle(8)
    case.reset(bx=True, bx_cycles=20)
    case.until(case.epoch_start + 3)
    case.triggers(3, spacing=5)
    assert case.now < first_rise_after(assert_ps + CORE_PERIOD_PS * 300)
    case.settle()
    case.until(case.epoch_start + 110)
    case.triggers(4, spacing=12)
    case.idle(60)

    # bx_reset_n asserted inside core_reset_n and released after it
    case.triggers(4, spacing=3)
    assert_ps = case.reset(core=True, core_cycles=100)
    case.idle(10)
    case.reset(bx=True, bx_cycles=40)
    assert case.epoch_start > first_rise_after(assert_ps + CORE_PERIOD_PS * 100)
    case.settle()
    case.until(case.epoch_start + 110)
    case.triggers(4, spacing=12)
    case.idle(60)

    # The frame that carries bit 18 is lost to a core reset
    case.reset(bx=True, bx_cycles=10)
    case.until(case.epoch_start + 110)
    case.hit_mode = "full"
    case.crossing(trigger=True)
    case.idle(12)
    case.reset(core=True, core_cycles=40)
    case.hit_mode = "random"
    case.settle()
    case.triggers(4, spacing=12)
    case.idle(60)
    return case


def bx_phase(time_ps):
    """Time from the last rising clk_bx edge."""
    return (time_ps - BX_FIRST_RISE_PS) % BX_PERIOD_PS


def spread_phases(count):
    """count phases at the centres of equal steps across BX_PHASE_WINDOWS."""
    total = sum(high - low for low, high in BX_PHASE_WINDOWS)
    phases = []
    for step in range(count):
        position = total * (2 * step + 1) // (2 * count)
        for low, high in BX_PHASE_WINDOWS:
            if position < high - low:
                phases.append(low + position)
                break
            position -= high - low
    return phases


def core_reset_fall(after_ps, cycles, offset_ps, target):
    """Return the clk_core falling edge after after_ps whose reset releases nearest the clk_bx phase target.

    The assertion is offset_ps after the edge. Edges that would put either
    change of core_reset_n within EDGE_CLEARANCE_PS of a clock edge are
    skipped.
    """
    best = None
    for count in range(CORE_RESET_SEARCH):
        fall = core_fall_after(after_ps, count)
        changes = (fall + offset_ps, fall + offset_ps + CORE_PERIOD_PS * cycles)
        if min(edge_distance(change) for change in changes) < EDGE_CLEARANCE_PS:
            continue
        miss = abs(bx_phase(changes[1]) - target)
        miss = min(miss, BX_PERIOD_PS - miss)
        if best is None or miss < best[0]:
            best = (miss, fall)
    return best[1]


def core_reset_triggers(case):
    """core_reset_n alone, 32 to 400 clk_core cycles, with a trigger in every crossing across each reset.

    The releases are spread over the phases of clk_bx, and every change of
    core_reset_n keeps EDGE_CLEARANCE_PS from the edges of both clocks.
    """
    case.write(model.REGISTER_LATENCY, DEFAULT_CONFIG["latency"])
    case.finish_commands(110)
    case.until(case.epoch_start + 300)
    lengths = list(CORE_RESET_LENGTHS)
    case.rng.shuffle(lengths)
    targets = spread_phases(len(lengths))
    case.rng.shuffle(targets)
    for number, cycles in enumerate(lengths):
        # Assert on a falling clk_core edge after the first trigger, moved off
        # the edges by the offset
        offset = CORE_OFFSETS[number % len(CORE_OFFSETS)]
        fall = core_reset_fall(rise_ps(case.now), cycles, offset, targets[number])
        index = first_rise_after(fall) - 1
        anchor = (fall - core_fall_after(rise_ps(index), 0)) // CORE_PERIOD_PS
        assert_ps = case.reset(core=True, anchor=anchor, index=index, core_cycles=cycles, offset_ps=offset,
                               clear=True)
        assert assert_ps == fall + offset

        # Refused while low, either way in the shadow, taken after it
        release_index = first_rise_after(assert_ps + CORE_PERIOD_PS * cycles)
        end = release_index + case.rng.randrange(CORE_SHADOW_CROSSINGS + 1, CORE_SHADOW_CROSSINGS + 5)
        case.required.update(range(release_index + CORE_SHADOW_CROSSINGS, end))
        while case.now < end:
            case.crossing(trigger=True)
        case.idle(CORE_RESET_DRAIN)


def reset_sweep_trigger(release):
    """Minimum-length resets in each clk_core cycle of a trigger's way in, then core resets across triggers."""
    case = Case("reset_sweep_trigger", 303, release, initial_bx_cycles=8, initial_core_cycles=32)
    case.hit_mode = "random"
    case.occupancy = 0.04
    points = 32
    case.reply_bound = 12
    case.settle()
    case.write(model.REGISTER_LATENCY, 8)
    case.finish_commands(20)
    case.triggers(4, spacing=8)
    case.idle(30)
    for kind in ("bx", "core", "both"):
        if kind == "core":
            # The core reset brings back latency 100, so k must be past its warm-up
            case.until(case.epoch_start + 110)
        for point in range(points):
            case.crossing(trigger=True)
            case.reset(bx=kind != "core", core=kind != "bx", anchor=point, index=case.now - 1)
            case.idle(12)
            if kind == "bx":
                case.until(case.epoch_start + 12)
            elif kind == "core":
                case.settle()
            else:
                case.until(case.epoch_start + 1)
                case.write(model.REGISTER_LATENCY, 8)
                case.finish_commands(14)
            case.triggers(2, spacing=5)
            case.idle(45)
    case.idle(20)

    # Releases at spread phases with a trigger in every crossing
    core_reset_triggers(case)
    return case


def reset_sweep_config(release):
    """Minimum-length resets asserted in each clk_core cycle of a configuration handshake."""
    case = Case("reset_sweep_config", 404, release, initial_bx_cycles=8, initial_core_cycles=32)
    case.hit_mode = "random"
    case.occupancy = 0.3
    points = 32
    base = 0x5a5
    mask0 = model.REGISTER_STRAW_MASK0
    case.settle()
    case.write(mask0, base)
    case.finish_commands(8)
    for kind in ("bx", "core", "both"):
        for point in range(points):
            value = (0x101 * (point + 1) + (0x40 if kind == "bx" else 0)) & 0xfff
            end = case.write(mask0, value, reply="optional")
            case.reset(bx=kind != "core", core=kind != "bx", anchor=point, index=end)
            case.finish_commands(12)
            if kind != "core":
                case.until(case.epoch_start + 1)
            if kind == "bx":
                case.read(mask0, reply="linked", alternative=base)
                case.finish_commands(1)
                case.write(mask0, base)
                case.finish_commands(2)
            else:
                case.read(mask0)
                case.finish_commands(2)
    case.write(mask0, 0x003)
    case.finish_commands(110)
    case.triggers(4, spacing=12)
    case.idle(30)
    return case


def frame_buffer(release):
    """Full frame buffer and trigger bursts at latency 8 and 200, full occupancy."""
    case = Case("frame_buffer", 505, release, drain_ns=5000)
    case.settle()
    case.write(model.REGISTER_LATENCY, 8)
    case.finish_commands(30)

    # Fill the frame buffer faster than the uplink drains it
    case.ambiguity_back = 3000
    case.current_burst = 1
    case.triggers(80, spacing=7)
    case.current_burst = 2
    case.triggers(16)
    case.current_burst = 0
    case.idle(30)

    # Latency 200 while the buffer is still full, then a burst
    case.write(model.REGISTER_LATENCY, 200)
    case.finish_commands(120)
    case.current_burst = 3
    case.triggers(16)
    case.current_burst = 0
    case.idle(1500)

    # The same burst into an empty buffer
    case.ambiguity_back = LIGHT_AMBIGUITY
    case.current_burst = 4
    case.triggers(16)
    case.current_burst = 0
    case.idle(600)

    # Fill the buffer at latency 8 with triggers spaced wider than the merger
    # needs, so that the FIFO holds entries only while the buffer is full
    case.write(model.REGISTER_LATENCY, 8)
    case.finish_commands(110)
    case.ambiguity_back = 3000
    case.current_burst = 5
    case.triggers(AGE_FILL, spacing=9)

    # A queue waits behind the full buffer while latency 200 is written. Every
    # entry taken after the write is older than 256 crossings, and at most one
    # entry leaves per full frame on the uplink before that.
    case.current_burst = 6
    start = case.now
    queued = AGE_QUEUE
    case.triggers(queued, spacing=2)
    case.current_burst = 0
    case.idle(AGE_WRITE_DELAY)
    end = case.write(model.REGISTER_LATENCY, 200)
    latest_take = end + 3 + 2 * FRAME_CROSSINGS
    assert latest_take - (start + 2 * queued) + 200 < 500
    assert end + 3 - (start + 2 * queued) + 200 > 256
    taken_before = 2 + int((latest_take - start) // FRAME_CROSSINGS)
    case.mark_at(start, MARK_AGE_CHECK, burst=6, minimum=queued - taken_before)
    case.finish_commands(1400)
    case.ambiguity_back = LIGHT_AMBIGUITY
    case.triggers(4, spacing=40)
    case.idle(40)
    return case


def counter_reset(release):
    """Crossing-counter resets in mid-traffic at latency 200, triggers on both sides."""
    case = Case("counter_reset", 606, release)
    case.hit_mode = "random"
    case.occupancy = 0.04
    case.settle()
    case.write(model.REGISTER_LATENCY, 200)
    case.finish_commands(215)
    for period in range(10):
        end = case.command(model.COMMAND_COUNTER_RESET, period, 0x1234 * period & 0xffff)
        case.triggers(3, spacing=9)
        case.until(end - 1)
        case.triggers(4)
        case.idle(case.rng.randrange(40, 70))
        if period == 3:
            case.command(model.COMMAND_COUNTER_RESET, 0, 0, bad_crc=True)
        if period == 6:
            case.command(model.COMMAND_RESERVED, 0, 0x00ff)
        if period == 8:
            # A write, then a counter reset back to back while the uplink is busy
            case.hit_mode = "full"
            case.triggers(6)
            case.hit_mode = "random"
            case.write(model.REGISTER_STRAW_MASK0 + 2, 0x0f0)
            end = case.command(model.COMMAND_COUNTER_RESET, 1, 0)
            case.until(end - 2)
            case.triggers(4)
        case.finish_commands(case.rng.randrange(10, 30))
    case.idle(40)
    return case


def burst(release):
    """A burst of one trigger per crossing at full occupancy, paced by the merger."""
    case = Case("burst", 707, release, drain_ns=3000)
    case.idle(120)
    case.current_burst = 1
    length = 100
    case.triggers(length)
    case.current_burst = 0
    # Sixteen fill the FIFO, then the merger frees an entry at least every 32 clk_core cycles
    minimum = 16 + (length * BX_PERIOD_PS - 300000) // (32 * CORE_PERIOD_PS)
    case.mark(MARK_BURST_CHECK, burst=1, minimum=minimum)
    case.idle(40)
    case.current_burst = 2
    case.triggers(24, spacing=3)
    case.current_burst = 0
    case.idle(40)
    return case


def config(release):
    """Writes and reads with replies, rejected values, bad packets, writes with windows in flight."""
    case = Case("config", 808, release, drain_ns=3000)
    case.hit_mode = "random"
    case.occupancy = 0.5
    mask0 = model.REGISTER_STRAW_MASK0
    case.settle()
    for address in range(6):
        case.read(address)
    case.finish_commands(20)
    case.write(model.REGISTER_LATENCY, 57)
    case.finish_commands(110)
    case.triggers(4, spacing=10)

    # Rejected latency values keep 57
    for value in (7, 201, 0x0108, 0xffff):
        case.write(model.REGISTER_LATENCY, value)
        case.finish_commands(10)
    case.triggers(3, spacing=10)

    # Unmapped addresses, a bad CRC, a reserved command
    case.read(0x06)
    if release != "1.0":
        case.write(0x06, 0x1234)
        case.read(0x07)
        case.write(0x07, 0x0000)
    case.write(0x3f, 0x1234)
    case.write(model.REGISTER_LATENCY, 120, bad_crc=True)
    case.finish_commands(2)
    case.command(model.COMMAND_RESERVED, model.REGISTER_LATENCY, 150)
    case.finish_commands(8)
    case.read(model.REGISTER_LATENCY)
    case.finish_commands(110)
    case.triggers(3, spacing=10)

    # Every format, with masks and unused bits set
    case.write(mask0, 0xf0a5)
    case.finish_commands(2)
    case.write(mask0 + 3, 0x800)
    case.finish_commands(110)
    for form in (1, 2, 3, 0):
        case.write(model.REGISTER_FORMAT, form | 0xfffc)
        case.finish_commands(110)
        for occupancy in (0.0, 0.1, 0.3, 0.6, 1.0):
            case.occupancy = occupancy
            case.triggers(2, spacing=14)
    case.occupancy = 0.5

    # Back to back packets with the uplink idle
    case.write(mask0 + 1, 0x3c3)
    case.read(mask0 + 1)
    case.finish_commands(110)

    # Writes while windows are in flight and frames wait
    case.ambiguity_back = 400
    case.hit_mode = "full"
    case.current_burst = 1
    case.triggers(24)
    case.current_burst = 0
    case.hit_mode = "random"
    case.write(model.REGISTER_LATENCY, 9)
    case.idle(3)
    case.triggers(12, spacing=3)
    case.finish_commands(45)
    case.write(mask0 + 2, 0x777)
    case.triggers(10, spacing=2)
    case.finish_commands(45)
    case.write(model.REGISTER_FORMAT, 1)
    case.triggers(10, spacing=2)
    case.finish_commands(200)
    case.ambiguity_back = LIGHT_AMBIGUITY
    case.triggers(6, spacing=12)

    # A read while a backlog of full frames waits
    case.hit_mode = "full"
    case.current_burst = 2
    case.triggers(20)
    case.current_burst = 0
    case.read(mask0 + 2)
    case.finish_commands(40)
    case.read(model.REGISTER_FORMAT)
    case.finish_commands(60)

    # Back to back reads while full frames keep the uplink busy
    case.hit_mode = "full"
    start = case.now
    next_pair = start
    for pair in range(12):
        while case.now < next_pair:
            case.crossing(trigger=(case.now - start) % 20 == 0)
        case.read(model.REGISTER_FORMAT + pair % 5)
        case.read(model.REGISTER_FORMAT + (pair + 2) % 5)
        next_pair = case.now + 2 * model.COMMAND_PACKET_BITS + 8 + 3 * pair
    while case.command_queue:
        case.crossing(trigger=(case.now - start) % 20 == 0)
    case.hit_mode = "random"
    case.idle(1500)

    # Empty straw against a straw hit only in bin 0, dense and automatic
    rows = empty_straw_rows(case.rng)
    masks = check_empty_straw_blocks(rows, model.CONFIG_DENSE)
    check_empty_straw_blocks(rows, model.CONFIG_AUTO)
    for group, mask in enumerate(masks):
        case.write(mask0 + group, mask)
        case.finish_commands(2)
    for form in (1, 0, 3):
        case.write(model.REGISTER_FORMAT, form)
        case.finish_commands(110)
        case.window(rows, case.config_now()["latency"])
        case.idle(20)
        case.window(empty_straw_rows(case.rng), case.config_now()["latency"])
    case.idle(60)
    return case


def numbers(release):
    """Trigger numbers past 8191 and a lost count past 255, in header-only frames."""
    case = Case("numbers", 909, release, drain_ns=3000)
    case.settle()
    case.write(model.REGISTER_FORMAT, 2)
    case.finish_commands(110)
    case.hit_mode = "constant"
    case.constant_hits = sum(0x003 << (9 * straw) for straw in range(48))
    case.triggers(8600)
    case.idle(1400)

    # A bx reset, then a long core reset while triggers keep coming
    case.reset(bx=True, bx_cycles=10)
    case.until(case.epoch_start + 2)
    assert_ps = case.reset(core=True, core_cycles=1000)
    case.triggers(320)
    release_index = first_rise_after(assert_ps + CORE_PERIOD_PS * 1000)
    assert case.now > release_index + CORE_SHADOW_CROSSINGS
    case.idle(80)
    case.hit_mode = "random"
    case.occupancy = 0.3
    case.triggers(6, spacing=12)
    case.idle(40)
    return case


def crossing_count(release):
    """Triggers where the crossing count passes 2048 and wraps, then bx_reset_n after a window below the wrap."""
    case = Case("crossing_count", 1010, release)
    case.hit_mode = "random"
    case.occupancy = 0.3
    case.settle()

    # A latency write that puts the waiting window inside the warm-up
    case.write(model.REGISTER_LATENCY, 8)
    case.finish_commands(10)
    case.hit_mode = "full"
    latency = 62
    case.write(model.REGISTER_LATENCY, latency)
    case.idle(2)
    case.triggers(16)
    case.hit_mode = "random"
    case.finish_commands(150)

    for boundary in (2048, 4096):
        case.until(case.epoch_start + boundary - 8)
        case.triggers(10)
        case.idle(30)
        case.triggers(4, spacing=9)

    # The last window before bx_reset_n starts just below the wrap, so it is
    # young against the cleared count as well
    last_start = (case.now - 9 - case.epoch_start - latency) % 4096
    assert 4096 - 200 < last_start < 4096, last_start
    case.idle(60)
    case.reset(bx=True, bx_cycles=10)
    case.until(case.epoch_start + 110)
    case.triggers(4, spacing=10)
    case.idle(40)
    return case


def age_limit(release):
    """Triggers held behind a full frame buffer at latency 200, with ages around the limit and one past 256."""
    case = Case("age_limit", 1111, release, drain_ns=5000)
    case.settle()
    case.write(model.REGISTER_LATENCY, 200)
    case.finish_commands(110)
    case.until(case.epoch_start + 200 + 10)

    # Fill the frame buffer with full frames
    case.current_burst = 1
    case.triggers(AGE_FILL, spacing=9)

    # Triggers come a little faster than full frames leave, so each waits
    # longer than the one before until one is discarded. The ages at dispatch
    # sweep across the limit several times with a different phase each time.
    case.current_burst = 2
    start = case.now
    case.triggers(SWEEP_LENGTH, spacing=SWEEP_SPACING)

    # Two triggers take the next two dispatches, so the one behind them waits
    # about 63 crossings and reaches its dispatch at an age near 263. The last
    # comes later and takes that dispatch instead.
    case.idle(SWEEP_TARGET_DELAY)
    case.triggers(2, spacing=1)
    case.idle(24)
    case.triggers(1)
    case.current_burst = 0
    case.mark_at(start, MARK_SLOT_CHECK, burst=2, minimum=SWEEP_LENGTH)
    case.idle(80)
    return case


def parity(release):
    """One stored bit inverted in each ring macro, data and parity bits, at each window row."""
    case = Case("parity", 1313, release)
    case.hit_mode = "random"
    case.occupancy = 0.3
    case.settle()
    latency = DEFAULT_CONFIG["latency"]
    case.until(case.epoch_start + latency + 10)

    # Group, macro and bit of each fault. Bits 31 and 15 are parity bits.
    faults = [(0, 0, 5), (1, 1, 31), (2, 2, 17), (3, 3, 15), (1, 3, 2), (2, 0, 31)]
    for number, (group, macro, bit) in enumerate(faults):
        index = case.now + 2
        case.planned_hits[index] = case.rng.getrandbits(432)
        case.until(index + 1)
        case.fault(index, group, macro, bit)

        # The faulted row is read as window row 0, 1 or 2 in turn, and a later
        # trigger reads clean rows
        case.until(index - number % 3 + latency)
        case.crossing(trigger=True)
        case.idle(12)
        case.triggers(1)
        case.idle(12)
    case.mark(MARK_PARITY_CHECK, minimum=len(faults))
    case.idle(60)
    if release == "1.0":
        return case

    # COUNT OF FLAGGED BLOCKS
    # A row faulted in several groups flags that many blocks of every frame
    # that reads it, and three triggers in a row read it three times.
    parity_errors = model.REGISTER_PARITY_ERRORS
    case.read(parity_errors)
    case.finish_commands(10)
    row = fault_row(case, (0, 1, 2, 3))
    case.until(row - 2 + latency)
    case.triggers(3)
    case.idle(20)
    for groups in ((1, 3), (0, 1, 2)):
        row = fault_row(case, groups)
        case.until(row - 1 + latency)
        case.crossing(trigger=True)
        case.idle(20)
    case.triggers(1)
    case.idle(PARITY_SETTLE)
    case.read(parity_errors)
    case.finish_commands(10)

    # A write clears it, and a read right behind the write sees 0
    case.write(parity_errors, 0xbeef)
    case.read(parity_errors)
    case.finish_commands(10)
    row = fault_row(case, (2,))
    case.until(row + latency)
    case.crossing(trigger=True)
    case.idle(PARITY_SETTLE)
    case.read(parity_errors)
    case.finish_commands(10)

    # bx_reset_n alone while the blocks of a series of triggers are being
    # counted. Header-only frames and nearly empty rows keep the uplink short,
    # so that every frame counted has left before the read after the reset
    # is answered.
    case.write(model.REGISTER_FORMAT, 2)
    case.finish_commands(110)
    case.occupancy = 0.0
    flagged_series(case, latency)
    case.reset(bx=True, bx_cycles=8)
    case.until(case.epoch_start)
    case.read(parity_errors)
    case.finish_commands(10)

    # core_reset_n alone in the same place, then the first read after it
    case.until(case.epoch_start + latency + 10)
    row = fault_row(case, (3,))
    case.until(row + latency)
    case.crossing(trigger=True)
    case.idle(PARITY_SETTLE)
    flagged_series(case, latency)
    assert_ps = case.reset(core=True, core_cycles=32)
    case.until(first_rise_after(assert_ps + CORE_PERIOD_PS * 32))
    case.read(parity_errors)
    case.finish_commands(10)
    case.occupancy = 0.3
    row = fault_row(case, (1, 2))
    case.until(row + latency)
    case.crossing(trigger=True)
    case.idle(PARITY_SETTLE)
    case.read(parity_errors)
    case.finish_commands(40)
    return case


def flagged_series(case, latency, rows=4, triggers=4):
    """Rows faulted in all four groups, 3 crossings apart, and a trigger on each of the first few.

    Each trigger reads its row as window row 1. Returns after the crossing
    that follows the last trigger by one.
    """
    faulted = [fault_row(case, (0, 1, 2, 3), sparse=True) for _ in range(rows)]
    for row in faulted[:triggers]:
        case.until(row - 1 + latency)
        case.crossing(trigger=True)
    case.idle(1)


def fault_row(case, groups, sparse=False):
    """Plan a hit row two crossings ahead with one stored bit inverted in each of groups; return its crossing.

    A sparse row holds four bits in each faulted macro only, which still
    makes the faulted words unique.
    """
    index = case.now + 2
    macros = [case.rng.randrange(4) for group in groups]
    if sparse:
        hits = 0
        for group, macro in zip(groups, macros):
            low, width = model.RING_SLICES[macro]
            for bit in case.rng.sample(range(width), 4):
                hits |= 1 << (model.ROW_BITS * group + low + bit)
    else:
        hits = case.rng.getrandbits(432)
    case.planned_hits[index] = hits
    case.until(index + 1)
    for group, macro in zip(groups, macros):
        case.fault(index, group, macro, case.rng.randrange(16 if macro == 3 else 32))
    return index


RUNS = [workload, resets, reset_sweep_trigger, reset_sweep_config, frame_buffer, counter_reset, burst, config,
        numbers, crossing_count, age_limit, parity]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default=model.LATEST_RELEASE, choices=model.RELEASES)
    parser.add_argument("--out", help="folder for the case files (latest release: tests/cases)")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    # The latest release's cases are the committed ones, and no other release
    # may overwrite them
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = arguments.out
    if directory is None:
        if arguments.release != model.LATEST_RELEASE:
            parser.error("--out is needed for release %s" % arguments.release)
        directory = os.path.join(root, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for run in RUNS:
        if arguments.names and run.__name__ not in arguments.names:
            continue
        case = run(arguments.release)
        path = case.write_file(directory)
        print("%s: %d crossings, %d triggers, %d bytes" % (path, len(case.hits), sum(case.trigger),
                                                          os.path.getsize(path)))


if __name__ == "__main__":
    main()
