#!/usr/bin/env python3
# Conversano-SMF reference model

import argparse
import collections
import dataclasses
import random
import sys

ROWS = 1024
CHUNKS = 8
BANK_ROWS = 256
BARRIERS = 16
QUEUE_DEPTH = 8
MAX_ARM_BYTES = 131072
CHUNK_BYTES = 16
TRANSPOSED_ROWS = 64
PATTERN_MASKS = (0, 1, 3, 7)

KIND_TILE = 1
KIND_ARM = 2

BAD_KIND = 0
BAD_COUNT = 1
BAD_TRANSPOSE = 2
ARM_ARMED = 3
ARM_COUNT = 4
OVER_LANDING = 5
ERROR_NAMES = ("bad_kind", "bad_count", "bad_transpose", "arm_armed",
               "arm_count", "over_landing")

# ECO revision: over-arrival flag and the fill's grant after four denials
REVISIONS = ("base", "eco")
OVER_ARRIVAL = 6
FILL_DENIALS = 4

ID_VALUE = 0x534D4601
REG_ID = 0x000
REG_STATUS = 0x004
REG_ERROR = 0x008
REG_CREDIT = 0x00C
REG_BARRIER = 0x040

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF


class ModelError(Exception):
    pass


# Test data

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def fill_chunk(seed, row, chunk, generation):
    # Words are keyed by row, chunk and generation, so every rewrite of a row differs.
    salt = mix32(seed)
    value = 0
    for word in range(4):
        key = (((generation * ROWS + row) * CHUNKS + chunk) * 4 + word) & MASK32
        value |= mix32(key ^ salt) << (32 * word)
    return value


def fill_row(seed, row, generation):
    return [fill_chunk(seed, row, chunk, generation) for chunk in range(CHUNKS)]


# Descriptor words

@dataclasses.dataclass(frozen=True)
class Tile:
    a_base: int
    b_base: int
    count: int
    a_pattern: int
    a_transposed: bool
    b_pattern: int
    b_transposed: bool
    barrier: int
    parity: int

    def base(self, operand):
        return self.a_base if operand == "A" else self.b_base

    def pattern(self, operand):
        return self.a_pattern if operand == "A" else self.b_pattern

    def transposed(self, operand):
        return self.a_transposed if operand == "A" else self.b_transposed


def tile_word(tile):
    word = KIND_TILE << 60
    word |= tile.a_base & 0x3FF
    word |= (tile.b_base & 0x3FF) << 16
    word |= (tile.count & 0x7F) << 32
    word |= (tile.a_pattern & 3) << 40
    word |= int(tile.a_transposed) << 42
    word |= (tile.b_pattern & 3) << 44
    word |= int(tile.b_transposed) << 46
    word |= (tile.barrier & 0xF) << 48
    word |= (tile.parity & 1) << 52
    return word


def arm_word(barrier, count):
    return (KIND_ARM << 60) | ((barrier & 0xF) << 48) | (count & 0xFFFFF)


def decode_tile(word):
    return Tile(a_base=word & 0x3FF,
                b_base=(word >> 16) & 0x3FF,
                count=(word >> 32) & 0x7F,
                a_pattern=(word >> 40) & 3,
                a_transposed=bool((word >> 42) & 1),
                b_pattern=(word >> 44) & 3,
                b_transposed=bool((word >> 46) & 1),
                barrier=(word >> 48) & 0xF,
                parity=(word >> 52) & 1)


def tile_check(tile):
    """Return the error flag that drops this TILE, or None."""
    if tile.count == 0 or tile.count > 64:
        return BAD_COUNT
    for operand in ("A", "B"):
        if tile.transposed(operand):
            if (tile.pattern(operand) != 3 or tile.count != TRANSPOSED_ROWS
                    or tile.base(operand) % TRANSPOSED_ROWS != 0):
                return BAD_TRANSPOSE
    return None


# Swizzle and crossbar

def physical_chunk(row, logical, pattern):
    return logical ^ (row & 7 & PATTERN_MASKS[pattern])


def swizzle_row(row, logical_chunks, pattern):
    """Lay out a plain row as it is stored in shared memory."""
    stored = [None] * CHUNKS
    for logical in range(CHUNKS):
        stored[physical_chunk(row, logical, pattern)] = logical_chunks[logical]
    return stored


def crossbar(source_chunks, mask):
    return [source_chunks[destination ^ mask] for destination in range(CHUNKS)]


def row_mode_read(memory, row, pattern):
    row %= ROWS
    return crossbar(memory[row], row & 7 & PATTERN_MASKS[pattern])


def element(chunk, index):
    return None if chunk is None else (chunk >> (16 * index)) & 0xFFFF


def pack_elements(elements):
    if any(item is None for item in elements):
        return None
    value = 0
    for index, item in enumerate(elements):
        value |= item << (16 * index)
    return value


def transposed_schedule(base):
    """Yield (q, t, [row read by slice p], crossbar mask) for a transposed tile."""
    for block in range(8):
        for cycle in range(8):
            reads = [base + 8 * (slice_id ^ cycle) + (slice_id ^ block)
                     for slice_id in range(CHUNKS)]
            yield block, cycle, reads, cycle


def transposed_read(memory, base):
    """Run the transposed schedule through banks, crossbar and transpose sets."""
    output = []
    for block in range(8):
        sets = [[None] * 8 for _ in range(CHUNKS)]
        for step_block, cycle, reads, mask in transposed_schedule(base):
            if step_block != block:
                continue
            if len({row // BANK_ROWS for row in reads}) != 1:
                raise ModelError("transposed step reads two banks at base %d" % base)
            read_data = [memory[reads[slice_id]][slice_id] for slice_id in range(CHUNKS)]
            destination_data = crossbar(read_data, mask)
            for destination in range(CHUNKS):
                sets[destination][destination ^ cycle ^ block] = destination_data[destination]
        for column in range(8):
            output.append([pack_elements([element(sets[chunk][index], column)
                                          for index in range(8)])
                           for chunk in range(CHUNKS)])
    return output


def transpose_reference(memory, base):
    """Plain transpose of the 64 x 64 matrix of 16-bit elements, for cross-checking."""
    logical = [row_mode_read(memory, base + row, 3) for row in range(TRANSPOSED_ROWS)]
    output = []
    for out_row in range(TRANSPOSED_ROWS):
        chunks = []
        for chunk in range(CHUNKS):
            chunks.append(pack_elements([element(logical[8 * chunk + index][out_row // 8],
                                                 out_row % 8)
                                         for index in range(8)]))
        output.append(chunks)
    return output


# Barriers

@dataclasses.dataclass
class Barrier:
    count: int = 0
    armed: bool = False
    phase: int = 0

    def register(self):
        return (self.count & 0xFFFFF) | (int(self.armed) << 24) | (self.phase << 28)


# Feeder

@dataclasses.dataclass
class QueuedTile:
    number: int
    tile: Tile
    released: bool = False


@dataclasses.dataclass
class Row:
    chunks: list
    last: bool
    tile: int
    index: int


class Feeder:
    def __init__(self, revision="base"):
        self.revision = revision
        self.error_mask = 0x7F if revision == "eco" else 0x3F
        self.memory = [[None] * CHUNKS for _ in range(ROWS)]
        self.streams = {"A": [], "B": []}
        self.reset()

    def reset(self):
        self.barriers = [Barrier() for _ in range(BARRIERS)]
        self.queue = collections.deque()
        self.error = 0
        self.tiles = 0
        self.credits = {"A": 0, "B": 0}
        self.delivered = {"A": 0, "B": 0}

    def flag(self, bit):
        self.error |= 1 << bit

    def write_error(self, value, set_bits=0):
        # A flag set in the cycle of its clear stays set.
        self.error = (self.error & ~value & self.error_mask) | set_bits

    def fill(self, row, mask, barrier, chunks):
        for chunk in range(CHUNKS):
            if (mask >> chunk) & 1:
                self.memory[row][chunk] = chunks[chunk]
        self.land(barrier, CHUNK_BYTES * bin(mask & 0xFF).count("1"))
        self.walk()

    def land(self, barrier, landed):
        state = self.barriers[barrier]
        if landed == 0:
            return
        if not state.armed:
            if self.revision == "eco":
                self.flag(OVER_ARRIVAL)
            return
        if landed > state.count:
            self.flag(OVER_LANDING)
        if landed >= state.count:
            state.count = 0
            state.armed = False
            state.phase ^= 1
        else:
            state.count -= landed
        self.release()

    def arm(self, barrier, count):
        state = self.barriers[barrier]
        if count == 0 or count % CHUNK_BYTES or count > MAX_ARM_BYTES:
            self.flag(ARM_COUNT)
        elif state.armed:
            self.flag(ARM_ARMED)
        else:
            state.count = count
            state.armed = True

    def descriptor(self, word):
        """Offer one descriptor word; False when the tile queue is full."""
        kind = (word >> 60) & 0xF
        if kind == KIND_ARM:
            if len(self.queue) >= QUEUE_DEPTH:
                return False
            self.arm((word >> 48) & 0xF, word & 0xFFFFF)
        elif kind == KIND_TILE:
            if len(self.queue) >= QUEUE_DEPTH:
                return False
            tile = decode_tile(word)
            problem = tile_check(tile)
            if problem is None:
                self.queue.append(QueuedTile(self.tiles, tile))
                self.tiles += 1
                self.release()
            else:
                self.flag(problem)
        else:
            if len(self.queue) >= QUEUE_DEPTH:
                return False
            self.flag(BAD_KIND)
        self.walk()
        return True

    def release(self):
        for entry in self.queue:
            if self.barriers[entry.tile.barrier].phase != entry.tile.parity:
                entry.released = True

    def walk(self):
        while self.queue and self.queue[0].released:
            entry = self.queue.popleft()
            for operand in ("A", "B"):
                self.streams[operand].extend(self.operand_rows(entry.number, entry.tile, operand))

    def operand_rows(self, number, tile, operand):
        base = tile.base(operand)
        if tile.transposed(operand):
            data = transposed_read(self.memory, base)
        else:
            data = [row_mode_read(self.memory, base + index, tile.pattern(operand))
                    for index in range(tile.count)]
        return [Row(chunks, index == len(data) - 1, number, index)
                for index, chunks in enumerate(data)]

    def deadlocked(self):
        return bool(self.queue)

    # Operand ports

    def credit(self, operand, pulses=1):
        self.credits[operand] = min(255, self.credits[operand] + pulses)

    def deliver(self, operand):
        """Next row at the operand port, or None when it has no row or no credit."""
        if self.credits[operand] == 0:
            return None
        if self.delivered[operand] >= len(self.streams[operand]):
            return None
        row = self.streams[operand][self.delivered[operand]]
        self.delivered[operand] += 1
        self.credits[operand] -= 1
        return row

    # Registers

    def read(self, address):
        """Return (data, slverr) for an APB read."""
        if address == REG_ID:
            return ID_VALUE, False
        if address == REG_STATUS:
            return len(self.queue) & 0xF, False
        if address == REG_ERROR:
            return self.error, False
        if address == REG_CREDIT:
            return self.credits["A"] | (self.credits["B"] << 8), False
        if REG_BARRIER <= address < REG_BARRIER + 4 * BARRIERS and address % 4 == 0:
            return self.barriers[(address - REG_BARRIER) // 4].register(), False
        return 0, True

    def write(self, address, value):
        """Return slverr for an APB write."""
        if address == REG_ERROR:
            self.write_error(value)
            return False
        _, slverr = self.read(address)
        return slverr


class HeadCompareFeeder(Feeder):
    """Walker that compares the phase at the head only and keeps no release."""

    def release(self):
        for entry in self.queue:
            entry.released = self.barriers[entry.tile.barrier].phase != entry.tile.parity


# Bank arbitration, cycle by cycle

class BankArbiter:
    """One slice's arbiter. A bank of None means no request in that cycle."""

    def __init__(self, revision="base"):
        self.revision = revision
        self.b_first = False
        self.denials = 0

    def decide(self, a_bank, b_bank, fill_bank):
        """Return the grants of A, B and the fill for one cycle."""
        forced = (self.revision == "eco" and fill_bank is not None
                  and self.denials == FILL_DENIALS)
        a_request = a_bank is not None and not (forced and a_bank == fill_bank)
        b_request = b_bank is not None and not (forced and b_bank == fill_bank)
        collision = a_request and b_request and a_bank == b_bank
        a_grant = a_request and not (collision and self.b_first)
        b_grant = b_request and not (collision and not self.b_first)
        fill_grant = fill_bank is not None and (
            forced or fill_bank not in (a_bank if a_request else None,
                                        b_bank if b_request else None))
        if collision:
            self.b_first = not self.b_first
        self.denials = 0 if fill_bank is None or fill_grant else self.denials + 1
        return a_grant, b_grant, fill_grant


def busy_bank_rates(revision, cycles=1000):
    """Rows per cycle of A, B and fills with A on bank 0, B on bank 1 and every fill on bank 0."""
    arbiter = BankArbiter(revision)
    granted = [0, 0, 0]
    for _ in range(cycles):
        for index, grant in enumerate(arbiter.decide(0, 1, 0)):
            granted[index] += int(grant)
    return tuple(count / cycles for count in granted)


# Stream hash shared with the testbench

def fnv_start():
    return 0xCBF29CE484222325


def fnv_word(state, word):
    state ^= word & MASK32
    return (state * 0x100000001B3) & MASK64


def stream_hash(rows):
    state = fnv_start()
    for row in rows:
        for chunk in row.chunks:
            value = (1 << 128) - 1 if chunk is None else chunk
            for word in range(4):
                state = fnv_word(state, (value >> (32 * word)) & MASK32)
        state = fnv_word(state, int(row.last))
    return state


# Scenario for the testbench's own model

OP_FILL = 1
OP_DESC = 2
OP_WRITE_ERROR = 3
OP_RESET = 4
OP_CHECK_ERROR = 5
OP_CHECK_BARRIER = 6
OP_FILL_ALL = 7


def fill_op(row, mask, barrier, generation):
    return OP_FILL, (generation << 22) | (barrier << 18) | (mask << 10) | row


def requeue_ops(generation):
    """Tile 1 (barrier 10) waits behind tile 0 (barrier 11) while barrier 10 runs two phases."""
    return [(OP_DESC, arm_word(11, 16)),
            (OP_DESC, tile_word(Tile(0, 256, 4, 0, False, 0, False, 11, 0))),
            (OP_DESC, arm_word(10, 16)),
            (OP_DESC, tile_word(Tile(32, 288, 4, 1, False, 2, False, 10, 0))),
            fill_op(710, 0x01, 10, generation),
            (OP_DESC, arm_word(10, 16)),
            fill_op(711, 0x01, 10, generation),
            (OP_CHECK_BARRIER, (10 << 32) | Barrier(0, False, 0).register()),
            fill_op(712, 0x01, 11, generation)]


def scenario(seed, revision="base"):
    rng = random.Random(seed)
    ops = [(OP_FILL_ALL, 0)]
    generation = 1

    # Swizzle patterns and plain transposes without waiting
    for a_pattern in range(4):
        for b_pattern in range(4):
            tile = Tile(rng.randrange(ROWS), rng.randrange(ROWS), rng.randint(1, 64),
                        a_pattern, False, b_pattern, False, rng.randrange(BARRIERS), 1)
            ops.append((OP_DESC, tile_word(tile)))
    for a_transposed, b_transposed in ((True, False), (False, True), (True, True)):
        tile = Tile(64 * rng.randrange(16), 64 * rng.randrange(16), 64, 3, a_transposed,
                    3, b_transposed, 0, 1)
        ops.append((OP_DESC, tile_word(tile)))

    # Tiles waiting on a barrier, released by fills with partial masks
    barrier = 5
    ops.append((OP_DESC, arm_word(barrier, 16 * 8 * 3 + 16 * 4)))
    base = 128
    ops.append((OP_DESC, tile_word(Tile(base, base + 8, 16, 3, False, 2, False, barrier, 0))))
    ops.append((OP_CHECK_BARRIER, (barrier << 32) | Barrier(16 * 28, True, 0).register()))
    for row, mask in ((base, 0xFF), (base + 1, 0xFF), (base + 2, 0xFF), (base + 3, 0x0F)):
        ops.append(fill_op(row, mask, barrier, generation))
        generation += 1
    ops.append((OP_CHECK_BARRIER, (barrier << 32) | Barrier(0, False, 1).register()))

    # Bad descriptors and bad ARMs
    ops.append((OP_DESC, (3 << 60) | 0x12345))
    ops.append((OP_DESC, tile_word(Tile(0, 0, 0, 0, False, 0, False, 0, 1))))
    ops.append((OP_DESC, tile_word(Tile(0, 0, 65, 0, False, 0, False, 0, 1))))
    ops.append((OP_DESC, tile_word(Tile(224, 0, 64, 3, True, 0, False, 0, 1))))
    ops.append((OP_CHECK_ERROR, 0b111))
    ops.append((OP_WRITE_ERROR, 0b101))
    ops.append((OP_CHECK_ERROR, 0b010))
    for count in (0, 8, MAX_ARM_BYTES + 16):
        ops.append((OP_DESC, arm_word(7, count)))
    ops.append((OP_DESC, arm_word(7, 48)))
    ops.append((OP_DESC, arm_word(7, 96)))
    ops.append(fill_op(200, 0xFF, 7, generation))
    generation += 1
    ops.append((OP_CHECK_ERROR, 0b111010))
    ops.append((OP_CHECK_BARRIER, (7 << 32) | Barrier(0, False, 1).register()))

    # Landing on an unarmed barrier, landing of no bytes
    ops.append(fill_op(300, 0xFF, 9, generation))
    ops.append((OP_DESC, arm_word(9, 32)))
    ops.append(fill_op(301, 0x00, 9, generation))
    ops.append((OP_CHECK_BARRIER, (9 << 32) | Barrier(32, True, 0).register()))
    ops.append(fill_op(302, 0x11, 9, generation))
    generation += 1
    ops.append((OP_CHECK_BARRIER, (9 << 32) | Barrier(0, False, 1).register()))

    # Tile released by a phase that completes while it waits behind another
    ops.extend(requeue_ops(generation))
    generation += 1

    # Random traffic, with tiles whose parity lets them start at once
    live, _ = run_scenario(ops, seed, Feeder(revision))
    for _ in range(40):
        start = len(ops)
        choice = rng.randrange(4)
        if choice == 0:
            ops.append(fill_op(rng.randrange(ROWS), rng.randrange(256), rng.randrange(BARRIERS),
                               generation))
            generation += 1
        elif choice == 1:
            ops.append((OP_DESC, arm_word(rng.randrange(BARRIERS), 16 * rng.randint(1, 20))))
        else:
            transposed = rng.random() < 0.2
            barrier = rng.randrange(BARRIERS)
            tile = Tile(64 * rng.randrange(16) if transposed else rng.randrange(ROWS),
                        rng.randrange(ROWS), 64 if transposed else rng.randint(1, 64),
                        3 if transposed else rng.randrange(4), transposed,
                        rng.randrange(4), False, barrier, live.barriers[barrier].phase ^ 1)
            ops.append((OP_DESC, tile_word(tile)))
        for number in range(start, len(ops)):
            apply_op(live, number, *ops[number], seed)

    # Record the state before the reset
    ops.append((OP_CHECK_ERROR, live.error))
    for barrier in range(BARRIERS):
        ops.append((OP_CHECK_BARRIER, (barrier << 32) | live.barriers[barrier].register()))

    # Core reset keeps memory and clears the rest
    ops.append((OP_RESET, 0))
    ops.append((OP_CHECK_ERROR, 0))
    ops.append((OP_DESC, tile_word(Tile(64, 512, 64, 3, True, 1, False, 3, 1))))
    return ops


def apply_op(model, number, op, argument, seed):
    """Apply one scenario step; return a failure message or None."""
    if op == OP_FILL_ALL:
        for row in range(ROWS):
            model.memory[row] = fill_row(seed, row, argument)
    elif op == OP_FILL:
        row = argument & 0x3FF
        mask = (argument >> 10) & 0xFF
        barrier = (argument >> 18) & 0xF
        generation = argument >> 22
        model.fill(row, mask, barrier, fill_row(seed, row, generation))
    elif op == OP_DESC:
        if not model.descriptor(argument):
            return "op %d: tile queue full" % number
    elif op == OP_WRITE_ERROR:
        model.write_error(argument)
    elif op == OP_RESET:
        model.reset()
    elif op == OP_CHECK_ERROR:
        if model.error != argument:
            return "op %d: ERROR 0x%x, expected 0x%x" % (number, model.error, argument)
    elif op == OP_CHECK_BARRIER:
        barrier = argument >> 32
        value = model.barriers[barrier].register()
        if value != argument & MASK32:
            return "op %d: BARRIER[%d] 0x%08x, expected 0x%08x" % (
                number, barrier, value, argument & MASK32)
    return None


def run_scenario(ops, seed, model=None):
    """Apply the scenario to a new model; return the model and the first failed check."""
    model = model or Feeder()
    failure = None
    for number, (op, argument) in enumerate(ops):
        failure = failure or apply_op(model, number, op, argument, seed)
    return model, failure


VECTOR_SEED = 0x5EED


def vectors_text(revision="base"):
    ops = scenario(VECTOR_SEED, revision)
    model, failure = run_scenario(ops, VECTOR_SEED, Feeder(revision))
    if failure:
        raise ModelError(failure)
    lines = ["// Model vectors for the testbench's own model",
             "// Generated by model/smf_model.py --vectors; do not edit.",
             "localparam int VECTOR_SEED = 'h%x;" % VECTOR_SEED,
             "localparam int VECTOR_OPS = %d;" % len(ops),
             "localparam logic [67:0] VECTOR_OP [VECTOR_OPS] = '{"]
    for number, (op, argument) in enumerate(ops):
        separator = "," if number + 1 < len(ops) else ""
        lines.append("  {4'd%d, 64'h%016x}%s" % (op, argument, separator))
    lines.append("};")
    for operand in ("A", "B"):
        rows = model.streams[operand]
        lines.append("localparam int VECTOR_ROWS_%s = %d;" % (operand, len(rows)))
        lines.append("localparam logic [63:0] VECTOR_HASH_%s = 64'h%016x;" % (
            operand, stream_hash(rows)))
    width = model.error_mask.bit_length()
    lines.append("localparam logic [%d:0] VECTOR_ERROR = %d'h%02x;" % (width - 1, width, model.error))
    registers = ", ".join("32'h%08x" % barrier.register() for barrier in model.barriers)
    lines.append("localparam logic [31:0] VECTOR_BARRIER [16] = '{%s};" % registers)
    lines.append("localparam int VECTOR_QUEUE = %d;" % len(model.queue))
    return "\n".join(lines) + "\n"


# Self-test

class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, seen, expected):
        self.checks += 1
        if seen != expected:
            self.failures += 1
            print("FAIL %s: seen %r, expected %r" % (name, seen, expected))
            return False
        return True


def test_swizzle(check):
    memory = [[None] * CHUNKS for _ in range(ROWS)]
    for pattern in range(4):
        for row in range(16):
            plain = fill_row(1, row, pattern)
            memory[row] = swizzle_row(row, plain, pattern)
            check.expect("pattern %d row %d" % (pattern, row),
                         row_mode_read(memory, row, pattern), plain)
    stored = swizzle_row(5, list(range(8)), 3)
    check.expect("128-byte pattern row 5 layout", stored, [5, 4, 7, 6, 1, 0, 3, 2])
    stored = swizzle_row(6, list(range(8)), 1)
    check.expect("32-byte pattern row 6 layout", stored, list(range(8)))
    stored = swizzle_row(7, list(range(8)), 2)
    check.expect("64-byte pattern row 7 layout", stored, [3, 2, 1, 0, 7, 6, 5, 4])
    check.expect("row wraps past 1023", row_mode_read(
        [[row] * CHUNKS for row in range(ROWS)], 1030, 0), [6] * CHUNKS)


def test_transpose(check):
    memory = [fill_row(2, row, 0) for row in range(ROWS)]
    for base in (0, 64, 960):
        check.expect("transposed schedule at base %d" % base,
                     transposed_read(memory, base), transpose_reference(memory, base))
    for block, cycle, reads, _ in transposed_schedule(0):
        check.expect("block %d cycle %d reads 8 rows" % (block, cycle), len(set(reads)), 8)
    covered = sorted(row for _, _, reads, _ in transposed_schedule(0) for row in reads)
    check.expect("schedule reads each row 8 times", covered,
                 sorted(list(range(64)) * 8))
    try:
        transposed_read(memory, 224)
        check.expect("base 224 crosses banks", "no error", "ModelError")
    except ModelError:
        check.expect("base 224 crosses banks", True, True)
    matrix = transposed_read(memory, 128)
    check.expect("output row 9 chunk 2 element 3", element(matrix[9][2], 3),
                 element(row_mode_read(memory, 128 + 19, 3)[1], 1))


def test_descriptors(check):
    tile = Tile(0x155, 0x2AA, 40, 2, False, 1, False, 9, 1)
    check.expect("TILE round trip", decode_tile(tile_word(tile)), tile)
    check.expect("ignored bits", decode_tile(tile_word(tile) | (0xF << 53) | (0x3F << 10)), tile)
    cases = [
        ((5 << 60), BAD_KIND),
        (tile_word(Tile(0, 0, 0, 0, False, 0, False, 0, 1)), BAD_COUNT),
        (tile_word(Tile(0, 0, 65, 0, False, 0, False, 0, 1)), BAD_COUNT),
        (tile_word(Tile(0, 0, 64, 2, True, 0, False, 0, 1)), BAD_TRANSPOSE),
        (tile_word(Tile(0, 0, 32, 0, False, 3, True, 0, 1)), BAD_TRANSPOSE),
        (tile_word(Tile(224, 0, 64, 3, True, 0, False, 0, 1)), BAD_TRANSPOSE),
        (tile_word(Tile(0, 96, 64, 3, False, 3, True, 0, 1)), BAD_TRANSPOSE),
    ]
    for word, flag in cases:
        model = Feeder()
        model.descriptor(word)
        check.expect("drop 0x%016x" % word, (model.error, len(model.streams["A"]),
                                             len(model.streams["B"]), model.tiles),
                     (1 << flag, 0, 0, 0))


def test_barriers(check):
    model = Feeder()
    model.arm(3, 256)
    check.expect("ARM loads", model.barriers[3], Barrier(256, True, 0))
    model.land(3, 64)
    check.expect("partial landing", model.barriers[3], Barrier(192, True, 0))
    model.land(3, 0)
    check.expect("landing of no bytes", model.barriers[3], Barrier(192, True, 0))
    model.arm(3, 512)
    check.expect("ARM on armed barrier", (model.barriers[3], model.error),
                 (Barrier(192, True, 0), 1 << ARM_ARMED))
    model.land(3, 192)
    check.expect("completing landing", model.barriers[3], Barrier(0, False, 1))
    model.land(3, 128)
    check.expect("landing on unarmed barrier", model.barriers[3], Barrier(0, False, 1))
    for count in (0, 8, 200, MAX_ARM_BYTES + 16, 0xFFFFF):
        model = Feeder()
        model.arm(4, count)
        check.expect("bad ARM %d" % count, (model.barriers[4], model.error),
                     (Barrier(), 1 << ARM_COUNT))
    model = Feeder()
    model.arm(4, MAX_ARM_BYTES)
    check.expect("ARM of the whole memory", model.barriers[4], Barrier(MAX_ARM_BYTES, True, 0))
    model = Feeder()
    model.arm(6, 48)
    model.land(6, 128)
    check.expect("over-landing", (model.barriers[6], model.error),
                 (Barrier(0, False, 1), 1 << OVER_LANDING))

    # Completing landing and ARM in one cycle: landing first
    model = Feeder()
    model.arm(2, 128)
    model.land(2, 128)
    model.arm(2, 256)
    check.expect("landing then ARM", (model.barriers[2], model.error),
                 (Barrier(256, True, 1), 0))
    model = Feeder()
    model.arm(2, 128)
    model.arm(2, 256)
    model.land(2, 128)
    check.expect("ARM before landing", (model.barriers[2], model.error),
                 (Barrier(0, False, 1), 1 << ARM_ARMED))

    # Set wins over clear
    model = Feeder()
    model.flag(BAD_KIND)
    model.flag(OVER_LANDING)
    model.write_error(1 << BAD_KIND | 1 << OVER_LANDING, set_bits=1 << BAD_KIND)
    check.expect("set wins over clear", model.error, 1 << BAD_KIND)


def test_walker(check):
    model = Feeder()
    for row in range(ROWS):
        model.memory[row] = fill_row(3, row, 0)
    model.descriptor(arm_word(1, 128))
    model.descriptor(tile_word(Tile(0, 256, 8, 0, False, 1, False, 1, 0)))
    model.descriptor(tile_word(Tile(8, 264, 4, 2, False, 3, False, 2, 1)))
    check.expect("tiles wait in order", (len(model.streams["A"]), len(model.queue)), (0, 2))
    model.fill(700, 0xFF, 1, fill_row(3, 700, 1))
    check.expect("both tiles issue after the flip", (len(model.streams["A"]),
                                                       len(model.streams["B"])), (12, 12))
    lasts = [row.last for row in model.streams["A"]]
    check.expect("last flags", lasts, [False] * 7 + [True] + [False] * 3 + [True])
    model.descriptor(tile_word(Tile(16, 272, 4, 0, False, 0, False, 1, 1)))
    check.expect("parity 1 waits for the second flip", len(model.queue), 1)
    model.descriptor(arm_word(1, 16))
    model.fill(701, 0x01, 1, fill_row(3, 701, 1))
    check.expect("second flip releases it", (len(model.queue), len(model.streams["A"])), (0, 16))

    # Barrier 10 goes back to the waiting tile's parity before it reaches the head
    ops = requeue_ops(1)
    model, failure = run_scenario(ops[:-1], 3)
    check.expect("requeue checkpoints", failure, None)
    check.expect("tile 1 held but released at parity",
                 (len(model.queue), model.queue[-1].released, model.barriers[10].phase),
                 (2, True, 0))
    check_requeue_start(check, Feeder(), "")

    # DR-5: an ARM behind nine waiting tiles is never accepted
    model = Feeder()
    for number in range(9):
        accepted = model.descriptor(tile_word(Tile(0, 0, 1, 0, False, 0, False, 5, 0)))
        check.expect("tile %d accepted" % number, accepted, number < QUEUE_DEPTH)
    check.expect("ARM behind a full queue", model.descriptor(arm_word(5, 16)), False)
    check.expect("deadlock reported", model.deadlocked(), True)

    # Core reset keeps memory only
    model.fill(9, 0x81, 5, fill_row(3, 9, 2))
    model.flag(BAD_KIND)
    model.reset()
    check.expect("reset clears the queue", (len(model.queue), model.error,
                                             model.barriers[5]), (0, 0, Barrier()))
    stored = fill_row(3, 9, 2)
    check.expect("reset keeps memory", model.memory[9],
                 [stored[0]] + [None] * 6 + [stored[7]])


def check_requeue_start(check, model, label):
    run_scenario(requeue_ops(1), 3, model)
    rows = [sum(row.tile == 1 for row in model.streams[operand]) for operand in ("A", "B")]
    check.expect("tile 1 starts once at the head" + label, (len(model.queue), rows), (0, [4, 4]))


def test_ports(check):
    model = Feeder()
    for row in range(ROWS):
        model.memory[row] = fill_row(4, row, 0)
    model.descriptor(tile_word(Tile(0, 64, 64, 3, True, 3, False, 0, 1)))
    check.expect("no row without credit", model.deliver("A"), None)
    model.credit("A", 3)
    rows = [model.deliver("A") for _ in range(4)]
    check.expect("three credits give three rows", [row is not None for row in rows],
                 [True, True, True, False])
    check.expect("transposed first row", rows[0].chunks, transposed_read(model.memory, 0)[0])
    check.expect("CREDIT register", model.read(REG_CREDIT), (0, False))
    check.expect("ID register", model.read(REG_ID), (ID_VALUE, False))
    check.expect("unmapped offset", model.read(0x010), (0, True))
    check.expect("BARRIER[15]", model.read(REG_BARRIER + 60), (0, False))
    check.expect("past BARRIER[15]", model.read(REG_BARRIER + 64), (0, True))
    check.expect("write to ID", model.write(REG_ID, 0), False)


def test_vectors(check, path, revision="base"):
    model, failure = run_scenario(scenario(VECTOR_SEED, revision), VECTOR_SEED, Feeder(revision))
    check.expect("scenario checkpoints", failure, None)
    check.expect("scenario leaves no tile waiting forever", len(model.queue), 0)
    if path is None:
        return
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as problem:
        check.expect("vectors file readable", str(problem), "readable")
        return
    check.expect("vectors file is current", text == vectors_text(revision), True)


def test_arbiter(check, revision):
    # A streams bank 0 while the head fill waits for it
    arbiter = BankArbiter(revision)
    grants = [arbiter.decide(0, 1, 0) for _ in range(6)]
    fills = [fill for _, _, fill in grants]
    if revision == "eco":
        check.expect("fill granted on the fifth try", fills, [False] * 4 + [True, False])
        check.expect("A waits one cycle", [a for a, _, _ in grants], [True] * 4 + [False, True])
    else:
        check.expect("reads keep the bank", fills, [False] * 6)
    check.expect("B on its own bank", [b for _, b, _ in grants], [True] * 6)

    # A leaves the bank after two denials, and the next fill counts from zero
    arbiter = BankArbiter(revision)
    fills = [arbiter.decide(bank, None, fill)[2]
             for bank, fill in ((0, 0), (0, 0), (1, 0), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1))]
    expected = [False, False, True] + ([False] * 4 + [True] if revision == "eco" else [False] * 5)
    check.expect("interrupted denials", fills, expected)

    # A forced fill on the bank of a collision leaves the toggle alone
    arbiter = BankArbiter(revision)
    grants = [arbiter.decide(2, 2, 2) for _ in range(7)]
    pattern = [(True, False, False), (False, True, False), (True, False, False),
               (False, True, False)]
    if revision == "eco":
        pattern += [(False, False, True), (True, False, False), (False, True, False)]
    else:
        pattern += [(True, False, False), (False, True, False), (True, False, False)]
    check.expect("A and B alternate around the fill", grants, pattern)

    # Workload with every fill in A's bank
    rates = busy_bank_rates(revision)
    check.expect("busy-bank rates", rates, (0.8, 1.0, 0.2) if revision == "eco" else (1.0, 1.0, 0.0))


def test_over_arrival(check, revision):
    flag = (1 << OVER_ARRIVAL) if revision == "eco" else 0
    model = Feeder(revision)
    model.land(3, 128)
    check.expect("landing on a completed stage", (model.barriers[3], model.error), (Barrier(), flag))
    model.land(3, 0)
    model.write_error(1 << OVER_ARRIVAL)
    check.expect("cleared", model.error, 0)
    model.land(3, 0)
    check.expect("no bytes, no flag", model.error, 0)
    model.arm(3, 32)
    model.land(3, 32)
    check.expect("armed landing", model.error, 0)
    model.land(3, 16)
    model.write_error(1 << OVER_ARRIVAL, set_bits=flag)
    check.expect("set wins over clear", model.error, flag)


def test_wrong_expectations():
    # Feed the checker deliberately wrong cases; each must report one failure.
    caught = []
    check = Checker()
    model = Feeder()
    model.arm(0, 32)
    model.land(0, 32)
    print("  deliberate wrong expectation follows:")
    check.expect("phase after completion (wrong on purpose)", model.barriers[0].phase, 0)
    caught.append(check.failures == 1)

    # Run the requeue case on a walker that keeps no release
    check = Checker()
    print("  walker without a kept release follows:")
    check_requeue_start(check, HeadCompareFeeder(), " (wrong on purpose)")
    caught.append(check.failures == 1)
    return caught


def self_test(vectors_path, revision="base"):
    check = Checker()
    steps = [("swizzle patterns", test_swizzle), ("transposed schedule", test_transpose),
             ("descriptor checks", test_descriptors), ("barrier rules", test_barriers),
             ("walker and reset", test_walker), ("operand ports and registers", test_ports),
             ("bank arbitration", lambda c: test_arbiter(c, revision)),
             ("over-arrival flag", lambda c: test_over_arrival(c, revision)),
             ("testbench vectors", lambda c: test_vectors(c, vectors_path, revision))]
    for name, step in steps:
        before = check.failures
        step(check)
        print("self-test %-30s %s" % (name, "ok" if check.failures == before else "FAILED"))
    caught = test_wrong_expectations()
    print("self-test %-30s %s" % ("wrong cases caught", "ok" if all(caught) else "FAILED"))
    passed = check.checks - check.failures + sum(caught)
    failed = check.failures + caught.count(False)
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Conversano-SMF reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own tests")
    parser.add_argument("--vectors", metavar="FILE",
                        help="write the testbench's model vectors to FILE")
    parser.add_argument("--check-vectors", metavar="FILE",
                        default="tests/cases/smf_model_vectors.svh",
                        help="vectors file that the self-test compares (default %(default)s)")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="design revision to model (default %(default)s)")
    arguments = parser.parse_args()
    if arguments.vectors:
        with open(arguments.vectors, "w") as handle:
            handle.write(vectors_text(arguments.revision))
        print("wrote %s" % arguments.vectors)
    if arguments.self_test:
        return 0 if self_test(arguments.check_vectors, arguments.revision) else 1
    if not arguments.vectors:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
