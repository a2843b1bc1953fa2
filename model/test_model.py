"""Reference model tests"""

import struct
from fractions import Fraction

import pytest

import make_vectors
import vaf_model as model
from vaf_model import (
    ERROR, FP32_ONE, OKAY, REGISTER_COMMIT_PENDING, REGISTER_CONTROL, REGISTER_DESCRIPTORS,
    REGISTER_STATUS, STATUS_FILL_ERROR, STATUS_IDLE, STATUS_MBIST_DONE, STATUS_MBIST_PASS,
    STATUS_MBIST_REFUSED, Crossbar, Entry, Memory, Read, Unit, convert, program,
)

MINUS_ONE = 0xBF800000


def element(type_code, code):
    width = model.ELEMENT_BYTES[type_code]
    return convert(type_code, 0, code.to_bytes(width, "little"))[0]


# Conversion corners

@pytest.mark.parametrize("type_code, code, expected", [
    (model.UNORM8, 0x00, 0x00000000),
    (model.UNORM8, 0xFF, FP32_ONE),
    (model.SNORM8, 0x00, 0x00000000),
    (model.SNORM8, 0x7F, FP32_ONE),
    (model.SNORM8, 0x81, MINUS_ONE),
    (model.SNORM8, 0x80, MINUS_ONE),
    (model.UNORM16, 0xFFFF, FP32_ONE),
    (model.SNORM16, 0x0000, 0x00000000),
    (model.SNORM16, 0x7FFF, FP32_ONE),
    (model.SNORM16, 0x8001, MINUS_ONE),
    (model.SNORM16, 0x8000, MINUS_ONE),
    (model.UINT8, 0xFF, 0x437F0000),
    (model.SINT8, 0xFF, MINUS_ONE),
    (model.SINT8, 0x80, 0xC3000000),
    (model.UINT16, 0xFFFF, 0x477FFF00),
    (model.SINT16, 0x8000, 0xC7000000),
    (model.SINT16, 0x0000, 0x00000000),
])
def test_integer_and_normalized_corners(type_code, code, expected):
    assert element(type_code, code) == expected


@pytest.mark.parametrize("half, expected", [
    (0x0000, 0x00000000),
    (0x8000, 0x80000000),
    (0x3C00, FP32_ONE),
    (0xBC00, MINUS_ONE),
    (0x0001, 0x33800000),
    (0x8001, 0xB3800000),
    (0x03FF, 0x387FC000),
    (0x0400, 0x38800000),
    (0x7BFF, 0x477FE000),
    (0x7C00, 0x7F800000),
    (0xFC00, 0xFF800000),
    (0x7E00, 0x7FC00000),
    (0x7C01, 0x7F802000),
    (0xFFFF, 0xFFFFE000),
])
def test_float16_corners(half, expected):
    assert element(model.FLOAT16, half) == expected


def test_float16_matches_struct_widening():
    for half in range(1 << 16):
        if (half >> 10) & 0x1F == 0x1F and half & 0x3FF:
            continue
        value = struct.unpack("<e", half.to_bytes(2, "little"))[0]
        widened = struct.unpack("<I", struct.pack("<f", value))[0]
        assert element(model.FLOAT16, half) == widened, hex(half)


@pytest.mark.parametrize("type_code", [9, 11, 12, 13, 14, 15])
def test_float32_and_reserved_pass_bits(type_code):
    raw = bytes.fromhex("0100807f" "ffffffff" "00000080" "01000000")
    assert convert(type_code, 3, raw) == (0x7F800001, 0xFFFFFFFF, 0x80000000, 0x00000001)


def test_missing_components():
    assert convert(model.UNORM8, 0, b"\xff\xff\xff\xff") == (FP32_ONE, 0, 0, FP32_ONE)
    assert convert(model.SINT16, 1, bytes.fromhex("ffff0100ffff")) == (MINUS_ONE, FP32_ONE, 0, FP32_ONE)
    assert convert(model.FLOAT16, 2, bytes.fromhex("003c00bc0000ffff")) == (FP32_ONE, MINUS_ONE, 0, FP32_ONE)


def test_10_10_10_2_layout():
    word = 1023 | (0 << 10) | (341 << 20) | (2 << 30)
    expected = (FP32_ONE, 0x00000000, 0x3EAAAAAB, 0x3F2AAAAB)
    for count in range(4):
        assert convert(model.UNORM10_10_10_2, count, word.to_bytes(4, "little") + b"\xff" * 12) == expected
    assert convert(model.UNORM10_10_10_2, 0, (1 << 30).to_bytes(4, "little")) == (0, 0, 0, 0x3EAAAAAB)
    assert convert(model.UNORM10_10_10_2, 0, (1 << 10).to_bytes(4, "little"))[1] == 0x3A802008


# Rounding

@pytest.mark.parametrize("quotient, expected", [
    (Fraction(1, 255), 0x3B808081),
    (Fraction(128, 255), 0x3F008081),
    (Fraction(254, 255), 0x3F7EFEFF),
    (Fraction(1, 65535), 0x37800080),
    (Fraction(32768, 65535), 0x3F000080),
    (Fraction(1, 1023), 0x3A802008),
    (Fraction(511, 1023), 0x3EFFBFF0),
    (Fraction(1, 3), 0x3EAAAAAB),
    (Fraction(1, 127), 0x3C010204),
    (Fraction(-126, 127), 0xBF7DFBF8),
    (Fraction(1, 32767), 0x38000100),
    (Fraction(-16384, 32767), 0xBF000100),
])
def test_rounding_of_quotients(quotient, expected):
    result = model.fp32_from_fraction(quotient)
    assert result == expected

    # Check that no neighbour lies nearer the exact quotient
    error = abs(model.fraction_from_fp32(result) - quotient)
    for neighbour in (result - 1, result + 1):
        assert abs(model.fraction_from_fp32(neighbour) - quotient) > error


def test_rounding_ties_to_even():
    ulp = Fraction(1, 1 << 23)
    assert model.fp32_from_fraction(1 + ulp / 2) == FP32_ONE
    assert model.fp32_from_fraction(1 + 3 * ulp / 2) == FP32_ONE + 2
    assert model.fp32_from_fraction(Fraction(1, 1 << 150)) == 0
    assert model.fp32_from_fraction(Fraction(3, 1 << 150)) == 2


def repeated_pattern(code, bits):
    """Round code / (2^bits - 1) the way the converter does, from the repeating pattern."""
    if code == 0:
        return 0
    if code == (1 << bits) - 1:
        return FP32_ONE
    stream = []
    while len(stream) < 2 * bits + 25:
        stream.extend((code >> (bits - 1 - index)) & 1 for index in range(bits))
    leading = stream.index(1)
    mantissa = int("".join(map(str, stream[leading + 1:leading + 24])), 2)
    if stream[leading + 24]:
        mantissa += 1
    exponent = 126 - leading
    if mantissa == 1 << 23:
        mantissa = 0
        exponent += 1
    return (exponent << 23) | mantissa


@pytest.mark.parametrize("type_code, bits", [(model.UNORM8, 8), (model.UNORM16, 16)])
def test_unorm_matches_repeated_pattern(type_code, bits):
    for code in range(1 << bits):
        assert element(type_code, code) == repeated_pattern(code, bits), hex(code)


def test_snorm_and_packed_fields_match_repeated_pattern():
    for code in range(1 << 8):
        signed = model.to_signed(code, 8)
        expected = MINUS_ONE if signed <= -127 else repeated_pattern(abs(signed), 7) | (0x80000000 if signed < 0 else 0)
        assert element(model.SNORM8, code) == expected, hex(code)
    for code in range(1024):
        assert convert(model.UNORM10_10_10_2, 0, code.to_bytes(4, "little"))[0] == repeated_pattern(code, 10)
    for code in range(4):
        assert convert(model.UNORM10_10_10_2, 0, (code << 30).to_bytes(4, "little"))[3] == repeated_pattern(code, 2)


# Banks and conflicts

def test_bank_mapping_and_fill_rotation():
    assert [model.bank_of(5, word) for word in range(8)] == [5, 6, 7, 0, 1, 2, 3, 4]
    assert model.row_of(5, 9) == 11
    buffer = model.LineBuffer()
    buffer.write_beat(5, 1, bytes(range(64)))
    assert buffer.banks[(8 + 5) % 8][11] == bytes(range(8))
    assert buffer.read(5, 15) == bytes(range(56, 64))


def crossing_entry(slot_a, slot_b, offset, size, second=None):
    read = Read(attr=0, address=offset, type_code=model.FLOAT32, count=size // 4 - 1, size=size,
                slot_a=slot_a, slot_b=slot_b, cross=offset + size > 128, offset=offset)
    return Entry(tag=0, last=True, reads=[read, second])


@pytest.mark.parametrize("slot_a, slot_b, offset, size, cycles", [
    (1, 0, 124, 8, 2),
    (9, 0, 124, 8, 2),
    (0, 1, 124, 8, 1),
    (2, 0, 121, 16, 2),
    (2, 0, 113, 16, 2),
    (2, 0, 124, 8, 1),
    (2, 0, 120, 16, 1),
])
def test_line_crossing_self_conflict(slot_a, slot_b, offset, size, cycles):
    assert len(model.read_phases(crossing_entry(slot_a, slot_b, offset, size))) == cycles


def test_two_lanes_share_a_row_and_split_on_another():
    same = Read(attr=1, address=8, type_code=model.FLOAT32, count=1, size=8, slot_a=4, offset=8)
    assert len(model.read_phases(crossing_entry(4, 0, 0, 16, same))) == 1
    other = Read(attr=1, address=8, type_code=model.FLOAT32, count=1, size=8, slot_a=12, offset=8)
    phases = model.read_phases(crossing_entry(4, 0, 0, 16, other))
    assert phases == [[(0, 4, 0), (0, 4, 1)], [(1, 12, 1)]]


# Coalescing and slots

def test_slot_order_from_reset():
    unit = Unit(2)
    for line in range(10):
        program(unit, 0, line << 7, 0, 0, model.UINT8, 0)
        unit.push_index(0, line)
    assert [slot for _, slot in unit.take_requests()] == [0, 3, 6, 1, 4, 7, 2, 5, 8, 11]


def test_crossing_conflict_from_reset():
    model.check_crossing_conflict()


def test_two_lanes_on_one_new_line():
    unit = Unit(2)
    program(unit, 0, 0x3000, 64, 0, model.FLOAT32, 3)
    program(unit, 1, 0x3000, 64, 16, model.FLOAT32, 3)
    unit.push_index(0, 0)
    assert unit.take_requests() == [(0x3000 >> 7, 0)]
    entry = unit.queue[0]
    assert entry.reads[0].slot_a == entry.reads[1].slot_a == 0
    assert unit.slots[0].count == 1


def test_streams_never_share_a_position():
    unit = Unit(2)
    memory = Memory(11)
    crossbar = Crossbar(unit, memory)
    for number in range(7):
        program(unit, number, 0x100000 * (number + 1), 12, 4 * number, model.FLOAT32, 2)
    program(unit, 7, 0x900000, 0, 0, model.UNORM8, 3)
    for index in range(200):
        unit.push_index(index, index)
        crossbar.serve(hold=index % 9)
        lines = unit.recent_lines()
        assert len(lines) == len(set(lines))
        unit.take_transfers()
    crossbar.drain()


def test_hit_on_line_with_outstanding_fill():
    unit = Unit(2)
    memory = Memory(13)
    program(unit, 0, 0x5000, 4, 0, model.UINT8, 3)
    unit.push_index(0, 1)
    unit.push_index(1, 2)
    assert len(unit.take_requests()) == 1
    assert unit.take_transfers() == []
    unit.fill(0, 1, memory.beat(0x5000 >> 7, 1))
    assert unit.take_transfers() == []
    unit.fill(0, 0, memory.beat(0x5000 >> 7, 0))
    assert [transfer.tag for transfer in unit.take_transfers()] == [1, 2]


def test_stray_and_repeated_beats():
    unit = Unit(2)
    memory = Memory(17)
    program(unit, 0, 0x6000, 0, 0, model.UINT8, 3)
    unit.push_index(0, 0)
    line, slot = unit.take_requests()[0]
    assert unit.fill(slot, 0, memory.beat(line, 0))
    assert not unit.fill(slot, 0, bytes(64))
    assert unit.read_register(REGISTER_STATUS)[1] & STATUS_FILL_ERROR
    assert unit.fill(slot, 1, memory.beat(line, 1))
    assert unit.take_transfers()[0].lanes[0][1] == convert(model.UINT8, 3, memory.read(0x6000, 4))
    assert not unit.fill(40, 1, bytes(64))


def test_index_without_enabled_descriptor():
    unit = Unit(2)
    unit.push_index(5, 0x1234)
    transfers = unit.take_transfers()
    assert len(transfers) == 1
    assert transfers[0].tag == 0x1234 and transfers[0].last
    assert transfers[0].lane_valid() == 0 and transfers[0].shader_data() == 0


def test_transfer_split_over_lanes():
    unit = Unit(2)
    memory = Memory(19)
    for number in (0, 2, 5):
        program(unit, number, 0x7000 + 64 * number, 0, 0, model.UINT8, 0)
    unit.push_index(0, 3)
    transfers = Crossbar(unit, memory).drain()
    assert [(transfer.lane_valid(), transfer.attributes(), transfer.last) for transfer in transfers] == [
        (0b11, 0x20, False), (0b01, 0x5, True)]


# Registers

def test_commit_and_write_during_pending_commit():
    unit = Unit(2)
    address = REGISTER_DESCRIPTORS + 16 * 3
    assert unit.write_register(address, 0x1000) == OKAY
    assert unit.write_register(address + 12, 0x109) == OKAY
    assert unit.read_register(REGISTER_COMMIT_PENDING) == (OKAY, 1 << 3)
    assert unit.read_register(REGISTER_STATUS)[1] & 0x4
    assert unit.read_register(address) == (OKAY, 0)
    assert unit.write_register(address, 0x2000) == ERROR
    assert unit.write_register(REGISTER_DESCRIPTORS + 16 * 4, 0x3000) == OKAY

    unit.vertex_boundary()
    assert unit.read_register(REGISTER_COMMIT_PENDING) == (OKAY, 0)
    assert unit.read_register(address) == (OKAY, 0x1000)
    assert unit.read_register(REGISTER_DESCRIPTORS + 16 * 4) == (OKAY, 0)


def test_register_errors_and_unmapped():
    unit = Unit(2)
    assert unit.read_register(0x000) == (OKAY, 0x56414602)
    assert Unit(1).read_register(0x000) == (OKAY, 0x56414601)
    assert unit.read_register(0x000, size=1) == (ERROR, 0)
    assert unit.read_register(0x0F0) == (OKAY, 0)
    assert unit.write_register(0x0F0, 5) == OKAY
    assert unit.read_register(REGISTER_CONTROL) == (OKAY, 0)
    program(unit, 0, 0x1000, 4, 0, model.UINT8, 0)
    unit.set_core_reset(True)
    assert unit.read_register(0x000) == (ERROR, 0)
    assert unit.write_register(REGISTER_DESCRIPTORS, 1) == ERROR
    unit.set_core_reset(False)
    assert unit.read_register(REGISTER_COMMIT_PENDING) == (OKAY, 0)
    assert unit.read_register(REGISTER_DESCRIPTORS + 12) == (OKAY, 0)


def test_invalidate_after_rewrite():
    model.check_invalidate()


def test_mbist_refused_while_busy_and_clears_lines():
    unit = Unit(2)
    memory = Memory(23)
    program(unit, 0, 0x8000, 0, 0, model.UINT8, 0)
    unit.push_index(0, 0)
    assert unit.write_register(REGISTER_CONTROL, 2) == OKAY
    assert unit.read_register(REGISTER_STATUS)[1] & STATUS_MBIST_REFUSED

    Crossbar(unit, memory).drain()
    assert unit.read_register(REGISTER_STATUS)[1] & STATUS_IDLE
    assert unit.recent_lines() == [0x8000 >> 7]
    unit.write_register(REGISTER_CONTROL, 2)
    status = unit.read_register(REGISTER_STATUS)[1]
    assert status & STATUS_MBIST_DONE and status & STATUS_MBIST_PASS
    assert unit.recent_lines() == []
    assert all(slot.free() for slot in unit.slots)


def test_mbist_flags_stuck_macros():
    unit = Unit(2)
    unit.stuck_macros = set(range(9))
    unit.write_register(REGISTER_CONTROL, 2)
    assert unit.read_register(0x00C) == (OKAY, 0x1FF)
    assert not unit.read_register(REGISTER_STATUS)[1] & STATUS_MBIST_PASS


@pytest.mark.parametrize("seed, lanes", [(1, 2), (2, 1), (3, 2), (4, 2)])
def test_random_traffic_against_memory(seed, lanes):
    model.check_random_traffic(seed, lanes)


# Conversion vectors

def test_vectors_file_is_current():
    lines = make_vectors.OUTPUT.read_text().splitlines()
    assert lines == make_vectors.build_vectors()
    assert len(lines) == 2048
    assert all(len(line) == 66 for line in lines)


def test_vectors_cover_every_format_and_agree_with_model():
    seen = set()
    for line in make_vectors.OUTPUT.read_text().splitlines():
        word = int(line, 16)
        type_code = word >> 260
        count = (word >> 256) & 0xF
        raw = ((word >> 128) & ((1 << 128) - 1)).to_bytes(16, "little")
        expected = word & ((1 << 128) - 1)
        components = convert(type_code, count, raw)
        assert expected == sum(value << (32 * index) for index, value in enumerate(components))
        seen.add((type_code, count))
    assert seen == {(type_code, count) for type_code in range(16) for count in range(4)}
