from collections.abc import Mapping
from dataclasses import dataclass


# SIZES AND ENCODING

WINDOW_BYTES = 64
PAIR_MASK = (1 << 128) - 1
WORD_MASK = (1 << 64) - 1
LABEL_ENTRIES = 2048
LABEL_BITS = 39
QOS_ENTRIES = 64
QOS_BITS = 28
MICROCODE_ENTRIES = 256

OP_NOP = 0
OP_RMM = 1
OP_PUSH = 2
OP_POP = 3
OP_LMAP = 4
OP_QMAP = 5

SOURCE_PAIR = 0
SOURCE_LABEL = 1
SOURCE_QOS = 2
SOURCE_ZERO = 3

LABEL = "label"
QOS = "qos"


# INSTRUCTION ENCODERS

def nop():
    return 0


def rmm(pair, source, rotate, high, low):
    fields = ((pair & 7) << 26) | ((source & 3) << 24) | ((rotate & 0x7F) << 14)
    return (OP_RMM << 29) | fields | ((high & 0x7F) << 7) | (low & 0x7F)


def push(offset):
    return (OP_PUSH << 29) | ((offset & 0x3F) << 23)


def pop(offset):
    return (OP_POP << 29) | ((offset & 0x3F) << 23)


def lmap(word, rotate):
    return (OP_LMAP << 29) | ((word & 7) << 26) | ((rotate & 0x7F) << 14)


def qmap(word, rotate):
    return (OP_QMAP << 29) | ((word & 7) << 26) | ((rotate & 0x7F) << 14)


def reserved(opcode=6):
    return (opcode & 7) << 29


def assemble(instructions):
    words = list(instructions)
    if len(words) > 8:
        raise ValueError("a program holds eight instructions")
    words += [nop()] * (8 - len(words))
    entry = 0
    for index, word in enumerate(words):
        entry |= (word & 0xFFFFFFFF) << (32 * index)
    return entry


def disassemble(entry):
    return [(entry >> (32 * index)) & 0xFFFFFFFF for index in range(8)]


def opcode_of(word):
    return (word >> 29) & 7


# HEADER CONVERSION

def header_value(header):
    if isinstance(header, int):
        return header & ((1 << 512) - 1)
    data = bytes(header)
    if len(data) != WINDOW_BYTES:
        raise ValueError("a header is 64 bytes")
    return int.from_bytes(data, "big")


def header_bytes(value):
    return value.to_bytes(WINDOW_BYTES, "big")


# BIT HELPERS

def rotate_right(value, amount, width=128):
    amount %= width
    mask = (1 << width) - 1
    return ((value >> amount) | (value << (width - amount))) & mask


def merge_mask(high, low):
    if low <= high:
        return ((1 << (high - low + 1)) - 1) << low
    return (PAIR_MASK >> low << low) | ((1 << (high + 1)) - 1)


def highest_masked_byte(pair, high, low):
    lowest_bit = low if low <= high else 0
    return 16 * pair + (127 - lowest_bit) // 8


def _lookup(table, index):
    if isinstance(table, Mapping):
        return table.get(index, 0)
    return table[index]


# SCHEDULE
# Tile cycles count from the header on the tile pins, top cycles from the
# header on hdr_in_*. Tile cycle 0 is top cycle 3. The map SRAMs are read in
# top cycles 12 (label) and 16 (QoS) with four threads, 11 and 14 with three.

MICROCODE_READ_CYCLE = 1
TILE_START_CYCLE = 3
ACCESS_LIMIT = 1024


def tile_latency(threads):
    return 9 * threads + 2


def array_latency(threads):
    return tile_latency(threads) + 4


def index_written_cycle(name, threads):
    # Latest end of S2 of instruction 0 (label) or 1 (QoS), at w = THREADS-1.
    slot = 0 if name == LABEL else 1
    return 3 + (threads - 1) + slot * threads


def map_request_cycle(name, threads):
    return index_written_cycle(name, threads) + 2


def map_read_cycle(name, threads):
    return TILE_START_CYCLE + map_request_cycle(name, threads) + 1


def map_result_cycle(name, threads):
    return map_request_cycle(name, threads) + 4


def first_map_instruction(name, threads):
    # The wait w = 0 gives the earliest S1, so it sets the limit.
    instruction = 0
    while 2 + instruction * threads <= map_result_cycle(name, threads):
        instruction += 1
    return instruction


def sram_reads(accept_cycle, program, threads):
    words = disassemble(program)
    reads = {"microcode": accept_cycle + MICROCODE_READ_CYCLE}
    if opcode_of(words[0]) == OP_LMAP:
        reads[LABEL] = accept_cycle + map_read_cycle(LABEL, threads)
    if opcode_of(words[1]) == OP_QMAP:
        reads[QOS] = accept_cycle + map_read_cycle(QOS, threads)
    return reads


def write_seen(write_cycle, read_cycle):
    if write_cycle == read_cycle:
        raise ValueError("the datapath never shares an SRAM cycle with a write")
    return write_cycle < read_cycle


def engine_cycle(start, busy, limit=ACCESS_LIMIT):
    for cycle in range(start, start + limit):
        if cycle not in busy:
            return cycle
    return None


# EDIT CONTEXT

@dataclass(frozen=True)
class Result:
    data: int
    length: int
    used: int
    error: bool
    rules: frozenset
    label_index: int | None
    qos_index: int | None


class Context:
    def __init__(self, threads=4):
        if threads not in (3, 4):
            raise ValueError("THREADS is 3 or 4")
        self.threads = threads
        self.load(0, 0)

    def load(self, header, program):
        window = header_value(header)
        self.pairs = [(window >> (384 - 128 * p)) & PAIR_MASK for p in range(4)] + [0]
        self.program = program
        self.label_index = 0
        self.qos_index = 0
        self.label_result = 0
        self.qos_result = 0
        self.label_request = False
        self.qos_request = False
        self.offset = None
        self.pushes = 0
        self.pops = 0
        self.highest_byte = -1
        self.rules = set()

    def words(self):
        words = []
        for pair in self.pairs[:4]:
            words += [pair >> 64, pair & WORD_MASK]
        return words

    def window(self):
        value = 0
        for pair in self.pairs[:4]:
            value = (value << 128) | pair
        return value

    def run(self, label_map, qos_map):
        for slot, word in enumerate(disassemble(self.program)):
            self.step(slot, word, label_map, qos_map)
        return self.finish()

    def step(self, slot, word, label_map, qos_map):
        opcode = opcode_of(word)
        field = (word >> 26) & 7
        rotate = (word >> 14) & 0x7F

        if opcode == OP_RMM:
            self.merge(slot, field, (word >> 24) & 3, rotate, (word >> 7) & 0x7F, word & 0x7F)
        elif opcode in (OP_PUSH, OP_POP):
            self.stack(opcode, (word >> 23) & 0x3F)
        elif opcode == OP_LMAP:
            self.map_index(LABEL, slot, field, rotate, label_map)
        elif opcode == OP_QMAP:
            self.map_index(QOS, slot, field, rotate, qos_map)
        elif opcode in (6, 7):
            self.rules.add(7)

    def merge(self, slot, pair, source, rotate, high, low):
        if pair > 4:
            self.rules.add(7)
            return

        if source == SOURCE_PAIR:
            operand = self.pairs[pair]
        elif source == SOURCE_LABEL:
            operand = self.map_operand(LABEL, slot)
        elif source == SOURCE_QOS:
            operand = self.map_operand(QOS, slot)
        else:
            operand = 0

        mask = merge_mask(high, low)
        rotated = rotate_right(operand, rotate)
        self.pairs[pair] = (rotated & mask) | (self.pairs[pair] & ~mask & PAIR_MASK)

        if pair < 4:
            self.highest_byte = max(self.highest_byte, highest_masked_byte(pair, high, low))

    def map_operand(self, name, slot):
        requested = self.label_request if name == LABEL else self.qos_request
        if requested and slot >= first_map_instruction(name, self.threads):
            return self.label_result if name == LABEL else self.qos_result
        self.rules.add(5)
        return 0

    def stack(self, opcode, offset):
        if self.offset is None:
            self.offset = offset
        elif offset != self.offset:
            self.rules.add(2)
            return

        if opcode == OP_PUSH:
            if self.pushes == 4:
                self.rules.add(1)
            else:
                self.pushes += 1
        elif self.pops == 4:
            self.rules.add(1)
        else:
            self.pops += 1

    def map_index(self, name, slot, word, rotate, table):
        if slot != (0 if name == LABEL else 1):
            self.rules.add(4)
            return

        # The request goes out even when word 7 leaves the index at its cleared value.
        if word == 7:
            self.rules.add(7)
        else:
            value = (self.words()[word] << 64) | self.words()[word + 1]
            index = rotate_right(value, rotate) & (0x7FF if name == LABEL else 0x3F)
            if name == LABEL:
                self.label_index = index
            else:
                self.qos_index = index

        if name == LABEL:
            self.label_request = True
            self.label_result = _lookup(table, self.label_index) & ((1 << LABEL_BITS) - 1)
        else:
            self.qos_request = True
            self.qos_result = _lookup(table, self.qos_index) & ((1 << QOS_BITS) - 1)

    def finish(self):
        offset = self.offset or 0
        longest = max(self.pushes, self.pops)
        if offset + 4 * longest > WINDOW_BYTES:
            self.rules.add(3)

        if self.pushes > self.pops:
            used = WINDOW_BYTES - 4 * (self.pushes - self.pops)
            if self.highest_byte >= used:
                self.rules.add(6)

        label_index = self.label_index if self.label_request else None
        qos_index = self.qos_index if self.qos_request else None
        window = header_bytes(self.window())

        if self.rules:
            return Result(self.window(), 64, 64, True, frozenset(self.rules), label_index, qos_index)

        push_area = self.pairs[4].to_bytes(16, "big")
        shift = 4 * (self.pushes - self.pops)
        output = bytearray(WINDOW_BYTES)
        for index in range(WINDOW_BYTES):
            if index < offset:
                output[index] = window[index]
            elif index < offset + 4 * self.pushes:
                output[index] = push_area[index - offset]
            elif index - shift < WINDOW_BYTES:
                output[index] = window[index - shift]

        if self.pushes > self.pops:
            length, used = 64, 64 - shift
        else:
            length, used = 64 + shift, 64
        return Result(header_value(output), length, used, False, frozenset(), label_index, qos_index)


def edit(header, program, label_map, qos_map, threads=4):
    context = Context(threads)
    context.load(header, program)
    return context.run(label_map, qos_map)


# AXI REGISTER AND MEMORY MAP

@dataclass(frozen=True)
class Access:
    region: str | None
    entry: int
    word: int
    error: bool
    sram: bool


def decode(address, write=False, strobe=0xF):
    address &= 0xFFFF
    region, entry, word, sram = None, 0, 0, False

    if address <= 0x1FFF:
        region, entry, word = "microcode", address >> 5, (address >> 2) & 7
        sram = not write or word == 7
    elif 0x4000 <= address <= 0x7FFF:
        region, entry, word = LABEL, (address - 0x4000) >> 3, (address >> 2) & 1
        sram = not write or word == 1
    elif 0x8000 <= address <= 0x80FF:
        region, entry, sram = QOS, (address - 0x8000) >> 2, True
    elif address in (0x9000, 0x9001, 0x9002, 0x9003):
        region = "status"
    elif 0x9004 <= address <= 0x9007:
        region = "headers_in"
    elif 0x9008 <= address <= 0x900B:
        region = "headers_out"

    error = (
        region is None
        or address & 3 != 0
        or (write and strobe != 0xF)
        or (write and region in ("status", "headers_in", "headers_out"))
    )
    if error:
        sram = False
    return Access(region, entry, word, error, sram)


OKAY = 0
SLVERR = 2


class Registers:
    def __init__(self):
        self.microcode = [0] * MICROCODE_ENTRIES
        self.label_map = [0] * LABEL_ENTRIES
        self.qos_map = [0] * QOS_ENTRIES
        self.microcode_staging = [0] * 8
        self.label_staging = 0
        self.status = 0
        self.headers_in = 0
        self.headers_out = 0

    def core_reset(self):
        self.status |= 1
        self.headers_in = 0
        self.headers_out = 0

    def axi_reset(self):
        self.status |= 2

    def write(self, address, data, strobe=0xF):
        access = decode(address, True, strobe)
        if access.error:
            return SLVERR

        data &= 0xFFFFFFFF
        if access.region == "microcode":
            self.microcode_staging[access.word] = data
            if access.word == 7:
                self.microcode[access.entry] = assemble(self.microcode_staging)
        elif access.region == LABEL:
            if access.word == 0:
                self.label_staging = data
            else:
                self.label_map[access.entry] = ((data & 0x7F) << 32) | self.label_staging
        else:
            self.qos_map[access.entry] = data & 0xFFFFFFF
        return OKAY

    def read(self, address):
        access = decode(address)
        if access.error:
            return SLVERR, 0

        if access.region == "microcode":
            return OKAY, disassemble(self.microcode[access.entry])[access.word]
        if access.region == LABEL:
            entry = self.label_map[access.entry]
            return OKAY, (entry >> 32) if access.word else entry & 0xFFFFFFFF
        if access.region == QOS:
            return OKAY, self.qos_map[access.entry]
        if access.region == "status":
            value, self.status = self.status, 0
            return OKAY, value
        if access.region == "headers_in":
            return OKAY, self.headers_in & 0xFFFFFFFF
        return OKAY, self.headers_out & 0xFFFFFFFF
