import binascii
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import jodhpur_model as m


def crc16_reference(words, tail_bytes=b""):
    data = b"".join(word.to_bytes(4, "big") for word in words) + tail_bytes
    return binascii.crc_hqx(data, 0xFFFF)


def crc8_by_division(value, width):
    remainder = value << 8
    for bit in range(width + 7, 7, -1):
        if (remainder >> bit) & 1:
            remainder ^= 0x107 << (bit - 8)
    return remainder


# CRC VECTORS

def test_crc16_check_value():
    assert m.crc16_ccitt_false(b"123456789") == 0x29B1


def test_crc16_empty_is_initial_value():
    assert m.crc16_ccitt_false(b"") == 0xFFFF


def test_crc16_words_match_bytewise_crc():
    words = [0x8C002005, 0x00000000, 0xDEADBEEF]
    assert m.crc16_words(words, 0x0102) == crc16_reference(words, b"\x01\x02")


def test_crc8_check_value():
    assert m.crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4


def test_crc8_single_bit():
    # x^8 mod (x^8 + x^2 + x + 1) = x^2 + x + 1
    assert m.crc8(1, 24) == 0x07


def test_crc8_matches_long_division():
    rng = random.Random(5)
    for _ in range(200):
        value = rng.getrandbits(24)
        assert m.crc8(value, 24) == crc8_by_division(value, 24)


# RING WORDS AND PARITY

def test_ring_words_parity():
    assert m.ring_words(1) == [0x80000001, 0, 0, 0]
    assert m.ring_words(3) == [0x00000003, 0, 0, 0]
    assert m.ring_words(1 << 93) == [0, 0, 0, 0x8001]
    assert m.ring_words(1 << 31) == [0, 0x80000001, 0, 0]
    row = (1 << 107) | (1 << 62)
    assert m.ring_words(row) == [0, 0, 0x80000001, 0xC000]


def test_ring_words_round_trip():
    rng = random.Random(1)
    for _ in range(50):
        row = rng.getrandbits(108)
        words = m.ring_words(row)
        assert m.row_from_ring_words(words) == row
        assert m.ring_parity_error(words) == 0
        words[2] ^= 1 << 7
        assert m.ring_parity_error(words) == 1


# EDGE FINDER

def test_straw_record_hand_worked():
    rows = [m.make_row({3: (1 << 5, 0)}), m.make_row({3: (1 << 2, 0)}), m.make_row({3: (0, 1)})]
    records = m.window_records(rows)
    # first bin 5 (row t), last bin 8 + 2 (row t+1), HT of row t+2 only
    assert records[3] == (5 << 8) | (10 << 3) | 0b100
    assert records[3] == 0x554
    assert all(record is None for s, record in enumerate(records) if s != 3)


def test_ht_alone_is_not_a_hit():
    rows = [m.make_row({0: (0, 1)}), m.make_row({0: (0, 1)}), m.make_row({0: (0, 1)})]
    assert m.window_records(rows)[0] is None
    block = m.group_block(rows, 7, config_format=m.CONFIG_DENSE)
    assert m.split_group_header(block[0])["hit_map"] == 0
    assert block[1] >> 19 == 0x1FF8


def test_no_hit_record_is_31_31_000():
    assert m.NO_HIT_RECORD == 0x1FF8
    assert m.record_fields(m.NO_HIT_RECORD) == (31, 31, 0)


# SPARSE

def test_sparse_one_straw():
    rows = [m.make_row({3: (1 << 5, 0)}), m.make_row({3: (1 << 2, 0)}), m.make_row({3: (0, 1)})]
    block = m.group_block(rows, 0x12)
    # count 1, sparse, h 1, row 0x12, map bit 3; entry 0x6554 placed at bits 31:15
    assert block == [0x28112008, 0x32AA0000]


def test_sparse_two_straws_across_a_word():
    rows = [m.make_row({0: (1, 0)}), 0, m.make_row({11: (0x80, 0)})]
    rows[0] |= m.make_row({11: (0, 1)})
    block = m.group_block(rows, 0xFF)
    # straw 0: record 0; straw 11: first 23, last 23, ht 001, entry 0x177B9
    assert block == [0x482FF801, 0x00005DEE, 0x40000000]


def test_sparse_nine_hits_fills_five_words():
    rows = [m.make_row({s: (1 << (s % 8), 0) for s in range(9)}), 0, 0]
    block = m.group_block(rows, 0)
    header = m.split_group_header(block[0])
    assert header["format"] == m.FORMAT_SPARSE
    assert header["word_count"] == 5
    assert header["hit_count"] == 9
    assert len(block) == 6
    assert block[5] & 0x7F == 0


# DENSE

def test_dense_empty_group():
    block = m.group_block([0, 0, 0], 0x40, config_format=m.CONFIG_DENSE)
    assert block[0] == 0xB0040000
    assert block[1] == 0xFFC7FE3F
    assert block[2] == 0xF1FF8FFC
    assert block[5] == 0x3FF1FF80
    assert len(block) == 6


def test_auto_ten_hits_is_dense():
    rows = [m.make_row({s: (0x81, 0) for s in range(10)}), 0, 0]
    block = m.group_block(rows, 3)
    header = m.split_group_header(block[0])
    assert header["format"] == m.FORMAT_DENSE
    assert header["word_count"] == 5
    assert header["hit_count"] == 10
    assert header["hit_map"] == 0x3FF
    record = (0 << 8) | (7 << 3)
    assert block[1] >> 19 == record
    assert block[5] == 0x3FF1FF80


def test_dense_all_straws_hit():
    rows = [0, m.make_row({s: (1 << 4, 1) for s in range(12)}), 0]
    block = m.group_block(rows, 0)
    record = (12 << 8) | (12 << 3) | 0b010
    bits = 0
    for _ in range(12):
        bits = (bits << 13) | record
    bits <<= 4
    expected = [(bits >> (32 * (4 - i))) & 0xFFFFFFFF for i in range(5)]
    assert block[1:] == expected
    assert block[0] == (5 << 29) | (2 << 27) | (12 << 20) | 0xFFF


# DIRECTED DENSE WINDOWS

import group_cases


def pack_records(records, width=13):
    bits = 0
    for record in records:
        bits = (bits << width) | record
    bits <<= 160 - width * len(records)
    return [(bits >> (32 * (4 - i))) & 0xFFFFFFFF for i in range(5)]


def test_make_window_inverts_window_bins():
    rows = m.make_window(group_cases.EDGE_WINDOW)
    for straw, fields in group_cases.EDGE_WINDOW.items():
        assert m.window_bins(rows, straw) == fields
    assert m.window_bins(rows, 1) == (0, 0b111)


EDGE_RECORDS = [0x0000, None, 0x17B8, 0x11B4, 0x0000, 0x085A, 0x0740, 0x0001, 0x00BF, 0x00B8, 0x1080, 0x0000]


def test_edge_window_records():
    rows = m.make_window(group_cases.EDGE_WINDOW)
    assert m.window_records(rows) == EDGE_RECORDS
    assert m.record_fields(EDGE_RECORDS[2]) == (23, 23, 0)
    assert m.record_fields(EDGE_RECORDS[3]) == (17, 22, 0b100)
    masked = m.window_records(rows, mask=0x080)
    assert masked[7] is None
    assert masked[0] == 0


def test_edge_window_ten_hits_dense():
    rows = m.make_window(group_cases.EDGE_WINDOW)
    block = m.group_block(rows, 40, mask=0x080)
    assert block[0] == (5 << 29) | (2 << 27) | (10 << 20) | (40 << 12) | 0xF7D
    records = [0x1FF8 if s in (1, 7) else record for s, record in enumerate(EDGE_RECORDS)]
    assert block[1:] == pack_records(records)
    assert block[1] == 0x0007FE2F


def test_edge_window_nine_hits_sparse():
    rows = m.make_window(group_cases.EDGE_WINDOW)
    block = m.group_block(rows, 40, mask=0x880)
    assert block[0] == (5 << 29) | (1 << 27) | (9 << 20) | (40 << 12) | 0x77D
    straws = [0, 2, 3, 4, 5, 6, 8, 9, 10]
    assert block[1:] == pack_records([(s << 13) | EDGE_RECORDS[s] for s in straws], width=17)
    assert block[5] & 0x7F == 0


def test_edge_window_dense_forced_and_header_only():
    rows = m.make_window(group_cases.EDGE_WINDOW)
    dense = m.group_block(rows, 40, config_format=m.CONFIG_DENSE)
    assert m.split_group_header(dense[0])["hit_count"] == 11
    assert dense[1:] == pack_records([0x1FF8 if record is None else record for record in EDGE_RECORDS])
    header_only = m.group_block(rows, 40, mask=0x004, config_format=m.CONFIG_HEADER_ONLY)
    assert header_only == [(10 << 20) | (40 << 12) | 0xFF9]


def test_shifted_window_unhit_records_straddle_words():
    rows = m.make_window(group_cases.SHIFTED_WINDOW)
    block = m.group_block(rows, 60, mask=0x004, config_format=m.CONFIG_AUTO_ALTERNATE)
    header = m.split_group_header(block[0])
    assert (header["format"], header["hit_count"], header["hit_map"]) == (m.FORMAT_DENSE, 10, 0xF7B)
    records = [0x0529, 0x0000, 0x1FF8, 0x0840, 0x03A2, 0x0F78, 0x10BC, 0x1FF8, 0x0C63, 0x0000, 0x0878, 0x0000]
    assert block[1:] == pack_records(records)


def test_quiet_window_ht_only():
    rows = m.make_window(group_cases.QUIET_WINDOW)
    assert m.group_block(rows, 80) == [80 << 12]
    dense = m.group_block(rows, 80, config_format=m.CONFIG_DENSE)
    assert dense[0] == (5 << 29) | (2 << 27) | (80 << 12)
    assert dense[1:] == pack_records([0x1FF8] * 12)


def test_ten_and_nine_hits_boundary():
    ten = m.group_block(m.make_window(group_cases.TEN_WINDOW), 100)
    assert ten[0] == (5 << 29) | (2 << 27) | (10 << 20) | (100 << 12) | 0x3FF
    assert ten[1] >> 19 == 0
    assert ten[5] == 0x3FF1FF80
    nine = m.group_block(m.make_window(group_cases.TEN_WINDOW), 100, mask=0x004,
                         config_format=m.CONFIG_AUTO_ALTERNATE)
    assert m.split_group_header(nine[0])["format"] == m.FORMAT_SPARSE
    assert len(nine) == 6


def test_nine_window_across_row_255():
    rows = m.make_window(group_cases.NINE_WINDOW)
    block = m.group_block(rows, 254)
    assert block[0] == (5 << 29) | (1 << 27) | (9 << 20) | (254 << 12) | 0xD7B
    records = m.window_records(rows)
    assert records[0] == 0 and records[5] == 0x17B8 and records[11] == 0x12A4
    straws = [0, 1, 3, 4, 5, 6, 8, 10, 11]
    assert block[1:] == pack_records([(s << 13) | records[s] for s in straws], width=17)


def test_dense_edges_case_lists_its_windows():
    root = os.path.join(os.path.dirname(__file__), "..")
    with open(os.path.join(root, "tests", "cases", "group_dense_edges_expect.hex")) as handle:
        words = [int(line, 16) for line in handle if not line.startswith("//")]
    count, configs = words[1], words[2]
    directed = words[16 + 6 * count * configs:]
    assert words[15] == len(directed) == 13
    assert [(word & 0xFFFF, word >> 16) for word in directed[:4]] == [(40, 1), (40, 2), (40, 4), (40, 5)]
    for word in directed:
        crossing, config_id = word & 0xFFFF, word >> 16
        mask = words[3 + config_id] & 0xFFF
        config_format = words[3 + config_id] >> 12
        window = next(w for c, w, _ in group_cases.DENSE_EDGE_WINDOWS if c == crossing)
        base = 16 + 6 * (config_id * count + crossing)
        block = m.group_block(m.make_window(window), crossing % 256, mask, config_format)
        assert words[base:base + len(block)] == block


# FORMAT SELECTION

def test_empty_group_auto_is_header_only():
    assert m.group_block([0, 0, 0], 0x21) == [0x00021000]
    assert m.group_block([0, 0, 0], 0x21, config_format=3) == [0x00021000]


def test_header_only_keeps_hit_map():
    rows = [m.make_row({1: (2, 0), 4: (8, 0)}), 0, 0]
    block = m.group_block(rows, 5, config_format=m.CONFIG_HEADER_ONLY)
    assert block == [(2 << 20) | (5 << 12) | 0x012]


def test_choose_format_boundaries():
    assert m.choose_format(0, 0) == m.FORMAT_NONE
    assert m.choose_format(0, 9) == m.FORMAT_SPARSE
    assert m.choose_format(0, 10) == m.FORMAT_DENSE
    assert m.choose_format(3, 1) == m.FORMAT_SPARSE
    assert m.choose_format(1, 0) == m.FORMAT_DENSE
    assert m.choose_format(2, 12) == m.FORMAT_NONE


# MASKS

def test_masked_straws_are_cleared():
    rows = [m.make_row({s: (1, 0) for s in range(12)}), 0, 0]
    block = m.group_block(rows, 0, mask=0xFFE)
    assert block == [0x28100001, 0x00000000]
    dense = m.group_block(rows, 0, mask=0xFFE, config_format=m.CONFIG_DENSE)
    assert dense[1] >> 19 == 0
    assert (dense[1] >> 6) & 0x1FFF == 0x1FF8
    assert m.group_block(rows, 0, mask=0xFFF) == [0]


# PARITY FLAGS

def test_parity_flags_from_ring():
    rows = [m.make_row({0: (1, 0)}), m.make_row({1: (1, 0)}), 0]
    ring = [m.ring_words(row) for row in rows]
    ring[1][3] ^= 0x0010
    ring[2][0] ^= 0x80000000
    block = m.group_block_from_ring(ring, 9)
    header = m.split_group_header(block[0])
    assert header["parity"] == 0b110
    assert block[0] >> 24 & 7 == 0b110


def test_latency_ring_window_wraps():
    ring = m.LatencyRing()
    for row in (254, 255, 0):
        ring.write(row, m.make_row({row % 12: (1, 0)}))
    block = ring.block(254)
    assert m.split_group_header(block[0])["hit_map"] == (1 << 2) | (1 << 3) | (1 << 0)
    with pytest.raises(ValueError):
        ring.block(255)


def test_window_rows():
    assert m.window_rows(10, 8) == (2, 3, 4)
    assert m.window_rows(2 + 8 + 252, 8) == (254, 255, 0)
    assert m.window_rows(3, 8) == (251, 252, 253)


# FRAMES

def test_event_frame_layout_and_crc():
    blocks = [[0x00005000], [0x00005000], [0x28112008, 0x32AA0000], [0x00005000]]
    frame = m.event_frame(0x123, 0x1ABC, blocks, lost=3)
    assert len(frame) == 7
    assert frame[0] == (0b10 << 30) | (7 << 25) | (0x123 << 13) | 0x1ABC
    assert frame[1:6] == [0x00005000, 0x00005000, 0x28112008, 0x32AA0000, 0x00005000]
    assert frame[6] >> 16 == 0x0300
    assert frame[6] & 0xFFFF == crc16_reference(frame[:6], b"\x03\x00")
    assert m.check_frame_crc(frame)


def test_event_frame_flags():
    blocks = [[0x01005000], [0], [0], [0]]
    frame = m.event_frame(0, 0, blocks, lost=300, after_bx_reset=True)
    fields = m.split_trailer(frame[-1])
    assert fields["lost"] == 255
    assert fields["flags"] == 0b101


def test_reply_frame():
    frame = m.reply_frame(True, False, 0x00, 50)
    assert frame[0] == 0xC5000032
    assert frame[1] >> 16 == 0
    assert frame[1] & 0xFFFF == crc16_reference([0xC5000032], b"\x00\x00")
    rejected_read = m.reply_frame(False, True, 0x3F, 0)
    assert rejected_read[0] == 0xC4FE0000


def test_uplink_halves():
    assert m.uplink_halves([0x12345678, 0]) == [0x1234, 0x5678, 0, 0]


def test_lost_count_rules():
    assert m.lost_count(10, 9) == 0
    assert m.lost_count(12, 9) == 2
    assert m.lost_count(1, 8190) == 2
    assert m.lost_count(600, 9) == 255
    assert m.lost_count(40, 9, after_core_reset=True) == 0
    assert m.lost_count(7, None, after_bx_reset=True) == 7
    assert m.lost_count(700, None, after_bx_reset=True) == 255


# COMMANDS AND REGISTERS

def test_command_packet_fields():
    packet = m.command_packet(m.COMMAND_WRITE, 0x01, 0x0002)
    assert packet >> 32 == 1
    payload = (0b01 << 22) | (0x01 << 16) | 0x0002
    assert (packet >> 8) & 0xFFFFFF == payload
    assert packet & 0xFF == crc8_by_division(payload, 24)
    bits = m.command_bits(m.COMMAND_WRITE, 0x01, 0x0002)
    assert len(bits) == 33
    assert bits[:3] == [1, 0, 1]
    assert m.decode_command_packet(packet) == (m.COMMAND_WRITE, 0x01, 0x0002)
    assert m.decode_command_packet(packet ^ 0x100) is None


def test_downlink_decoder_back_to_back_and_bad_crc():
    bad = m.command_bits(m.COMMAND_READ, 2)
    bad[-1] ^= 1
    stream = [0, 0] + m.command_bits(m.COMMAND_WRITE, 0, 50) + m.command_bits(m.COMMAND_READ, 0) + bad + [0]
    decoder = m.DownlinkDecoder()
    seen = [(i, decoder.step(bit)) for i, bit in enumerate(stream)]
    found = [(i, packet) for i, packet in seen if packet is not None]
    assert found == [(34, (m.COMMAND_WRITE, 0, 50)), (67, (m.COMMAND_READ, 0, 0))]


def test_config_registers():
    registers = m.ConfigRegisters("1.0")
    assert registers.read(0x00) == (False, 100)
    assert registers.write(0x00, 7) == (True, 100)
    assert registers.write(0x00, 201) == (True, 100)
    assert registers.write(0x00, 200) == (False, 200)
    assert registers.write(0x01, 0xFFFF) == (False, 3)
    assert registers.write(0x05, 0xFFFF) == (False, 0xFFF)
    assert registers.write(0x06, 1) == (True, 0)
    assert registers.read(0x3F) == (True, 0)
    registers.reset()
    assert registers.latency == 100 and registers.straw_mask(3) == 0


def test_release_switch_is_explicit():
    with pytest.raises(TypeError):
        m.ConfigRegisters()
    with pytest.raises(ValueError):
        m.ConfigRegisters("1.2")


# PARITY ERROR COUNT

def flagged_event(groups, row=40):
    """Four group blocks of one window, with a stored bit inverted in row t+1 of each group in groups."""
    rng = random.Random(row)
    blocks = []
    for group in range(m.GROUPS):
        ring = m.LatencyRing()
        for r in range(3):
            ring.write(row + r, m.random_row(rng, 0.5))
        if group in groups:
            words = ring.window(row)[1]
            words[group % 4] ^= 1 << 7
            ring.write_words(row + 1, words)
        blocks.append(ring.block(row))
    return blocks


def test_parity_errors_count_each_flagged_block():
    registers = m.ConfigRegisters("1.1")
    total = 0
    for groups in ((), (2,), (0, 3), (0, 1, 3), (0, 1, 2, 3)):
        blocks = flagged_event(groups)
        assert m.flagged_blocks(blocks) == len(groups)
        registers.count_blocks(m.flagged_blocks(blocks))
        total += len(groups)
        assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, total)
    assert total == 10


def test_parity_errors_flag_in_any_window_row():
    ring = [m.ring_words(m.make_row({3: (0x11, 1)})) for r in range(3)]
    for r in range(3):
        faulted = [list(words) for words in ring]
        faulted[r][0] ^= 0x80000000
        block = m.group_block_from_ring(faulted, 7)
        assert m.flagged_blocks([block, [0], [0], [0]]) == 1
    assert m.flagged_blocks([m.group_block_from_ring(ring, 7)] * 4) == 0


def test_parity_errors_saturate():
    registers = m.ConfigRegisters("1.1")
    registers.count_blocks(0xFFFC)
    registers.count_blocks(3)
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 0xFFFF)
    registers.count_blocks(4)
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 0xFFFF)
    assert registers.write(m.REGISTER_PARITY_ERRORS, 0) == (False, 0)
    registers.count_blocks(1)
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 1)


def test_parity_errors_write_clears_and_replies_zero():
    registers = m.ConfigRegisters("1.1")
    registers.count_blocks(9)
    for data in (0x0000, 0x0009, 0xFFFF):
        registers.count_blocks(5)
        frame = registers.access(True, m.REGISTER_PARITY_ERRORS, data)
        assert frame[0] == 0xC50C0000
        assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 0)
    assert registers.access(False, m.REGISTER_PARITY_ERRORS)[0] == 0xC40C0000


def test_parity_errors_write_meets_count():
    registers = m.ConfigRegisters("1.1")
    registers.count_blocks(17)
    for blocks in (1, 2, 3, 4):
        assert registers.edge(blocks, (True, m.REGISTER_PARITY_ERRORS, 0x1234)) == (False, 0)
        assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, blocks)


def test_parity_errors_read_meets_count():
    registers = m.ConfigRegisters("1.1")
    registers.count_blocks(5)
    assert registers.edge(3, (False, m.REGISTER_PARITY_ERRORS, 0)) == (False, 5)
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 8)
    registers.count_blocks(0xFFFF - 8 - 1)
    assert registers.edge(4, (False, m.REGISTER_PARITY_ERRORS, 0)) == (False, 0xFFFE)
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 0xFFFF)
    assert registers.edge(2) is None
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 0xFFFF)


def test_parity_errors_other_access_meets_count():
    registers = m.ConfigRegisters("1.1")
    registers.count_blocks(2)
    assert registers.edge(4, (True, m.REGISTER_FORMAT, 1)) == (False, 1)
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 6)


def test_parity_errors_reset():
    registers = m.ConfigRegisters("1.1")
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 0)
    registers.count_blocks(300)
    registers.write(m.REGISTER_LATENCY, 20)
    registers.reset()
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 0)
    assert registers.latency == 100
    registers.count_blocks(2)
    assert registers.read(m.REGISTER_PARITY_ERRORS) == (False, 2)


def test_parity_errors_map_by_release():
    old = m.ConfigRegisters("1.0")
    old.count_blocks(4)
    assert old.read(0x06) == (True, 0)
    assert old.write(0x06, 0) == (True, 0)
    new = m.ConfigRegisters("1.1")
    for address in (0x07, 0x08, 0x3F):
        assert new.read(address) == (True, 0)
        assert new.write(address, 0xFFFF) == (True, 0)
        assert new.access(False, address)[0] == m.reply_word(False, True, address, 0)
    for address in range(6):
        assert new.read(address) == old.read(address)


# COUNTERS AND TRIGGER RULES

def test_crossing_number_reset_command():
    counters = m.CrossingCounters()
    entries = []
    for k in range(8):
        entries.append(counters.crossing(trigger=True, counter_reset=(k == 4)))
    assert [entry[1] for entry in entries] == [0, 1, 2, 3, 4, 0, 1, 2]
    assert [entry[0] for entry in entries] == list(range(8))
    assert [entry[2] for entry in entries] == list(range(8))


def test_warmup_rule():
    assert m.warmup_discard(102, 100, True)
    assert not m.warmup_discard(103, 100, True)
    assert not m.warmup_discard(5, 100, False)


def test_age_rule():
    assert not m.age_discard(451, 300, 100)
    assert m.age_discard(452, 300, 100)
    assert not m.age_discard(5, 10, 100)
    assert not m.age_discard(7, 5, 8)
    assert not m.age_discard(248, 5, 8)
    assert m.age_discard(249, 5, 8)


def top_trigger_records(case):
    import top_cases
    return {(line >> 16) & 0xffffffff: line for line in case.lines() if line >> 440 == top_cases.TAG_TRIGGER}


def test_core_reset_refuses_triggers_sampled_low():
    # Refused wherever the pins sample core_reset_n low, either way only in
    # the first four crossings after the release
    import top_cases
    case = top_cases.Case("refusal", 1, m.LATEST_RELEASE)
    case.settle()
    case.until(case.epoch_start + 200)
    start = case.now
    assert_ps = case.reset(core=True, anchor=2, index=start + 1, core_cycles=33)
    release_ps = assert_ps + top_cases.CORE_PERIOD_PS * 33
    case.triggers(24)
    first_low = top_cases.first_rise_after(assert_ps)
    first_high = top_cases.first_rise_after(release_ps)
    assert start < first_low < first_high < first_high + top_cases.CORE_SHADOW_CROSSINGS < case.now
    records = top_trigger_records(case)
    for index in range(start, case.now):
        low = first_low <= index < first_high
        shadow = low or first_high <= index < first_high + top_cases.CORE_SHADOW_CROSSINGS
        assert case.core_reset_low(index) == low
        assert case.in_core_shadow(index) == shadow
        assert (records[index] >> 48) & 1 == int(low)
        assert (records[index] & 0xff == 0) == low


def test_core_reset_offset_keeps_clear_of_edges():
    import top_cases
    assert top_cases.edge_distance(top_cases.rise_ps(7)) == 0
    assert top_cases.edge_distance(top_cases.BX_PERIOD_PS * 7) == 0
    assert top_cases.edge_distance(top_cases.core_fall_after(0, 5)) == 0
    assert top_cases.edge_distance(top_cases.core_fall_after(0, 5) + top_cases.CORE_PERIOD_PS // 2) == 0
    case = top_cases.Case("offset", 1, m.LATEST_RELEASE)
    case.settle()
    index = case.now + 1
    fall = top_cases.core_fall_after(top_cases.rise_ps(index), 1)
    with pytest.raises(AssertionError):
        case.reset(core=True, anchor=1, index=index, clear=True)
    offset = next(offset for offset in range(1200, 7272, 2)
                  if min(top_cases.edge_distance(fall + offset),
                         top_cases.edge_distance(fall + offset + 40 * top_cases.CORE_PERIOD_PS)) >= 1200)
    assert_ps = case.reset(core=True, anchor=1, index=index, core_cycles=40, offset_ps=offset, clear=True)
    assert assert_ps == fall + offset
    line = case.events[index][-1]
    assert (line >> 2) & 1 == 1 and (line >> 48) & 0xffff == offset


def test_core_resets_across_triggers():
    import top_cases
    case = top_cases.reset_sweep_trigger(m.LATEST_RELEASE)
    clear = [line for lines in case.events.values() for line in lines
             if line >> 440 == top_cases.TAG_RESET and (line >> 2) & 1]
    lengths = sorted((line >> 32) & 0xffff for line in clear)
    assert len(clear) >= 52 and lengths.count(32) >= 16 and set(range(33, 61)) <= set(lengths)
    resets = [(assert_ps, release_ps) for assert_ps, release_ps in case.core_resets
              if top_cases.edge_distance(assert_ps) >= top_cases.EDGE_CLEARANCE_PS
              and top_cases.edge_distance(release_ps) >= top_cases.EDGE_CLEARANCE_PS]
    assert len(resets) == len(clear)

    # Releases in each twentieth of the clk_bx period clear of its edges, and
    # on both sides of a rising clk_core edge
    (low, high), (second_low, second_high) = top_cases.BX_PHASE_WINDOWS
    clear_length = high - low + second_high - second_low
    bins = set()
    for assert_ps, release_ps in resets:
        phase = top_cases.bx_phase(release_ps)
        position = phase - low if phase < high else high - low + phase - second_low
        bins.add(20 * position // clear_length)
    assert bins == set(range(20))
    core_phases = {(release_ps - top_cases.CORE_FIRST_FALL_PS) % top_cases.CORE_PERIOD_PS
                   for assert_ps, release_ps in resets}
    assert min(core_phases) < top_cases.CORE_PERIOD_PS // 2 < max(core_phases)

    # A trigger in every crossing from before the fall to past the shadow,
    # the frames after the shadow required, and none while frames drain
    records = top_trigger_records(case)
    for assert_ps, release_ps in resets:
        first_low = top_cases.first_rise_after(assert_ps)
        first_high = top_cases.first_rise_after(release_ps)
        after = first_high + top_cases.CORE_SHADOW_CROSSINGS
        assert all(case.trigger[first_low - 1:after + 1])
        assert not any(case.trigger[after + 4:after + top_cases.CORE_RESET_DRAIN])
        assert all((records[index] >> 48) & 1 for index in range(first_low, first_high))
        assert not any((records[index] >> 48) & 1 for index in range(first_high, after + 1))
        assert after in case.required
        assert not any(index in case.required for index in range(first_low - 1, after))


def test_gray_round_trip():
    for value in range(4096):
        assert m.from_gray(m.gray(value)) == value
        assert bin(m.gray(value) ^ m.gray((value + 1) % 4096)).count("1") == 1


def test_event_blocks_split_groups():
    top_rows = [m.make_row({0: (1, 0)}) << (108 * 2), 0, 0]
    blocks = m.event_blocks(top_rows, 4)
    assert [len(block) for block in blocks] == [1, 1, 2, 1]
    assert m.split_group_header(blocks[2][0])["hit_map"] == 1
    masked = m.event_blocks(top_rows, 4, masks=(0, 0, 1, 0))
    assert masked[2] == [0x00004000]


def test_frame_sequence():
    sequence = m.FrameSequence()
    assert sequence.frame(3) == (3, True, True)
    assert sequence.frame(4) == (0, False, False)
    assert sequence.frame(9) == (4, False, False)
    sequence.core_reset()
    assert sequence.frame(20) == (0, True, False)
    sequence.bx_reset()
    assert sequence.frame(2) == (2, False, True)


def test_group_cases_are_current(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(__file__), "..")
    subprocess.run([sys.executable, os.path.join(root, "model", "group_cases.py"), "--out", str(tmp_path)],
                   check=True)
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names
    for name in names:
        with open(os.path.join(root, "tests", "cases", name)) as committed:
            assert committed.read() == (tmp_path / name).read_text(), name


def test_top_cases_are_current(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(__file__), "..")
    subprocess.run([sys.executable, os.path.join(root, "model", "top_cases.py"), "--out", str(tmp_path)],
                   check=True, stdout=subprocess.DEVNULL)
    names = sorted(p.name for p in tmp_path.iterdir())
    assert len(names) == 12
    for name in names:
        with open(os.path.join(root, "tests", "cases", name)) as committed:
            assert committed.read() == (tmp_path / name).read_text(), name


def test_top_cases_release_1_0_differ_in_register_runs(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(__file__), "..")
    subprocess.run([sys.executable, os.path.join(root, "model", "top_cases.py"), "--release", "1.0",
                    "--out", str(tmp_path)], check=True, stdout=subprocess.DEVNULL)
    changed = []
    for path in sorted(tmp_path.iterdir()):
        with open(os.path.join(root, "tests", "cases", path.name)) as committed:
            if committed.read() != path.read_text():
                changed.append(path.name)
    assert changed == ["top_config.hex", "top_parity.hex"]


def test_top_cases_keep_their_folder(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(__file__), "..")
    script = os.path.join(root, "model", "top_cases.py")
    assert subprocess.run([sys.executable, script, "--release", "1.0"], capture_output=True).returncode != 0
    assert subprocess.run([sys.executable, script, "--release", "1.3"], capture_output=True).returncode != 0


def test_operating_case_is_current(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(__file__), "..")
    subprocess.run([sys.executable, os.path.join(root, "model", "group_cases.py"), "--out", str(tmp_path)],
                   check=True)
    for part in ("stimulus", "expect", "dispatch"):
        name = "group_operating_%s.hex" % part
        with open(os.path.join(root, "tests", "cases", name)) as committed:
            assert committed.read() == (tmp_path / name).read_text(), name


def test_operating_dispatches_match_the_top():
    # Dispatch and accept edges of the top's workload run on release 1.1's RTL:
    # the first trigger, and the only one that waits for receive FIFO room.
    import top_cases
    pairs = group_cases.top_dispatches(top_cases.workload(m.LATEST_RELEASE), 100)
    assert len(pairs) == 100
    assert pairs[0] == (1004, 1005)
    assert pairs[21:24] == [(3895, 3896), (3902, 3903), (3934, 3935)]
    for (dispatch, accept), (next_dispatch, next_accept) in zip(pairs, pairs[1:]):
        assert accept > dispatch and next_dispatch > accept and next_accept - accept >= 6


def test_release_2_0_is_release_1_1_at_the_ports(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(__file__), "..")
    script = os.path.join(root, "model", "top_cases.py")
    subprocess.run([sys.executable, script, "--release", "1.1", "--out", str(tmp_path)], check=True,
                   stdout=subprocess.DEVNULL)
    for path in sorted(tmp_path.iterdir()):
        with open(os.path.join(root, "tests", "cases", path.name)) as committed:
            assert committed.read() == path.read_text(), path.name
    assert m.ConfigRegisters("2.0").counts_parity
