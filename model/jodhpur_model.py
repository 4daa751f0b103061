STRAWS_PER_GROUP = 12
GROUPS = 4
BINS_PER_ROW = 8
ROW_BITS = 9 * STRAWS_PER_GROUP
RING_ROWS = 256
MAX_DATA_WORDS = 5

NO_HIT_RECORD = (31 << 8) | (31 << 3)

FORMAT_NONE = 0
FORMAT_SPARSE = 1
FORMAT_DENSE = 2

CONFIG_AUTO = 0
CONFIG_DENSE = 1
CONFIG_HEADER_ONLY = 2
CONFIG_AUTO_ALTERNATE = 3

FRAME_TYPE_IDLE = 0b00
FRAME_TYPE_EVENT = 0b10
FRAME_TYPE_REPLY = 0b11

FLAG_PARITY = 1 << 0
FLAG_AFTER_CORE_RESET = 1 << 1
FLAG_AFTER_BX_RESET = 1 << 2

COMMAND_COUNTER_RESET = 0b00
COMMAND_WRITE = 0b01
COMMAND_READ = 0b10
COMMAND_RESERVED = 0b11
COMMAND_PACKET_BITS = 33

LATENCY_MIN = 8
LATENCY_MAX = 200
AGE_LIMIT = 251

REGISTER_LATENCY = 0x00
REGISTER_FORMAT = 0x01
REGISTER_STRAW_MASK0 = 0x02
REGISTER_PARITY_ERRORS = 0x06

PARITY_COUNT_MAX = 0xFFFF

# Release 1.1 adds parity_errors at 0x06, which release 1.0 rejects. Release
# 2.0 gates clocks inside the block and is release 1.1 at every port.
RELEASES = ("1.0", "1.1", "2.0")
LATEST_RELEASE = "2.0"

RING_SLICES = ((0, 31), (31, 31), (62, 31), (93, 15))


# HIT ROWS

def straw_bins(row, straw):
    """Return (bins, ht) of one straw in a 108-bit hit row.

    bins is the 8-bit drift-time field (bit b is bin b), ht the high-threshold bit.
    """
    field = (row >> (9 * straw)) & 0x1FF
    return field & 0xFF, field >> 8


def make_row(straw_fields):
    """Build a 108-bit hit row from a dict or list of straw -> (bins, ht)."""
    items = straw_fields.items() if isinstance(straw_fields, dict) else enumerate(straw_fields)
    row = 0
    for straw, (bins, ht) in items:
        row |= ((bins & 0xFF) | ((ht & 1) << 8)) << (9 * straw)
    return row


def even_parity(value):
    """Return the bit that makes the number of ones in value plus that bit even."""
    return bin(value).count("1") & 1


def ring_words(row):
    """Split a 108-bit hit row into the four ring words with their parity bits.

    Returns [ring0, ring1, ring2, ring3]: three 32-bit words (data 30:0, parity
    31) and one 16-bit word (data 14:0, parity 15).
    """
    words = []
    for low, width in RING_SLICES:
        data = (row >> low) & ((1 << width) - 1)
        words.append(data | (even_parity(data) << width))
    return words


def row_from_ring_words(words):
    """Reassemble the 108-bit hit row from four ring words, ignoring parity."""
    row = 0
    for (low, width), word in zip(RING_SLICES, words):
        row |= (word & ((1 << width) - 1)) << low
    return row


def ring_parity_error(words):
    """Return 1 when any of the four ring words of a row fails its even-parity check."""
    return int(any(bin(word).count("1") & 1 for word in words))


# EDGE FINDER

def window_bins(rows, straw):
    """Return (bins24, ht3) of one straw over a window of three rows.

    rows are the hit rows of ring rows t, t+1 and t+2. Bin 8r+b of bins24 is
    bin b of window row r. Bit r of ht3 is the HT bit of window row r.
    """
    bins24 = 0
    ht3 = 0
    for r, row in enumerate(rows):
        bins, ht = straw_bins(row, straw)
        bins24 |= bins << (BINS_PER_ROW * r)
        ht3 |= ht << r
    return bins24, ht3


def make_window(straw_fields):
    """Build the three hit rows of a window from a dict of straw -> (bins24, ht3).

    The inverse of window_bins: bin 8r+b goes to bin b of window row r, bit r
    of ht3 to the HT bit of window row r.
    """
    rows = [0, 0, 0]
    for straw, (bins24, ht3) in straw_fields.items():
        for r in range(3):
            bins = (bins24 >> (BINS_PER_ROW * r)) & 0xFF
            ht = (ht3 >> r) & 1
            rows[r] |= (bins | (ht << 8)) << (9 * straw)
    return rows


def straw_record(bins24, ht3):
    """Return the 13-bit straw record {first, last, ht}, or None for a straw with no bin set.

    The HT bits alone never make a straw hit.
    """
    if bins24 == 0:
        return None
    first = (bins24 & -bins24).bit_length() - 1
    last = bins24.bit_length() - 1
    return (first << 8) | (last << 3) | (ht3 & 7)


def record_fields(record):
    """Split a 13-bit straw record into (first, last, ht)."""
    return record >> 8, (record >> 3) & 31, record & 7


def window_records(rows, mask=0):
    """Return the list of 12 records of a window, None for a straw that is not hit.

    A straw whose mask bit is 1 is cleared before the edge finder, so it is never hit.
    """
    records = []
    for straw in range(STRAWS_PER_GROUP):
        if (mask >> straw) & 1:
            records.append(None)
            continue
        records.append(straw_record(*window_bins(rows, straw)))
    return records


# FORMAT AND PACKING

def choose_format(config_format, hit_count):
    """Return the data format (FORMAT_NONE, FORMAT_SPARSE or FORMAT_DENSE) for a window."""
    config_format &= 3
    if config_format == CONFIG_DENSE:
        return FORMAT_DENSE
    if config_format == CONFIG_HEADER_ONLY:
        return FORMAT_NONE
    if hit_count == 0:
        return FORMAT_NONE
    if 17 * hit_count < 13 * STRAWS_PER_GROUP:
        return FORMAT_SPARSE
    return FORMAT_DENSE


def sparse_fields(records):
    """Return the (value, width) fields of the sparse format: straw number and record per hit straw."""
    fields = []
    for straw, record in enumerate(records):
        if record is None:
            continue
        fields.append((straw, 4))
        fields.append((record, 13))
    return fields


def dense_fields(records):
    """Return the (value, width) fields of the dense format: 12 records, NO_HIT_RECORD for a straw not hit."""
    return [(NO_HIT_RECORD if record is None else record, 13) for record in records]


def pack_fields(fields):
    """Pack (value, width) fields most significant bit first into 32-bit words, last word zero-padded."""
    total = 0
    bits = 0
    for value, width in fields:
        total = (total << width) | (value & ((1 << width) - 1))
        bits += width
    count = (bits + 31) // 32
    total <<= 32 * count - bits
    return [(total >> (32 * (count - 1 - i))) & 0xFFFFFFFF for i in range(count)]


def group_header(word_count, data_format, parity_flags, hit_count, row, hit_map):
    """Build the group header word.

    parity_flags bit 0 is window row t, bit 2 row t+2. row is the window row t.
    """
    return (((word_count & 7) << 29)
            | ((data_format & 3) << 27)
            | ((parity_flags & 7) << 24)
            | ((hit_count & 15) << 20)
            | ((row & 0xFF) << 12)
            | (hit_map & 0xFFF))


def split_group_header(word):
    """Return the group header fields as a dict."""
    return {
        "word_count": word >> 29,
        "format": (word >> 27) & 3,
        "parity": (word >> 24) & 7,
        "hit_count": (word >> 20) & 15,
        "row": (word >> 12) & 0xFF,
        "hit_map": word & 0xFFF,
    }


def group_block(rows, row, mask=0, config_format=CONFIG_AUTO, parity_flags=0):
    """Return the group block (header then data words) of one window.

    rows are the three 108-bit hit rows read from ring rows row, row+1 and
    row+2 (mod 256), as read, whatever their parity. parity_flags gives the
    parity error of each window row (bit 0 is row t).
    """
    records = window_records(rows, mask)
    hit_map = sum(1 << s for s, record in enumerate(records) if record is not None)
    hit_count = bin(hit_map).count("1")
    data_format = choose_format(config_format, hit_count)
    if data_format == FORMAT_SPARSE:
        data = pack_fields(sparse_fields(records))
    elif data_format == FORMAT_DENSE:
        data = pack_fields(dense_fields(records))
    else:
        data = []
    assert len(data) <= MAX_DATA_WORDS
    header = group_header(len(data), data_format, parity_flags, hit_count, row, hit_map)
    return [header] + data


def group_block_from_ring(ring_rows, row, mask=0, config_format=CONFIG_AUTO):
    """Return the group block from the ring words of the three window rows.

    ring_rows is a list of three lists of four ring words (as ring_words()
    gives them), which may carry parity errors.
    """
    rows = [row_from_ring_words(words) for words in ring_rows]
    parity_flags = sum(ring_parity_error(words) << r for r, words in enumerate(ring_rows))
    return group_block(rows, row, mask, config_format, parity_flags)


def group_row(top_row, group):
    """Return the 108-bit hit row of one group from a 432-bit top-level hit_data value."""
    return (top_row >> (ROW_BITS * group)) & ((1 << ROW_BITS) - 1)


def event_blocks(top_rows, row, masks=(0, 0, 0, 0), config_format=CONFIG_AUTO):
    """Return the four group blocks of a trigger.

    top_rows are the three 432-bit hit_data values held in ring rows row,
    row+1 and row+2; masks are straw_mask0 to straw_mask3.
    """
    return [group_block([group_row(top_row, g) for top_row in top_rows], row, masks[g], config_format)
            for g in range(GROUPS)]


def window_rows(k, latency):
    """Return the ring rows (t, t+1, t+2) of a trigger at crossing k with latency L."""
    t = (k - latency) % RING_ROWS
    return t, (t + 1) % RING_ROWS, (t + 2) % RING_ROWS


class LatencyRing:
    """One partition's ring: 256 rows of ring words, written by crossing row."""

    def __init__(self):
        self.words = [None] * RING_ROWS

    def write(self, row, hits):
        """Write a 108-bit hit row with correct parity to ring row row."""
        self.words[row % RING_ROWS] = ring_words(hits)

    def write_words(self, row, words):
        """Write four ring words as given (for parity error cases)."""
        self.words[row % RING_ROWS] = list(words)

    def window(self, row):
        """Return the ring words of rows row, row+1 and row+2; raise if one was never written."""
        result = []
        for r in range(3):
            words = self.words[(row + r) % RING_ROWS]
            if words is None:
                raise ValueError("ring row %d was never written" % ((row + r) % RING_ROWS))
            result.append(words)
        return result

    def block(self, row, mask=0, config_format=CONFIG_AUTO):
        """Return the group block of the window at row."""
        return group_block_from_ring(self.window(row), row, mask, config_format)


# CRC

def crc16_update(crc, value, width):
    """Shift width bits of value, most significant first, through CRC-16/CCITT-FALSE (poly 0x1021)."""
    for i in range(width - 1, -1, -1):
        bit = (value >> i) & 1
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_ccitt_false(data):
    """Return CRC-16/CCITT-FALSE (init 0xFFFF, no reflection, no final XOR) of a bytes object."""
    crc = 0xFFFF
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    return crc


def crc16_words(words, tail=None):
    """Return the frame CRC-16 over 32-bit words, then the 16-bit tail (trailer bits 31:16) if given."""
    crc = 0xFFFF
    for word in words:
        crc = crc16_update(crc, word, 32)
    if tail is not None:
        crc = crc16_update(crc, tail, 16)
    return crc


def crc8_update(crc, value, width):
    """Shift width bits of value, most significant first, through the CRC-8 (poly 0x07)."""
    for i in range(width - 1, -1, -1):
        bit = (value >> i) & 1
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc8(value, width=24):
    """Return the command CRC-8 (init 0, no reflection, no final XOR) of width bits of value."""
    return crc8_update(0, value, width)


# EVENT AND REPLY FRAMES

def frame_header(frame_type, word_count, crossing_number, trigger_number):
    """Build a frame header word."""
    return (((frame_type & 3) << 30)
            | ((word_count & 31) << 25)
            | ((crossing_number & 0xFFF) << 13)
            | (trigger_number & 0x1FFF))


def split_frame_header(word):
    """Return the frame header fields as a dict."""
    return {
        "type": word >> 30,
        "word_count": (word >> 25) & 31,
        "crossing_number": (word >> 13) & 0xFFF,
        "trigger_number": word & 0x1FFF,
    }


def trailer(lost, flags, crc):
    """Build a trailer word. flags is the 8-bit status field (bit 0 is status bit 16)."""
    return ((min(lost, 255) & 0xFF) << 24) | ((flags & 0xFF) << 16) | (crc & 0xFFFF)


def split_trailer(word):
    """Return the trailer fields as a dict."""
    return {"lost": word >> 24, "flags": (word >> 16) & 0xFF, "crc": word & 0xFFFF}


def lost_count(trigger_number, previous_number=None, after_core_reset=False, after_bx_reset=False):
    """Return the trailer's lost count of an event frame.

    previous_number is the trigger number of the previous event frame. The
    first frame after a bx reset counts its own trigger number; the first after
    a core reset counts 0. The specification does not order the two when both
    apply: this model gives the bx reset rule precedence.
    """
    if after_bx_reset:
        return min(trigger_number & 0x1FFF, 255)
    if after_core_reset or previous_number is None:
        return 0
    return min((trigger_number - previous_number - 1) % 8192, 255)


class FrameSequence:
    """Lost count and reset flags of successive event frames.

    Call core_reset() and bx_reset() when the reset is seen, and frame() for
    every event frame in uplink order.
    """

    def __init__(self):
        self.previous_number = None
        self.after_core_reset = True
        self.after_bx_reset = True

    def core_reset(self):
        """core_reset_n: the next frame carries status bit 17."""
        self.after_core_reset = True

    def bx_reset(self):
        """bx_reset_n: the next frame carries status bit 18."""
        self.after_bx_reset = True

    def frame(self, trigger_number):
        """Return (lost, after_core_reset, after_bx_reset) of the next event frame."""
        result = (lost_count(trigger_number, self.previous_number, self.after_core_reset,
                             self.after_bx_reset),
                  self.after_core_reset, self.after_bx_reset)
        self.previous_number = trigger_number
        self.after_core_reset = False
        self.after_bx_reset = False
        return result


def event_frame(crossing_number, trigger_number, blocks, lost, after_core_reset=False,
                after_bx_reset=False):
    """Return the words of an event frame.

    blocks is the list of four group blocks. The parity flag (status bit 16)
    is set from the group headers; lost is the trailer's lost count before
    saturation.
    """
    assert len(blocks) == GROUPS
    body = [word for block in blocks for word in block]
    word_count = len(body) + 2
    header = frame_header(FRAME_TYPE_EVENT, word_count, crossing_number, trigger_number)
    flags = 0
    if any(split_group_header(block[0])["parity"] for block in blocks):
        flags |= FLAG_PARITY
    if after_core_reset:
        flags |= FLAG_AFTER_CORE_RESET
    if after_bx_reset:
        flags |= FLAG_AFTER_BX_RESET
    tail = (min(lost, 255) << 8) | flags
    crc = crc16_words([header] + body, tail)
    return [header] + body + [trailer(lost, flags, crc)]


def reply_word(is_write, rejected, address, value):
    """Build word 0 of a reply frame."""
    return ((FRAME_TYPE_REPLY << 30)
            | (2 << 25)
            | ((1 if is_write else 0) << 24)
            | ((1 if rejected else 0) << 23)
            | ((address & 0x3F) << 17)
            | (value & 0xFFFF))


def reply_frame(is_write, rejected, address, value):
    """Return the two words of a reply frame."""
    word = reply_word(is_write, rejected, address, value)
    return [word, trailer(0, 0, crc16_words([word], 0))]


def check_frame_crc(words):
    """Return True when the CRC-16 in the last word matches the frame before it."""
    tail = words[-1] >> 16
    return crc16_words(words[:-1], tail) == (words[-1] & 0xFFFF)


def uplink_halves(words):
    """Return the 16-bit uplink halves of a word sequence, high half first."""
    halves = []
    for word in words:
        halves.append((word >> 16) & 0xFFFF)
        halves.append(word & 0xFFFF)
    return halves


# COMMAND PACKETS

def command_packet(command, address, data=0):
    """Return the 33-bit command packet {start, cmd, addr, data, crc} as an int."""
    payload = ((command & 3) << 22) | ((address & 0x3F) << 16) | (data & 0xFFFF)
    return (1 << 32) | (payload << 8) | crc8(payload, 24)


def command_bits(command, address, data=0):
    """Return the packet's bits in sending order, most significant first."""
    packet = command_packet(command, address, data)
    return [(packet >> i) & 1 for i in range(COMMAND_PACKET_BITS - 1, -1, -1)]


def decode_command_packet(packet):
    """Return (command, address, data) of a 33-bit packet, or None when start or CRC is wrong."""
    if (packet >> 32) != 1:
        return None
    payload = (packet >> 8) & 0xFFFFFF
    if crc8(payload, 24) != (packet & 0xFF):
        return None
    return payload >> 22, (payload >> 16) & 0x3F, payload & 0xFFFF


class DownlinkDecoder:
    """Command line decoder: hunts for a start bit, collects 33 bits, checks the CRC-8.

    Feed one bit of downlink_data[0] per crossing with step(). It returns
    (command, address, data) at the crossing of the last CRC bit of a good
    packet, else None. Reserved commands are returned too; the caller ignores them.
    """

    def __init__(self):
        self.shift = 0
        self.count = 0

    def step(self, bit):
        """Take the command bit of one crossing; return the decoded packet when one ends here."""
        if self.count == 0 and not bit:
            return None
        self.shift = (self.shift << 1) | (bit & 1)
        self.count += 1
        if self.count < COMMAND_PACKET_BITS:
            return None
        packet = self.shift
        self.shift = 0
        self.count = 0
        return decode_command_packet(packet)


# CONFIGURATION REGISTERS

class ConfigRegisters:
    """The configuration registers with their reset values and write rules.

    release selects the register map: "1.0" has the latency, format and four
    masks, "1.1" and "2.0" add parity_errors.
    """

    WIDTHS = {REGISTER_LATENCY: 8, REGISTER_FORMAT: 2}

    def __init__(self, release):
        if release not in RELEASES:
            raise ValueError("unknown release %r" % (release,))
        self.release = release
        self.reset()

    def reset(self):
        """Return every register to its reset value (core_reset_n)."""
        self.values = {REGISTER_LATENCY: 100, REGISTER_FORMAT: 0}
        for group in range(GROUPS):
            self.values[REGISTER_STRAW_MASK0 + group] = 0
        self.parity_errors = 0

    @property
    def counts_parity(self):
        return self.release != "1.0"

    def width(self, address):
        """Return the number of bits a register holds."""
        if address == REGISTER_PARITY_ERRORS:
            return 16
        return self.WIDTHS.get(address, STRAWS_PER_GROUP)

    def write(self, address, data):
        """Apply a write; return (rejected, value after the access).

        A latency outside 8 to 200 (compared at the full 16 bits of data) and
        any unmapped address are rejected. Bits above a register's width are
        dropped. A write of parity_errors sets it to 0, whatever the data.
        """
        if address == REGISTER_PARITY_ERRORS and self.counts_parity:
            self.parity_errors = 0
            return False, 0
        if address not in self.values:
            return True, 0
        if address == REGISTER_LATENCY and not LATENCY_MIN <= data <= LATENCY_MAX:
            return True, self.values[address]
        self.values[address] = data & ((1 << self.width(address)) - 1)
        return False, self.values[address]

    def read(self, address):
        """Return (rejected, value) of a read."""
        if address == REGISTER_PARITY_ERRORS and self.counts_parity:
            return False, self.parity_errors
        if address not in self.values:
            return True, 0
        return False, self.values[address]

    def count_blocks(self, blocks):
        """Add flagged group blocks to parity_errors, which stops at 0xFFFF."""
        if self.counts_parity:
            self.parity_errors = min(self.parity_errors + blocks, PARITY_COUNT_MAX)

    def edge(self, blocks=0, access=None):
        """One clk_core edge at which an access and a count of flagged blocks may meet.

        access is (is_write, address, data) or None. The access acts on the
        registers as they were before the edge, and the blocks are added
        after it: a read replies with the count before the edge, and a
        write of parity_errors clears it first, so it then holds the blocks
        of this edge. Returns (rejected, value) of the access, or None.
        """
        result = None
        if access is not None:
            is_write, address, data = access
            result = self.write(address, data) if is_write else self.read(address)
        self.count_blocks(blocks)
        return result

    def access(self, is_write, address, data=0):
        """Apply a write or read and return its reply frame."""
        if is_write:
            rejected, value = self.write(address, data)
        else:
            rejected, value = self.read(address)
        return reply_frame(is_write, rejected, address, value)

    @property
    def latency(self):
        return self.values[REGISTER_LATENCY]

    @property
    def format(self):
        return self.values[REGISTER_FORMAT]

    def straw_mask(self, group):
        """Return straw_mask of group 0 to 3."""
        return self.values[REGISTER_STRAW_MASK0 + group]


def flagged_blocks(blocks):
    """Return the number of group blocks whose header flags a parity error in any window row."""
    return sum(1 for block in blocks if split_group_header(block[0])["parity"])


# COUNTERS AND TRIGGER RULES

class CrossingCounters:
    """The three clk_bx counters, counted from the release of bx_reset_n.

    Call crossing() once per crossing, in order from crossing 0. It returns the
    trigger entry (crossing count, crossing number, trigger number, early) for
    a trigger bit, else None.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """bx_reset_n: clear all three counters."""
        self.count = 0
        self.crossing_number = 0
        self.trigger_number = 0
        self.early = True
        self.started = False
        self.pending_clear = False

    def crossing(self, trigger=False, counter_reset=False):
        """Advance to the next crossing; counter_reset marks the last CRC bit of a counter-reset command."""
        if self.started:
            self.count = (self.count + 1) % 4096
            if self.count == 256:
                self.early = False
            self.crossing_number = 0 if self.pending_clear else (self.crossing_number + 1) % 4096
        self.started = True
        self.pending_clear = counter_reset
        if not trigger:
            return None
        entry = (self.count, self.crossing_number, self.trigger_number, self.early)
        self.trigger_number = (self.trigger_number + 1) % 8192
        return entry

    @property
    def row(self):
        """Ring row of the current crossing."""
        return self.count % RING_ROWS


def warmup_discard(crossing_count, latency, early):
    """Return True when the warm-up rule discards a trigger: k < L + 3 before the first wrap."""
    return bool(early) and crossing_count < latency + 3


def age_discard(synchronized_count, crossing_count, latency):
    """Return True when the age rule discards a trigger: (w - t) mod 4096 > 251, t = (k - L) mod 4096."""
    t = (crossing_count - latency) % 4096
    return (synchronized_count - t) % 4096 > AGE_LIMIT


def gray(value):
    """Return the Gray code of value."""
    return value ^ (value >> 1)


def from_gray(code):
    """Return the binary value of a Gray code."""
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


# STIMULUS

def random_row(rng, occupancy, ht_probability=0.2, straws=None):
    """Return a random 108-bit hit row.

    Each straw in straws (all by default) is hit with probability occupancy
    and then has one to three bins set close together.
    """
    row = 0
    for straw in (range(STRAWS_PER_GROUP) if straws is None else straws):
        bins = 0
        if rng.random() < occupancy:
            start = rng.randrange(8)
            for _ in range(rng.randrange(1, 4)):
                bins |= 1 << min(7, start + rng.randrange(3))
        ht = 1 if rng.random() < ht_probability else 0
        row |= (bins | (ht << 8)) << (9 * straw)
    return row
