"""Poyang-VAF reference model"""

import random
import sys
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

LINE_BYTES = 128
BEAT_BYTES = 64
WORD_BYTES = 8
BANK_COUNT = 8
SLOT_COUNT = 64
RECENT_LINES = 16
DESCRIPTOR_COUNT = 16
OUTPUT_CREDITS = 6
ADDRESS_MASK = (1 << 48) - 1
LINE_MASK = (1 << 41) - 1
FP32_ONE = 0x3F800000

UNORM8 = 0
SNORM8 = 1
UINT8 = 2
SINT8 = 3
UNORM16 = 4
SNORM16 = 5
UINT16 = 6
SINT16 = 7
FLOAT16 = 8
FLOAT32 = 9
UNORM10_10_10_2 = 10

ELEMENT_BYTES = [1, 1, 1, 1, 2, 2, 2, 2, 2, 4, 4, 4, 4, 4, 4, 4]

OKAY = "OKAY"
ERROR = "ERROR"

REGISTER_ID = 0x000
REGISTER_CONTROL = 0x004
REGISTER_STATUS = 0x008
REGISTER_MBIST_FAIL = 0x00C
REGISTER_COMMIT_PENDING = 0x010
REGISTER_DESCRIPTORS = 0x100

STATUS_IDLE = 1 << 0
STATUS_INVALIDATE_BUSY = 1 << 1
STATUS_COMMIT_BUSY = 1 << 2
STATUS_MBIST_BUSY = 1 << 3
STATUS_MBIST_DONE = 1 << 4
STATUS_MBIST_PASS = 1 << 5
STATUS_MBIST_REFUSED = 1 << 6
STATUS_FILL_ERROR = 1 << 7
STATUS_STICKY = STATUS_MBIST_DONE | STATUS_MBIST_REFUSED | STATUS_FILL_ERROR


# Format conversion

def fp32_from_fraction(value):
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(Fraction(value))

    # Find the binade, clamped to the subnormal range
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -126)

    # Round to 24 bits, ties to even
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    mantissa, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1

    # Encode
    if exponent > 127:
        return sign | 0x7F800000
    if mantissa < 1 << 23:
        return sign | mantissa
    return sign | ((exponent + 127) << 23) | (mantissa - (1 << 23))


def fraction_from_fp32(bits):
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        raise ValueError("infinity or NaN has no exact value")
    if exponent == 0:
        value = Fraction(mantissa, 1 << 149)
    else:
        value = Fraction(mantissa | (1 << 23)) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def fp32_from_fp16(half):
    sign = (half >> 15) << 31
    exponent = (half >> 10) & 0x1F
    fraction = half & 0x3FF

    # Keep infinities and NaN payloads
    if exponent == 0x1F:
        return sign | 0x7F800000 | (fraction << 13)
    if exponent == 0 and fraction == 0:
        return sign

    # Widen subnormals and normals exactly
    if exponent == 0:
        value = Fraction(fraction, 1 << 24)
    else:
        value = Fraction(fraction | 0x400) * Fraction(2) ** (exponent - 25)
    return sign | fp32_from_fraction(value)


def to_signed(code, bits):
    return code - (1 << bits) if code >> (bits - 1) else code


def convert_element(type_code, code):
    if type_code == UNORM8:
        return fp32_from_fraction(Fraction(code, 255))
    if type_code == SNORM8:
        return fp32_from_fraction(max(Fraction(to_signed(code, 8), 127), Fraction(-1)))
    if type_code == UINT8 or type_code == UINT16:
        return fp32_from_fraction(Fraction(code))
    if type_code == SINT8:
        return fp32_from_fraction(Fraction(to_signed(code, 8)))
    if type_code == UNORM16:
        return fp32_from_fraction(Fraction(code, 65535))
    if type_code == SNORM16:
        return fp32_from_fraction(max(Fraction(to_signed(code, 16), 32767), Fraction(-1)))
    if type_code == SINT16:
        return fp32_from_fraction(Fraction(to_signed(code, 16)))
    if type_code == FLOAT16:
        return fp32_from_fp16(code)
    return code


def attribute_size(type_code, count):
    if type_code == UNORM10_10_10_2:
        return 4
    return ELEMENT_BYTES[type_code] * (count + 1)


def convert(type_code, count, raw):
    """Return the four FP32 components (x, y, z, w) of one attribute."""
    if type_code == UNORM10_10_10_2:
        word = int.from_bytes(raw[0:4], "little")
        return (
            fp32_from_fraction(Fraction(word & 0x3FF, 1023)),
            fp32_from_fraction(Fraction((word >> 10) & 0x3FF, 1023)),
            fp32_from_fraction(Fraction((word >> 20) & 0x3FF, 1023)),
            fp32_from_fraction(Fraction(word >> 30, 3)),
        )

    element = ELEMENT_BYTES[type_code]
    components = [0, 0, 0, FP32_ONE]
    for index in range(count + 1):
        code = int.from_bytes(raw[index * element:(index + 1) * element], "little")
        components[index] = convert_element(type_code, code)
    return tuple(components)


# Line buffer mapping

def bank_of(slot, word):
    return (word + slot) % BANK_COUNT


def row_of(slot, word):
    return (slot << 1) | (word >> 3)


def read_pieces(lane, read):
    """Return the (lane, slot, word) pieces of one read in ascending word order."""
    first = read.offset // WORD_BYTES
    last = (read.offset + read.size - 1) // WORD_BYTES
    pieces = []
    for word in range(first, last + 1):
        if word < LINE_BYTES // WORD_BYTES:
            pieces.append((lane, read.slot_a, word))
        else:
            pieces.append((lane, read.slot_b, word - LINE_BYTES // WORD_BYTES))
    return pieces


def read_phases(entry):
    """Split an entry's pieces into bank-read cycles by the fixed priority."""
    remaining = []
    for lane, read in enumerate(entry.reads):
        if read is not None:
            remaining.extend(read_pieces(lane, read))

    phases = []
    while remaining:
        rows = {}
        taken = []
        deferred = []
        for piece in remaining:
            _, slot, word = piece
            bank = bank_of(slot, word)
            row = row_of(slot, word)
            if rows.setdefault(bank, row) == row:
                taken.append(piece)
            else:
                deferred.append(piece)
        phases.append(taken)
        remaining = deferred
    return phases if phases else [[]]


class LineBuffer:
    def __init__(self):
        self.banks = [[bytes(WORD_BYTES)] * (2 * SLOT_COUNT) for _ in range(BANK_COUNT)]

    def write_beat(self, slot, beat, data):
        for index in range(BEAT_BYTES // WORD_BYTES):
            word = beat * (BEAT_BYTES // WORD_BYTES) + index
            chunk = bytes(data[index * WORD_BYTES:(index + 1) * WORD_BYTES])
            self.banks[bank_of(slot, word)][row_of(slot, word)] = chunk

    def read(self, slot, word):
        return self.banks[bank_of(slot, word)][row_of(slot, word)]


# Descriptors and registers

@dataclass
class Descriptor:
    base: int = 0
    stride: int = 0
    offset: int = 0
    type_code: int = 0
    count: int = 0
    enable: bool = False

    def address(self, index):
        return (self.base + index * self.stride + self.offset) & ADDRESS_MASK

    def size(self):
        return attribute_size(self.type_code, self.count)

    def words(self):
        return [
            self.base & 0xFFFFFFFF,
            (self.base >> 32) & 0xFFFF,
            (self.stride & 0xFFFF) | ((self.offset & 0xFFFF) << 16),
            (self.type_code & 0xF) | ((self.count & 0x3) << 4) | (int(self.enable) << 8),
        ]

    def write_word(self, word, value):
        if word == 0:
            self.base = (self.base & ~0xFFFFFFFF & ADDRESS_MASK) | (value & 0xFFFFFFFF)
        elif word == 1:
            self.base = (self.base & 0xFFFFFFFF) | ((value & 0xFFFF) << 32)
        elif word == 2:
            self.stride = value & 0xFFFF
            self.offset = (value >> 16) & 0xFFFF
        else:
            self.type_code = value & 0xF
            self.count = (value >> 4) & 0x3
            self.enable = bool((value >> 8) & 1)


# Pipeline records

@dataclass
class Read:
    attr: int
    address: int
    type_code: int
    count: int
    size: int
    slot_a: int = 0
    slot_b: int = 0
    cross: bool = False
    offset: int = 0

    def lines(self):
        first = self.address >> 7
        if (self.address & (LINE_BYTES - 1)) + self.size > LINE_BYTES:
            return [first, (first + 1) & LINE_MASK]
        return [first]


@dataclass
class Entry:
    tag: int
    last: bool
    reads: list
    slots: list = field(default_factory=list)
    cycles: int = 0


@dataclass
class Transfer:
    tag: int
    last: bool
    lanes: list

    def shader_data(self):
        data = 0
        for lane, item in enumerate(self.lanes):
            if item is not None:
                for component, value in enumerate(item[1]):
                    data |= value << (lane * 128 + component * 32)
        return data

    def lane_valid(self):
        return sum(1 << lane for lane, item in enumerate(self.lanes) if item is not None)

    def attributes(self):
        return sum(item[0] << (lane * 4) for lane, item in enumerate(self.lanes) if item is not None)


@dataclass
class SlotState:
    awaiting: bool = False
    beats: list = field(default_factory=lambda: [False, False])
    in_recent: bool = False
    count: int = 0
    line: int = -1

    def filled(self):
        return self.beats[0] and self.beats[1]

    def free(self):
        return self.count == 0 and not self.in_recent and not self.awaiting


INVALIDATE_MARK = "invalidate"


# Unit

class Unit:
    """Transaction-level model of one vaf instance."""

    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("LANES is built for 1 and 2 only")
        self.lanes = lanes
        self.line_buffer = LineBuffer()
        self.stuck_macros = set()
        self.in_reset = False
        self.reset_core()

    # Reset

    def set_core_reset(self, active):
        if active:
            self.reset_core()
        self.in_reset = active

    def reset_core(self):
        self.committed = [Descriptor() for _ in range(DESCRIPTOR_COUNT)]
        self.staging = [Descriptor() for _ in range(DESCRIPTOR_COUNT)]
        self.commit_pending = 0
        self.invalidate_pending = False
        self.sticky = 0
        self.mbist_pass = False
        self.mbist_fail = 0
        self.recent = [None] * RECENT_LINES
        self.recent_pointer = 0
        self.class_pointer = 0
        self.slots = [SlotState() for _ in range(SLOT_COUNT)]
        self.front = deque()
        self.queue = deque()
        self.requests = deque()
        self.transfers = deque()
        self.bank_read_cycles = 0
        self.entries_read = 0

    # Registers

    def write_register(self, address, value, size=2):
        if self.in_reset or size != 2:
            return ERROR
        address &= 0xFFC

        if address == REGISTER_CONTROL:
            if value & 1:
                self.invalidate_pending = True
            if value & 2:
                self.start_mbist()
        elif address == REGISTER_STATUS:
            self.sticky &= ~(value & STATUS_STICKY)
        elif REGISTER_DESCRIPTORS <= address < REGISTER_DESCRIPTORS + 16 * DESCRIPTOR_COUNT:
            number = (address - REGISTER_DESCRIPTORS) >> 4
            word = (address >> 2) & 3
            if self.commit_pending >> number & 1:
                return ERROR
            self.staging[number].write_word(word, value)
            if word == 3:
                self.commit_pending |= 1 << number
        return OKAY

    def read_register(self, address, size=2):
        if self.in_reset or size != 2:
            return ERROR, 0
        address &= 0xFFC

        if address == REGISTER_ID:
            return OKAY, 0x56414600 + self.lanes
        if address == REGISTER_STATUS:
            return OKAY, self.status()
        if address == REGISTER_MBIST_FAIL:
            return OKAY, self.mbist_fail
        if address == REGISTER_COMMIT_PENDING:
            return OKAY, self.commit_pending
        if REGISTER_DESCRIPTORS <= address < REGISTER_DESCRIPTORS + 16 * DESCRIPTOR_COUNT:
            number = (address - REGISTER_DESCRIPTORS) >> 4
            return OKAY, self.committed[number].words()[(address >> 2) & 3]
        return OKAY, 0

    def idle(self):
        awaited = any(slot.awaiting for slot in self.slots)
        return not (self.front or self.queue or self.requests or self.transfers or awaited)

    def status(self):
        value = self.sticky
        if self.idle():
            value |= STATUS_IDLE
        if self.invalidate_pending:
            value |= STATUS_INVALIDATE_BUSY
        if self.commit_pending:
            value |= STATUS_COMMIT_BUSY
        if self.sticky & STATUS_MBIST_DONE and self.mbist_pass:
            value |= STATUS_MBIST_PASS
        return value

    def start_mbist(self):
        if not self.idle():
            self.sticky |= STATUS_MBIST_REFUSED
            return False

        # Run March C- in one step, then drop every line
        self.mbist_fail = sum(1 << macro for macro in self.stuck_macros)
        self.mbist_pass = self.mbist_fail == 0
        self.sticky |= STATUS_MBIST_DONE
        self.recent = [None] * RECENT_LINES
        self.slots = [SlotState() for _ in range(SLOT_COUNT)]
        return True

    # Sequencer

    def vertex_boundary(self):
        if self.commit_pending:
            for number in range(DESCRIPTOR_COUNT):
                if self.commit_pending >> number & 1:
                    source = self.staging[number]
                    self.committed[number] = Descriptor(**source.__dict__)
            self.commit_pending = 0
        if self.invalidate_pending:
            self.front.append(INVALIDATE_MARK)
            self.invalidate_pending = False

    def push_index(self, index, tag):
        self.vertex_boundary()
        enabled = [number for number in range(DESCRIPTOR_COUNT) if self.committed[number].enable]
        groups = [enabled[start:start + self.lanes] for start in range(0, len(enabled), self.lanes)]
        if not groups:
            groups = [[]]

        for position, group in enumerate(groups):
            reads = [None] * self.lanes
            for lane, number in enumerate(group):
                descriptor = self.committed[number]
                reads[lane] = Read(
                    attr=number,
                    address=descriptor.address(index & 0xFFFFFFFF),
                    type_code=descriptor.type_code,
                    count=descriptor.count,
                    size=descriptor.size(),
                )
            self.front.append(Entry(tag=tag & 0xFFFF, last=position == len(groups) - 1, reads=reads))
        self.advance()

    # Coalescer

    def find_recent(self, line):
        for position, item in enumerate(self.recent):
            if item is not None and item[0] == line:
                return position
        return None

    def choose_slots(self, needed):
        free = [slot.free() for slot in self.slots]
        chosen = []
        pointer = self.class_pointer
        for _ in range(needed):
            slot = None
            for step in range(BANK_COUNT):
                group = (pointer + 3 * step) % BANK_COUNT
                slot = next((s for s in range(group, SLOT_COUNT, BANK_COUNT) if free[s]), None)
                if slot is not None:
                    break
            if slot is None:
                return None, self.class_pointer
            free[slot] = False
            chosen.append(slot)
            pointer = (slot + 3) % BANK_COUNT
        return chosen, pointer

    def coalesce(self, entry):
        lines = []
        for read in entry.reads:
            if read is not None:
                for line in read.lines():
                    if line not in lines:
                        lines.append(line)

        # Look up every line before any insertion
        slot_of_line = {}
        for line in lines:
            position = self.find_recent(line)
            if position is not None:
                slot_of_line[line] = self.recent[position][1]
        misses = [line for line in lines if line not in slot_of_line]

        # Stall unless every miss gets a slot
        chosen, pointer = self.choose_slots(len(misses))
        if chosen is None:
            return False
        self.class_pointer = pointer

        # Insert misses at the oldest positions
        for line, slot in zip(misses, chosen):
            replaced = self.recent[self.recent_pointer]
            if replaced is not None:
                self.slots[replaced[1]].in_recent = False
            self.recent[self.recent_pointer] = (line, slot)
            self.recent_pointer = (self.recent_pointer + 1) % RECENT_LINES
            state = self.slots[slot]
            state.awaiting = True
            state.beats = [False, False]
            state.in_recent = True
            state.line = line
            slot_of_line[line] = slot
            self.requests.append((line, slot))

        # Name the slots in the entry and raise counts
        for read in entry.reads:
            if read is not None:
                read.offset = read.address & (LINE_BYTES - 1)
                read.cross = read.offset + read.size > LINE_BYTES
                read_lines = read.lines()
                read.slot_a = slot_of_line[read_lines[0]]
                read.slot_b = slot_of_line[read_lines[-1]] if read.cross else 0
        entry.slots = sorted({slot_of_line[line] for line in lines})
        for slot in entry.slots:
            self.slots[slot].count += 1
        self.queue.append(entry)
        return True

    def invalidate(self):
        for item in self.recent:
            if item is not None:
                self.slots[item[1]].in_recent = False
        self.recent = [None] * RECENT_LINES

    # Release and delivery

    def release_head(self):
        entry = self.queue[0]
        if not all(self.slots[slot].filled() for slot in entry.slots):
            return False
        if len(self.transfers) >= OUTPUT_CREDITS:
            return False
        self.queue.popleft()

        phases = read_phases(entry)
        entry.cycles = len(phases)
        self.bank_read_cycles += entry.cycles
        self.entries_read += 1

        lanes = []
        for lane, read in enumerate(entry.reads):
            if read is None:
                lanes.append(None)
                continue
            words = b"".join(self.line_buffer.read(slot, word) for _, slot, word in read_pieces(lane, read))
            start = read.offset % WORD_BYTES
            raw = words[start:start + read.size]
            lanes.append((read.attr, convert(read.type_code, read.count, raw)))

        for slot in entry.slots:
            self.slots[slot].count -= 1
        self.transfers.append(Transfer(tag=entry.tag, last=entry.last, lanes=lanes))
        return True

    def advance(self):
        progress = True
        while progress:
            progress = False
            while self.queue and self.release_head():
                progress = True
            while self.front:
                item = self.front[0]
                if item == INVALIDATE_MARK:
                    self.invalidate()
                elif not self.coalesce(item):
                    break
                self.front.popleft()
                progress = True

    # Ports

    def take_requests(self):
        requests = list(self.requests)
        self.requests.clear()
        return requests

    def fill(self, slot, beat, data):
        state = self.slots[slot]
        if not state.awaiting or state.beats[beat]:
            self.sticky |= STATUS_FILL_ERROR
            return False
        self.line_buffer.write_beat(slot, beat, data)
        state.beats[beat] = True
        if state.filled():
            state.awaiting = False
        self.advance()
        return True

    def take_transfers(self):
        transfers = list(self.transfers)
        self.transfers.clear()
        self.advance()
        return transfers

    def recent_lines(self):
        return [item[0] for item in self.recent if item is not None]


# Memory for the model's own runs

class Memory:
    def __init__(self, seed=0):
        self.seed = seed
        self.lines = {}

    def line(self, line):
        if line not in self.lines:
            generator = random.Random(self.seed * 1000003 + line)
            self.lines[line] = bytearray(generator.getrandbits(8) for _ in range(LINE_BYTES))
        return self.lines[line]

    def read(self, address, size):
        return bytes(
            self.line(((address + index) & ADDRESS_MASK) >> 7)[(address + index) & (LINE_BYTES - 1)]
            for index in range(size)
        )

    def write(self, address, data):
        for index, value in enumerate(data):
            target = (address + index) & ADDRESS_MASK
            self.line(target >> 7)[target & (LINE_BYTES - 1)] = value

    def beat(self, line, beat):
        return bytes(self.line(line)[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES])


class Crossbar:
    """L2 stand-in that returns beats out of order."""

    def __init__(self, unit, memory, seed=1):
        self.unit = unit
        self.memory = memory
        self.generator = random.Random(seed)
        self.pending = []

    def serve(self, hold=0):
        for line, slot in self.unit.take_requests():
            self.pending.extend([(line, slot, 0), (line, slot, 1)])
        self.generator.shuffle(self.pending)
        while len(self.pending) > hold:
            line, slot, beat = self.pending.pop()
            if not self.unit.fill(slot, beat, self.memory.beat(line, beat)):
                raise AssertionError(f"beat {beat} for slot {slot} refused")

    def drain(self):
        transfers = []
        while True:
            self.serve()
            taken = self.unit.take_transfers()
            if not taken and not self.unit.queue and not self.unit.front:
                return transfers
            transfers.extend(taken)


def expected_transfers(descriptors, memory, index, tag, lanes):
    enabled = [number for number, descriptor in enumerate(descriptors) if descriptor.enable]
    groups = [enabled[start:start + lanes] for start in range(0, len(enabled), lanes)] or [[]]
    result = []
    for position, group in enumerate(groups):
        items = [None] * lanes
        for lane, number in enumerate(group):
            descriptor = descriptors[number]
            raw = memory.read(descriptor.address(index), descriptor.size())
            items[lane] = (number, convert(descriptor.type_code, descriptor.count, raw))
        result.append(Transfer(tag=tag, last=position == len(groups) - 1, lanes=items))
    return result


# Self-test

def program(unit, number, base, stride, offset, type_code, count, enable=True):
    address = REGISTER_DESCRIPTORS + 16 * number
    words = Descriptor(base, stride, offset, type_code, count, enable).words()
    for word, value in enumerate(words):
        assert unit.write_register(address + 4 * word, value) == OKAY


def check_conversion_corners():
    assert convert(UNORM8, 0, b"\xff") == (FP32_ONE, 0, 0, FP32_ONE)
    assert convert(SNORM8, 1, b"\x80\x81") == (0xBF800000, 0xBF800000, 0, FP32_ONE)
    assert convert(UINT16, 0, b"\xff\xff")[0] == 0x477FFF00
    assert convert(FLOAT16, 3, b"\x01\x00\x00\x7c\x01\x7c\x00\x80") == (
        0x33800000, 0x7F800000, 0x7F802000, 0x80000000)
    assert convert(UNORM10_10_10_2, 0, (0xC00FFFFF).to_bytes(4, "little"))[3] == FP32_ONE
    assert convert(13, 3, bytes(range(16))) == (0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C)


def check_random_traffic(seed, lanes, vertices=400):
    generator = random.Random(seed)
    memory = Memory(seed)
    unit = Unit(lanes)

    # Program random descriptors, some near the top of the address space
    for number in range(DESCRIPTOR_COUNT):
        base = generator.getrandbits(48) if generator.random() < 0.2 else generator.randrange(1 << 16)
        program(unit, number, base, generator.randrange(0, 200), generator.randrange(0, 300),
                generator.randrange(16), generator.randrange(4), generator.random() < 0.5)
    unit.vertex_boundary()
    descriptors = [Descriptor(**item.__dict__) for item in unit.committed]

    # Stream indices with fills held back and returned out of order
    crossbar = Crossbar(unit, memory, seed)
    expected = []
    received = []
    for number in range(vertices):
        index = generator.randrange(64) if generator.random() < 0.9 else generator.getrandbits(32)
        tag = number & 0xFFFF
        expected.extend(expected_transfers(descriptors, memory, index, tag, lanes))
        unit.push_index(index, tag)
        crossbar.serve(hold=generator.randrange(0, 12))
        received.extend(unit.take_transfers())
        positions = unit.recent_lines()
        assert len(positions) == len(set(positions)), "one line in two positions"
    received.extend(crossbar.drain())

    assert len(received) == len(expected), f"{len(received)} transfers, expected {len(expected)}"
    for got, want in zip(received, expected):
        assert got == want, f"transfer mismatch: {got} against {want}"
    assert unit.idle()


def check_crossing_conflict():
    unit = Unit(2)
    memory = Memory(7)

    # Line B first, two others, then line A below B: slots 0, 3, 6, 1
    for base in (0x1000, 0x4000, 0x5000):
        program(unit, 0, base, 0, 0, FLOAT32, 0)
        unit.push_index(0, 0)
    program(unit, 0, 0x0F80 + 124, 0, 0, FLOAT32, 1)
    unit.push_index(0, 1)
    slots = [slot for _, slot in unit.requests]
    assert slots == [0, 3, 6, 1], slots
    transfers = Crossbar(unit, memory).drain()
    assert transfers[-1].lanes[0][1] == convert(FLOAT32, 1, memory.read(0x0F80 + 124, 8))
    assert unit.bank_read_cycles == 3 + 2, unit.bank_read_cycles


def check_aligned_streams():
    unit = Unit(2)
    memory = Memory(3)
    program(unit, 0, 0x10000, 12, 0, FLOAT32, 2)
    program(unit, 1, 0x20000, 12, 0, FLOAT32, 2)
    crossbar = Crossbar(unit, memory)
    for index in range(256):
        unit.push_index(index, index)
        crossbar.drain()
    assert unit.bank_read_cycles == unit.entries_read, "aligned streams collided"


def check_invalidate():
    unit = Unit(2)
    memory = Memory(5)
    crossbar = Crossbar(unit, memory)
    program(unit, 0, 0x2000, 16, 0, UINT8, 3)
    unit.push_index(1, 0)
    before = crossbar.drain()[0].lanes[0][1]

    memory.write(0x2010, b"\x01\x02\x03\x04")
    unit.push_index(1, 1)
    stale = crossbar.drain()[0].lanes[0][1]
    assert stale == before

    assert unit.write_register(REGISTER_CONTROL, 1) == OKAY
    unit.push_index(1, 2)
    fresh = crossbar.drain()[0].lanes[0][1]
    assert fresh == convert(UINT8, 3, b"\x01\x02\x03\x04")


def check_registers():
    unit = Unit(2)
    assert unit.read_register(REGISTER_ID) == (OKAY, 0x56414602)
    assert unit.write_register(REGISTER_DESCRIPTORS + 0xC, 0x100) == OKAY
    assert unit.write_register(REGISTER_DESCRIPTORS, 0x40) == ERROR
    assert unit.read_register(REGISTER_COMMIT_PENDING) == (OKAY, 1)
    unit.vertex_boundary()
    assert unit.read_register(REGISTER_COMMIT_PENDING) == (OKAY, 0)
    assert unit.write_register(REGISTER_DESCRIPTORS, 0x40) == OKAY

    assert not unit.fill(5, 0, bytes(BEAT_BYTES))
    assert unit.read_register(REGISTER_STATUS)[1] & STATUS_FILL_ERROR
    unit.write_register(REGISTER_STATUS, STATUS_FILL_ERROR)
    assert not unit.read_register(REGISTER_STATUS)[1] & STATUS_FILL_ERROR

    unit.push_index(0, 9)
    assert unit.write_register(REGISTER_CONTROL, 2) == OKAY
    assert unit.read_register(REGISTER_STATUS)[1] & STATUS_MBIST_REFUSED


def main():
    checks = [
        ("conversion corners", check_conversion_corners),
        ("random traffic, LANES = 2", lambda: check_random_traffic(1, 2)),
        ("random traffic, LANES = 1", lambda: check_random_traffic(2, 1)),
        ("line-crossing bank conflict", check_crossing_conflict),
        ("aligned separate streams", check_aligned_streams),
        ("invalidate after a rewrite", check_invalidate),
        ("registers, commits and stray beats", check_registers),
    ]
    failures = 0
    for name, check in checks:
        print(f"vaf_model: {name} ...", end=" ", flush=True)
        try:
            check()
            print("ok")
        except AssertionError as error:
            failures += 1
            print(f"FAILED: {error}")
    print(f"vaf_model: {len(checks) - failures} of {len(checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
