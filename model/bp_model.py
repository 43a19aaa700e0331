#!/usr/bin/env python3
# ============================================================================
# bp_model.py    Bit-exact reference model of Baroque-BP
# ============================================================================

import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Format constants
# ----------------------------------------------------------------------------

NUM_ENGINES = 6
NUM_VIEWS = 9
TILE_WORDS = 2304
TILE_BEATS = 576
VIEW_WORDS = 256
COORD_BITS = 24
FRACTION_BITS = 14
OUTSIDE_INDEX = 768

MEMORY_BASE = 0xA5C0000000
MEMORY_BEATS = 32768

REG_ID = 0x000
REG_HWCFG = 0x004
REG_CTRL = 0x008
REG_STATUS = 0x00C
REG_IRQ_EN = 0x010
REG_CMD_BASE_LO = 0x020
REG_CMD_BASE_HI = 0x024
REG_CMD_COUNT = 0x028
REG_ROW_LEN = 0x02C
REG_TRIM = 0x030
REG_STEP0 = 0x040
REG_WEIGHT0 = 0x080

STATUS_DONE = 1 << 8
STATUS_RD_ERR = 1 << 9
STATUS_WR_ERR = 1 << 10
STATUS_CMD_ERR = 1 << 11

OPCODE_HEADER = 0
OPCODE_TILE = 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed24(value):
    value &= 0xFFFFFF
    return value - 0x1000000 if value & 0x800000 else value


# ----------------------------------------------------------------------------
# Voxel arithmetic
# ----------------------------------------------------------------------------

def interpolate(word, coordinate):
    index = coordinate >> FRACTION_BITS
    fraction = coordinate & ((1 << FRACTION_BITS) - 1)
    lane = index % 3
    s0 = signed16(word >> (16 * lane))
    s1 = signed16(word >> (16 * (lane + 1)))
    return s0 + (((s1 - s0) * fraction + 8192) >> FRACTION_BITS)


def view_sample(image, view, coordinate):
    index = coordinate >> FRACTION_BITS
    if index >= OUTSIDE_INDEX:
        return 0
    word = image[(index // 3) * NUM_VIEWS + view]
    if word is None:
        raise ValueError("view %d word %d read before it was loaded" % (view, index // 3))
    return interpolate(word, coordinate)


def combine(samples, weights, trim):
    ranks = []
    for v in range(NUM_VIEWS):
        rank = 0
        for u in range(NUM_VIEWS):
            if samples[u] < samples[v] or (samples[u] == samples[v] and u < v):
                rank += 1
        ranks.append(rank)

    total = 0
    weight_sum = 0
    for v in range(NUM_VIEWS):
        if trim <= ranks[v] <= 8 - trim:
            total += weights[v] * samples[v]
            weight_sum += weights[v]

    if weight_sum == 0:
        return 0
    magnitude = (2 * abs(total) + weight_sum) // (2 * weight_sum)
    return -magnitude if total < 0 else magnitude


def coordinate_of(start, step, k):
    return (start + k * step) % (1 << COORD_BITS)


def voxel(image, starts, steps, weights, trim, k):
    samples = []
    for v in range(NUM_VIEWS):
        samples.append(view_sample(image, v, coordinate_of(starts[v], steps[v], k)))
    return combine(samples, weights, trim)


def row_voxels(image, starts, steps, weights, trim, row_len):
    return [voxel(image, starts, steps, weights, trim, k) for k in range(row_len + 1)]


# ----------------------------------------------------------------------------
# Result beats of one row
# ----------------------------------------------------------------------------

def row_writes(row_address, voxels):
    writes = []
    for first in range(0, len(voxels), 16):
        chunk = voxels[first:first + 16]
        data = 0
        strobes = 0
        for j, value in enumerate(chunk):
            data |= (value & 0xFFFF) << (16 * j)
            strobes |= 0x3 << (2 * j)
        writes.append((row_address + 2 * first, strobes, data))
    return writes


# ----------------------------------------------------------------------------
# Command words
# ----------------------------------------------------------------------------

def header_command(engine, row_address, starts):
    word = (OPCODE_HEADER << 254) | ((engine & 7) << 251) | (((row_address >> 5) & ((1 << 35) - 1)) << 216)
    for v in range(NUM_VIEWS):
        word |= (starts[v] & 0xFFFFFF) << (24 * v)
    return word


def tile_command(engine, payload_address, first, count):
    word = (OPCODE_TILE << 254) | ((engine & 7) << 251) | (((payload_address >> 5) & ((1 << 35) - 1)) << 216)
    word |= (count & 0x3FF) << 16
    word |= first & 0x3FF
    return word


def tile_beat(image_words, beat):
    data = 0
    for j in range(4):
        data |= (image_words[4 * beat + j] & ((1 << 64) - 1)) << (64 * j)
    return data


# ----------------------------------------------------------------------------
# Job builder and executor
# ----------------------------------------------------------------------------

class Job:
    """A command list and its payloads placed in a memory image, with the register values."""

    def __init__(self, command_address, row_len, trim, steps, weights):
        self.memory = {}
        self.commands = []
        self.command_address = command_address
        self.row_len = row_len
        self.trim = trim
        self.steps = list(steps)
        self.weights = list(weights)

    def place(self, address, beats):
        for k, data in enumerate(beats):
            self.memory[(address >> 5) + k] = data

    def add_header(self, engine, row_address, starts):
        self.commands.append(header_command(engine, row_address, starts))

    def add_tile(self, engine, payload_address, image_words, first, count):
        self.place(payload_address, [tile_beat(image_words, first + k) for k in range(count)])
        self.commands.append(tile_command(engine, payload_address, first, count))

    def add_raw(self, word):
        self.commands.append(word)

    def finish(self):
        self.place(self.command_address, self.commands)

    def registers(self):
        values = [
            (REG_CMD_BASE_LO, self.command_address & 0xFFFFFFE0),
            (REG_CMD_BASE_HI, (self.command_address >> 32) & 0xFF),
            (REG_CMD_COUNT, len(self.commands)),
            (REG_ROW_LEN, self.row_len),
            (REG_TRIM, self.trim),
        ]
        for v in range(NUM_VIEWS):
            values.append((REG_STEP0 + 4 * v, self.steps[v] & 0xFFFFFF))
        for v in range(NUM_VIEWS):
            values.append((REG_WEIGHT0 + 4 * v, self.weights[v] & 0xFFFF))
        return values


def read_beat(memory, address):
    return memory.get(address >> 5, 0)


def execute(job, images):
    """Runs a job on the engines' tile images; returns the writes in list order and the sticky bits."""
    writes = []
    sticky = STATUS_DONE
    for n in range(len(job.commands)):
        word = read_beat(job.memory, job.command_address + 32 * n)
        opcode = (word >> 254) & 3
        engine = (word >> 251) & 7
        address = ((word >> 216) & ((1 << 35) - 1)) << 5
        if opcode > OPCODE_TILE or engine >= NUM_ENGINES:
            sticky |= STATUS_CMD_ERR
            continue
        if opcode == OPCODE_TILE:
            count = (word >> 16) & 0x3FF
            first = word & 0x3FF
            if count == 0 or first + count > TILE_BEATS:
                sticky |= STATUS_CMD_ERR
                continue
            for k in range(count):
                data = read_beat(job.memory, address + 32 * k)
                for j in range(4):
                    images[engine][4 * (first + k) + j] = (data >> (64 * j)) & ((1 << 64) - 1)
            continue
        starts = [(word >> (24 * v)) & 0xFFFFFF for v in range(NUM_VIEWS)]
        steps = [signed24(s) for s in job.steps]
        voxels = row_voxels(images[engine], starts, steps, job.weights, job.trim, job.row_len)
        writes.extend(row_writes(address, voxels))
    return writes, sticky


def blank_images():
    return [[None] * TILE_WORDS for _ in range(NUM_ENGINES)]


# ----------------------------------------------------------------------------
# Hex files for the testbench
# ----------------------------------------------------------------------------

def memory_lines(memory):
    lines = []
    last = None
    for index in sorted(memory):
        beat = index - (MEMORY_BASE >> 5)
        if not 0 <= beat < MEMORY_BEATS:
            raise ValueError("beat at 0x%x is outside the bench memory" % (index << 5))
        if last is None or beat != last + 1:
            lines.append("@%x" % beat)
        lines.append("%064x" % memory[index])
        last = beat
    return lines


def write_lines(writes):
    return ["%010x_%08x_%064x" % (address, strobes, data & ((1 << 256) - 1)) for address, strobes, data in writes]


def setup_lines(job, sticky):
    lines = ["0_%03x_%08x" % (offset, value) for offset, value in job.registers()]
    lines.append("1_%03x_%08x" % (REG_STATUS, sticky))
    return lines


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def pack_word(samples):
    word = 0
    for j, value in enumerate(samples):
        word |= (value & 0xFFFF) << (16 * j)
    return word


def check(name, got, expected):
    if got != expected:
        raise AssertionError("%s: got %r, expected %r" % (name, got, expected))
    print("ok   %-44s %r" % (name, got))


def selftest():
    half = 1 << 13
    one = 1 << 14

    # Interpolation and its rounding
    check("midpoint 100..200", interpolate(pack_word([100, 200, 0, 0]), half), 150)
    check("quarter 0..-7", interpolate(pack_word([0, -7, 0, 0]), one // 4), -2)
    check("half step -5..-6 rounds up", interpolate(pack_word([-5, -6, 0, 0]), half), -5)
    check("just past half -5..-6", interpolate(pack_word([-5, -6, 0, 0]), half + 1), -6)
    check("lane 2 of word", interpolate(pack_word([1, 2, 1000, -1000]), 5 * one + half), 0)
    check("extremes", interpolate(pack_word([-32768, 32767, 0, 0]), one - 1), 32763)

    # Rounding of the weighted mean
    ones = [1] * 9
    check("mean 2.5 rounds to 3", combine([2, 3, 2, 3, 2, 3, 2, 3, 2], [0, 1, 1, 0, 0, 0, 0, 0, 0], 0), 3)
    check("mean -2.5 rounds to -3", combine([-2, -3, 0, 0, 0, 0, 0, 0, 0], [1, 1, 0, 0, 0, 0, 0, 0, 0], 0), -3)
    check("mean 10/3", combine([10, 0, 0, 0, 0, 0, 0, 0, 0], [1, 1, 1, 0, 0, 0, 0, 0, 0], 0), 3)
    check("zero weight sum", combine([5, 6, 7, 8, 9, 10, 11, 12, 13], [0] * 9, 0), 0)
    check("weights 40000 unsigned", combine([100, -100, 0, 0, 0, 0, 0, 0, 0], [40000, 20000, 0, 0, 0, 0, 0, 0, 0], 0), 33)

    # Trim and ties
    samples = [100, 100, 10, 20, 30, 40, 50, 60, 70]
    weights = [3, 1, 1, 1, 1, 1, 1, 1, 1]
    check("tie at trim 1 keeps view 0", combine(samples, weights, 1), 63)
    check("trim 0 keeps all", combine(samples, weights, 0), 62)
    check("trim 3 median band", combine([9, 8, 7, 6, 5, 4, 3, 2, 1], ones, 3), 5)
    check("trim 2 drops outliers", combine([0, 0, 1000, 0, 0, -1000, 0, 7, 0], ones, 2), 0)
    check("trim 3 with all equal", combine([4] * 9, [0, 0, 0, 9, 9, 9, 0, 0, 0], 3), 4)
    check("trim 3 weight of middle view zero", combine([4] * 9, [1, 1, 1, 0, 1, 0, 1, 1, 1], 3), 4)
    check("trim 3 middle weights zero", combine([4] * 9, [1, 1, 1, 0, 0, 0, 1, 1, 1], 3), 0)

    # Coordinates outside the tile and wrap
    image = [pack_word([7 * (n % 9) + 3 * (n // 9), 0, 0, 0]) for n in range(TILE_WORDS)]
    check("index 768 is outside", view_sample(image, 2, 768 * one), 0)
    check("index 1023 is outside", view_sample(image, 2, 1023 * one + half), 0)
    check("index 0 view 2", view_sample(image, 2, 0), 14)
    check("index 765 view 4", view_sample(image, 4, 765 * one), 7 * 4 + 3 * 255)
    check("wrap to 0", coordinate_of(1023 * one, one, 1), 0)
    check("negative step", coordinate_of(2 * one, signed24(0xFFC000), 3), (1 << 24) - one)

    # Result beats
    writes = row_writes(0x1000, list(range(17)))
    check("row of 17 beats", len(writes), 2)
    check("row of 17 beat 1 address", writes[1][0], 0x1020)
    check("row of 17 beat 1 strobes", writes[1][1], 0x3)
    check("row of 17 beat 1 data", writes[1][2], 16)
    check("negative voxel lanes", row_writes(0x40, [-1, -2])[0], (0x40, 0xF, 0xFFFEFFFF))

    # Command words
    header = header_command(5, 0xA5C0001240, [1] * 9)
    check("header opcode and engine", header >> 251, 5)
    check("header address field", (header >> 216) & ((1 << 35) - 1), 0xA5C0001240 >> 5)
    tile = tile_command(3, 0x20, 575, 1)
    check("tile fields", (tile >> 251, tile & 0x3FF, (tile >> 16) & 0x3FF), (0b01011, 575, 1))

    # A small job end to end
    images = blank_images()
    words = [pack_word([10 * v, 10 * v + 10, 0, 0]) for v in range(9)]
    job = Job(MEMORY_BASE, 0, 0, [0] * 9, [1] * 9)
    job.add_tile(2, MEMORY_BASE + 0x1000, words + [0] * (TILE_WORDS - 9), 0, 3)
    job.add_header(2, MEMORY_BASE + 0x2000, [half] * 9)
    job.add_raw(3 << 254)
    job.finish()
    writes, sticky = execute(job, images)
    check("job voxel: mean of 5..85", writes, [(MEMORY_BASE + 0x2000, 0x3, 45)])
    check("job sticky bits", sticky, STATUS_DONE | STATUS_CMD_ERR)
    print("SELFTEST PASS")


# ----------------------------------------------------------------------------
# Random cross-check of row arithmetic against a direct sort
# ----------------------------------------------------------------------------

def sorted_reference(samples, weights, trim):
    order = sorted(range(NUM_VIEWS), key=lambda v: (samples[v], v))
    kept = order[trim:NUM_VIEWS - trim]
    total = sum(weights[v] * samples[v] for v in kept)
    weight_sum = sum(weights[v] for v in kept)
    if weight_sum == 0:
        return 0
    quotient = abs(total) / weight_sum
    magnitude = int(quotient)
    if quotient - magnitude >= 0.5:
        magnitude += 1
    return -magnitude if total < 0 else magnitude


def crosscheck(count, seed):
    generator = random.Random(seed)
    for _ in range(count):
        samples = [generator.choice([generator.randint(-32768, 32767), generator.randint(-3, 3)]) for _ in range(9)]
        weights = [generator.choice([0, 1, generator.randint(0, 65535)]) for _ in range(9)]
        trim = generator.randint(0, 3)
        got = combine(samples, weights, trim)
        expected = sorted_reference(samples, weights, trim)
        if got != expected:
            raise AssertionError("combine(%r, %r, %d) = %d, direct sort gives %d" % (samples, weights, trim, got, expected))
        kept = sorted(samples)[trim:NUM_VIEWS - trim]
        if not min(kept) <= got <= max(kept) and got != 0:
            raise AssertionError("voxel %d outside the kept samples %r" % (got, kept))
    print("CROSSCHECK PASS %d cases" % count)


def main():
    parser = argparse.ArgumentParser(description="Baroque-BP reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-checked cases")
    parser.add_argument("--crosscheck", type=int, default=0, metavar="N", help="compare N random voxels against a direct sort")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
        crosscheck(2000, 1)
    if arguments.crosscheck:
        crosscheck(arguments.crosscheck, 2)
    if not arguments.selftest and not arguments.crosscheck:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
