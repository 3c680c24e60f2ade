#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from pavia_model import (CLAMP, MIRROR, WRAP, REG_COUNT_CLEAR, REG_COUNT_HITS, REG_COUNT_LINES, REG_COUNT_MISSES,  # noqa: E402
                         REG_COUNT_QUADS, REG_COUNT_STALL, REG_CTRL, REG_DESC_COMMIT, REG_DESC_WORD, REG_ID,
                         REG_INVALIDATE, REG_LAYER_COMMIT, REG_LAYER_HI, REG_LAYER_LO, REG_STATUS, Descriptor,
                         LayerEntry, Model, Quad, line_bank, line_set)

# COMMANDS AND KNOBS (as in the testbench package)
OP_END = 0x00
OP_SIZE = 0x01
OP_RELEASE = 0x02
OP_WAIT_ACCEPTED = 0x03
OP_WAIT_IDLE = 0x04
OP_WAIT_CYCLES = 0x05
OP_WRITE = 0x06
OP_READ = 0x07
OP_READ_TALLY = 0x08
OP_SET = 0x09
OP_RESET = 0x0A
OP_ARM_RESET = 0x0B
OP_FIGURE_START = 0x0C
OP_FIGURE_STOP = 0x0D
OP_CREDIT_STEP = 0x0E
OP_READ_RANGE = 0x0F

RESET_CORE = 1
RESET_REG = 2
RESET_BOTH = 3

KNOB_FILL_MIN = 0
KNOB_FILL_MAX = 1
KNOB_MISS_READY = 2
KNOB_CREDIT_MIN = 3
KNOB_CREDIT_MAX = 4
KNOB_PAUSE = 5
KNOB_HOLD = 6
KNOB_FILL_HOLD = 7
KNOB_TEXEL_CREDIT = 8
KNOB_TEXEL_HOLD = 9
KNOB_GAP = 10
KNOB_HIT_LATENCY = 11
KNOB_FILL_ORDER = 12

TALLY_MISSES = 1
TALLY_HITS = 2
TALLY_NONZERO = 3

FIGURE_WORKLOAD = 0
FIGURE_PEAK = 1

MAX_QUADS = 8192
MAX_LINES = 32768
MAX_COMMANDS = 4096
UNLISTED = (0x0014, 0x0018, 0x001C, 0x0050, 0x0080, 0x0110, 0x0180, 0x1000, 0xFFFC)


def fixed(value):
    """A coordinate in texels as signed 16.8."""
    return int(round(value * 256)) & 0xFFFFFF


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = Model()
        self.quads = []
        self.results = []
        self.commands = []
        self.released = 0
        self.confirmed = 0
        self.next_tag = 0

    # COMMANDS

    def command(self, op, a=0, b=0, c=0):
        self.commands.append((op, a, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def set(self, knob, value):
        self.command(OP_SET, knob, value)

    def wait_cycles(self, cycles):
        self.command(OP_WAIT_CYCLES, 0, cycles)

    def wait_accepted(self):
        self.command(OP_WAIT_ACCEPTED, 0, self.released)
        self.confirmed = self.released

    def wait_idle(self):
        self.command(OP_WAIT_IDLE)
        self.confirmed = self.released

    # QUADS

    def add(self, u, v, level=0, desc=0, layer=0, view=0, mask=0xF, gap=0, tag=None):
        if tag is None:
            tag = self.next_tag
            self.next_tag = (self.next_tag + 1) % 256
        quad = Quad(u, v, level, desc, layer, view, tag, mask)
        self.quads.append((quad, gap))
        self.results.append(self.model.quad(quad))
        return len(self.quads) - 1

    def release(self):
        self.command(OP_RELEASE, 0, len(self.quads))
        self.released = len(self.quads)

    def depends(self, write):
        """Whether a write changes the outcome of a quad that may not have been accepted yet."""
        after = Model()
        after.__dict__.update({key: list(value) if isinstance(value, list) else value for key, value in self.model.__dict__.items()})
        after.write(*write)
        for (quad, _), result in zip(self.quads[self.confirmed:self.released], self.results[self.confirmed:self.released]):
            try:
                other = after.evaluate(quad)
            except ValueError:
                return True
            if other.record != result.record or other.lines != result.lines:
                return True
        return False

    # REGISTER PORT

    def write(self, address, data, barrier=True):
        # Interface note, Drain: quads released before the write and still waiting would see the new state
        if barrier and self.depends((address, data)):
            self.wait_accepted()
        self.model.write(address, data)
        self.command(OP_WRITE, address, data)

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        if expected is None:
            expected = self.model.read(address)
        if expected is None:
            expected, mask = 0, 0
        self.command(OP_READ, address, expected, mask)

    def read_tally(self, address, kind):
        self.command(OP_READ_TALLY, address, kind)

    def read_range(self, address, lowest, highest):
        self.command(OP_READ_RANGE, address, lowest, highest)

    def descriptor(self, index, bits, valid=True):
        for word in range(8):
            value = bits >> 32 * word & 0xFFFFFFFF
            if self.model.desc_stage[word] != value:
                self.write(REG_DESC_WORD + 4 * word, value)
        self.write(REG_DESC_COMMIT, index | int(valid) << 8)

    def layer(self, index, base, resident):
        bits = LayerEntry.pack(base, resident)
        if self.model.layer_stage[0] != bits & 0xFFFFFFFF:
            self.write(REG_LAYER_LO, bits & 0xFFFFFFFF)
        if self.model.layer_stage[1] != bits >> 32:
            self.write(REG_LAYER_HI, bits >> 32)
        self.write(REG_LAYER_COMMIT, index)

    def clear_counters(self):
        self.wait_idle()
        self.write(REG_COUNT_CLEAR, 1)

    def check_counters(self, hits=None, misses=None):
        self.wait_idle()
        self.read(REG_COUNT_QUADS)
        self.read(REG_COUNT_LINES)
        if misses is None:
            self.read_tally(REG_COUNT_MISSES, TALLY_MISSES)
        else:
            self.read(REG_COUNT_MISSES, misses)
        if hits is None:
            self.read_tally(REG_COUNT_HITS, TALLY_HITS)
        else:
            self.read(REG_COUNT_HITS, hits)
        self.read(REG_STATUS, 1, 1)

    # RESETS

    def reset(self, kind, post=(), armed=None, access=None):
        """A reset now, or armed to fire during the access at a fraction of the last access's length."""
        start = len(self.quads)
        if armed is None:
            self.command(OP_RESET, kind, len(post))
        else:
            self.command(OP_ARM_RESET, kind, len(post), armed)
            op, address, data = access
            if op == OP_WRITE:
                self.command(OP_WRITE, address, data)
            else:
                self.command(OP_READ, address, self.model.read(address), 0xFFFFFFFF if address == REG_ID else 0)
        if kind != RESET_REG:
            self.model.reset_core()
        if access is not None and access[0] == OP_WRITE:
            self.model.write(access[1], access[2])
        for fields in post:
            self.add(**fields)
        # The quads released at the end of the reset are null until a commit, which must wait for them
        self.released = len(self.quads)
        self.confirmed = start

    # OUTPUT

    def save(self, folder, command_line):
        assert len(self.quads) <= MAX_QUADS and len(self.commands) + 2 <= MAX_COMMANDS
        header = f"// Written by tests/gen_cases.py ({command_line}); do not edit.\n"
        quads, records, lines = [header], [header], [header]
        for (quad, gap), result in zip(self.quads, self.results):
            word = 0
            for pixel in range(4):
                word |= quad.u[pixel] << 24 * pixel
                word |= quad.v[pixel] << 96 + 24 * pixel
            word |= quad.level << 192 | quad.desc << 196 | quad.layer << 203 | quad.view << 214
            word |= quad.tag << 216 | quad.mask << 224 | min(gap, 4095) << 228
            quads.append(f"{word:064x}\n")
            records.append(f"{result.record:066x}\n")
            for line, mask in result.lines:
                lines.append(f"{line << 16 | mask:016x}\n")
        assert len(lines) - 1 <= MAX_LINES
        if len(lines) == 1:
            lines.append(f"{0:016x}\n")
        commands = [header]
        for op, a, b, c in [(OP_SIZE, 0, len(self.quads), len(lines) - 1)] + self.commands + [(OP_END, 0, 0, 0)]:
            commands.append(f"{c:08x}{b:08x}{a:04x}00{op:02x}\n")
        for suffix, text in (("quad", quads), ("record", records), ("line", lines), ("command", commands)):
            (folder / f"{self.name}.{suffix}.hex").write_text("".join(text))

    def summary(self):
        lines = sum(len(result.lines) for result in self.results)
        nulls = sum(result.null for result in self.results)
        return f"{self.name}: {len(self.quads)} quads ({nulls} null), {lines} lines, {len(self.commands)} commands"


# TEXTURES

def level_offsets(width, height, texel_size, block_height, levels):
    """Level offsets in 512-byte units, each level placed after the one before it."""
    offsets = []
    total = 0
    for level in range(levels):
        w = max(1, width >> level)
        h = max(1, height >> level)
        gobs = ((w << texel_size) + 63) >> 6
        blocks = (((h + 7) >> 3) + (1 << block_height) - 1) >> block_height
        if level > 0:
            offsets.append(total)
        total += gobs * blocks << block_height
    return offsets[:11]


def texture(width, height, levels, texel_size, wrap_u, wrap_v, block_height, layers, table_base):
    offsets = level_offsets(width, height, texel_size, block_height, min(levels, 12))
    return Descriptor.pack(width, height, levels, texel_size, wrap_u, wrap_v, block_height, layers, table_base, offsets)


WIDE = 65535


def wide_texture(case, index, table_base, base):
    """A 65535-texel wide texture of 16-byte texels, in which a pixel at an even column touches one line."""
    case.descriptor(index, texture(WIDE, 64, 1, 4, CLAMP, CLAMP, 0, 1, table_base))
    case.layer(table_base, base, 1)


def wide_line(case, index, x, y):
    probe = Quad([fixed(x + 1)] * 4, [fixed(y + 1)] * 4, 0, index, 0, 0, 0, 1)
    result = case.model.evaluate(probe)
    assert len(result.lines) == 1
    return result.lines[0][0]


def wide_quad(case, index, points, **fields):
    """A quad whose pixel p samples the texel pair at points[p], one line a pixel."""
    u = [fixed(x + 1) for x, _ in points]
    v = [fixed(y + 1) for _, y in points]
    mask = (1 << len(points)) - 1
    while len(u) < 4:
        u.append(0)
        v.append(0)
    return case.add(u, v, desc=index, mask=fields.pop("mask", mask), **fields)


def wide_points(case, index, count, bank=None, set_=None, exclude=()):
    """Texel positions in the wide texture whose lines are in the bank and set asked for."""
    found = []
    seen = set(exclude)
    for y in range(0, 60, 4):
        for first in range(0, 1024, 2):
            line = wide_line(case, index, first, y)
            if bank is not None and line_bank(line) != bank:
                continue
            if set_ is not None and line_set(line) != set_:
                continue
            # A step of 1024 texels keeps the bank and set and changes the tag
            for x in range(first, WIDE - 2, 1024) if set_ is not None else (first,):
                line = wide_line(case, index, x, y)
                if line in seen:
                    continue
                seen.add(line)
                found.append((x, y))
                if len(found) == count:
                    return found
    raise ValueError(f"only {len(found)} lines in bank {bank} set {set_}")


# CASES

def case_workload(seed):
    """Two views of a layered texture in 8x8-quad tiles, a frame to warm up and two measured frames that scroll."""
    case = Case("workload", seed)
    case.set(KNOB_FILL_MIN, 200)
    case.set(KNOB_FILL_MAX, 200)
    width, height, texel_size, block_height = 512, 512, 2, 2
    case.descriptor(0, texture(width, height, 10, texel_size, WRAP, WRAP, block_height, 16, 32))
    case.layer(32 + 4, 0x010000, 0xFFF)
    case.layer(32 + 5, 0x020000, 0xFFF)

    quads_x, quads_y = 32, 24
    scale = 1.25

    def frame(scroll):
        for tile_y in range(0, quads_y, 8):
            for tile_x in range(0, quads_x, 8):
                for qy in range(tile_y, tile_y + 8):
                    for qx in range(tile_x, tile_x + 8):
                        for view in (0, 1):
                            u, v = [], []
                            for pixel in range(4):
                                sx = 2 * qx + (pixel & 1) + 0.5
                                sy = 2 * qy + (pixel >> 1) + 0.5
                                u.append(fixed(sx * scale + 0.07 * sy + 9.3 + scroll + 2.25 * view))
                                v.append(fixed(sy * scale + 5.6 + scroll / 2))
                            case.add(u, v, level=0, desc=0, layer=4, view=view)

    # The scroll of 14 texels a frame makes about a fifth of the requests wait for a fill
    frame(0)
    case.release()
    case.clear_counters()
    case.command(OP_FIGURE_START, FIGURE_WORKLOAD)
    frame(14)
    frame(28)
    case.release()
    case.wait_idle()
    case.command(OP_FIGURE_STOP, FIGURE_WORKLOAD)
    case.check_counters()
    return case


def case_peak(seed):
    """One-line quads in sixteen distinct banks and then in one bank, four-line quads, and last 16 requests in one cycle."""
    case = Case("peak", seed)
    case.set(KNOB_FILL_MIN, 20)
    case.set(KNOB_FILL_MAX, 40)
    wide_texture(case, 1, 0, 0x001000)
    case.wait_idle()
    points = []
    for bank in range(16):
        points += wide_points(case, 1, 1, bank=bank, exclude=[wide_line(case, 1, x, y) for x, y in points])

    # Warm every line
    for point in points:
        wide_quad(case, 1, [point] * 4)
    case.release()
    case.clear_counters()

    def window(make, count):
        case.command(OP_FIGURE_START, FIGURE_PEAK)
        for number in range(count):
            make(number)
        case.release()
        case.wait_idle()
        case.command(OP_FIGURE_STOP, FIGURE_PEAK)

    window(lambda number: wide_quad(case, 1, [points[number % 16]] * 4), 320)
    window(lambda number: wide_quad(case, 1, [points[5]] * 4), 320)
    window(lambda number: wide_quad(case, 1, [points[(4 * number + k) % 16] for k in range(4)]), 320)

    # COUNT_LINES past 16384, so bit 14 of the read data is 1
    for number in range(3700):
        wide_quad(case, 1, [points[(4 * number + k) % 16] for k in range(4)])
    case.release()
    case.wait_idle()
    assert case.model.count_lines & 1 << 14
    case.check_counters(misses=0)

    # All four request windows granting in one cycle
    all_windows(case)
    return case


# The watchdog needs progress every 30,000 cycles, so the starved bank is held over several waits.
# The stall starts once the bank has spent its credits and filled its skid, and ends a few cycles
# after they return, so COUNT_STALL lies within STARVE_SLACK of the held cycles.
STARVE_WAIT = 16640
STARVE_WAITS = 4
STARVE_SLACK = 64


def case_hits(seed):
    """Hit latency of quads with lines in distinct banks, and the credit latency of a bank starved of credits."""
    case = Case("hits", seed)
    case.set(KNOB_FILL_MIN, 30)
    case.set(KNOB_FILL_MAX, 60)
    wide_texture(case, 2, 1, 0x004000)
    case.wait_idle()
    points = []
    for bank in range(16):
        points += wide_points(case, 2, 2, bank=bank, exclude=[wide_line(case, 2, x, y) for x, y in points])
    quads = []
    for number in range(40):
        banks = case.random.sample(range(16), case.random.randint(1, 4))
        quads.append([points[2 * bank + case.random.randint(0, 1)] for bank in banks])

    # Warm, then measure one quad at a time
    for points_of_quad in quads:
        wide_quad(case, 2, points_of_quad)
    case.release()
    case.clear_counters()
    case.set(KNOB_HIT_LATENCY, 1)
    lines = 0
    for points_of_quad in quads:
        wide_quad(case, 2, points_of_quad, gap=30)
        lines += len(points_of_quad)
    case.release()
    case.wait_idle()
    case.set(KNOB_HIT_LATENCY, 0)
    case.check_counters(hits=lines, misses=0)

    # Credit latency: a bank whose credits are held has requests waiting only for a credit. Null quads
    # whose request goes to the same bank wait behind them.
    for bank in (3, 12):
        case.clear_counters()
        case.set(KNOB_HOLD, 1 << bank)
        for number in range(24):
            wide_quad(case, 2, [points[2 * bank]])
            if number % 2:
                case.next_tag = (case.next_tag + (bank - case.next_tag) % 16) % 256
                wide_quad(case, 2, [points[2 * bank]], mask=0)
        case.release()
        case.wait_cycles(120)
        for _ in range(4):
            case.command(OP_CREDIT_STEP, bank)
            case.wait_cycles(20)
        case.set(KNOB_HOLD, 0)
        case.wait_idle()
        case.read_tally(REG_COUNT_STALL + 4 * bank, TALLY_NONZERO)
        case.check_counters(hits=24, misses=0)

    # Bank 15 starved for longer than the low half of COUNT_STALL[15] can count
    wide_quad(case, 2, [points[30]])
    case.release()
    case.clear_counters()
    case.set(KNOB_HOLD, 1 << 15)
    for _ in range(24):
        wide_quad(case, 2, [points[30]])
    case.release()
    held = 0
    for _ in range(STARVE_WAITS):
        case.wait_cycles(STARVE_WAIT)
        held += STARVE_WAIT
    case.set(KNOB_HOLD, 0)
    case.wait_idle()
    case.read_range(REG_COUNT_STALL + 4 * 15, held - STARVE_SLACK, held + STARVE_SLACK)
    case.check_counters(hits=24, misses=0)
    return case


EXTREMES = (0x800000, 0x7FFFFF, 0x000000, 0x000080, 0x00007F, 0x000081, 0xFFFF80, 0xFFFFFF, 0x800080, 0x7FFF80)


def edge_quad(case, index, rng):
    while True:
        fields = edge_fields(index, rng)
        try:
            case.model.evaluate(Quad(**fields, tag=0))
        except ValueError:
            continue
        return case.add(**fields)


def edge_fields(index, rng):
    u = [rng.choice(EXTREMES) if rng.random() < 0.7 else rng.getrandbits(24) for _ in range(4)]
    v = [rng.choice(EXTREMES) if rng.random() < 0.7 else rng.getrandbits(24) for _ in range(4)]
    mask = 0 if rng.random() < 0.04 else rng.choice((0xF, 0xF, 0xF, rng.randint(1, 15)))
    layer = rng.choice((0, 1, 2, 3, 7, 2047, rng.randint(0, 2047)))
    return dict(u=u, v=v, level=rng.randint(0, 15), desc=index, layer=layer, view=rng.randint(0, 3), mask=mask)


def case_edges(seed):
    """Both ends of the coordinate range, level sizes 1, 2, 3 and 65535 in every wrap mode, fallback and null quads."""
    case = Case("edges", seed)
    rng = case.random
    case.set(KNOB_FILL_MIN, 1)
    case.set(KNOB_FILL_MAX, 60)

    # Layer entries around the end of the table, with holes in the resident levels
    residents = (0xFFF, 0b100100100101, 0b000000000001, 0b000000000000, 0b110000010011, 0b111111000000, 0b000000110001, 0xFFF)
    for index in list(range(504, 512)) + list(range(0, 8)):
        case.layer(index, rng.getrandbits(31), residents[index % len(residents)])

    sizes = (1, 2, 3, WIDE)
    variants = []
    for width in sizes:
        for height in sizes:
            variants.append((width, height))
    for _ in range(4):
        variants.append((rng.randint(1, WIDE), rng.randint(1, 300)))
    variants.append((0, 5))
    variants.append((5, 0))
    for number, (width, height) in enumerate(variants):
        index = 8 + number % 4
        levels = (rng.choice((1, 4, 9, 12, 13, 15)) if number != 7 else 0) if width and height else 3
        bits = texture(width, height, levels, number % 5, number % 4, (number // 4) % 4,
                       rng.randint(0, 5), rng.choice((0, 1, 3, 2048, 4095)), rng.choice((505, 508, 510, 511, 0, 3)))
        # Random level offsets reach every bit of the level base
        for level in range(1, 12):
            bits &= ~(0xFFFF << (80 + 16 * (level - 1)))
            bits |= rng.getrandbits(16) << (80 + 16 * (level - 1))
        case.descriptor(index, bits)
        for _ in range(14):
            edge_quad(case, index, rng)
        case.release()

    # A descriptor committed not valid, then one never written since reset
    case.descriptor(9, texture(64, 64, 1, 2, WRAP, WRAP, 0, 1, 0), valid=False)
    for _ in range(4):
        edge_quad(case, 9, rng)
    for _ in range(4):
        edge_quad(case, 100, rng)
    case.release()

    # Texel sizes of 32 to 128 bytes and blocks of up to 128 GOBs, which the block computes as written
    large = ((5, 6, 300, 70, 504), (6, 7, WIDE, 3, 510), (7, 4, 3, WIDE, 0), (5, 0, 1, 1, 511))
    for texel_size, block_height, width, height, table_base in large:
        bits = texture(width, height, 12, texel_size, rng.randint(0, 3), rng.randint(0, 3), block_height, 2, table_base)
        case.descriptor(10, bits)
        for _ in range(14):
            edge_quad(case, 10, rng)
        case.release()
    case.wait_idle()
    case.read(REG_STATUS, 1, 1)
    return case


def case_registers(seed):
    """Register map, counters, mode writes, invalidates and rewrites of a descriptor and a layer entry in traffic."""
    case = Case("registers", seed)
    rng = case.random
    case.set(KNOB_FILL_MIN, 80)
    case.set(KNOB_FILL_MAX, 160)

    # Register map at reset
    case.read(REG_ID)
    case.read(REG_CTRL)
    case.read(REG_STATUS, 1, 1)
    for address in UNLISTED:
        case.read(address)
    for address in UNLISTED:
        case.write(address, 0xFFFFFFFF)
    case.read(REG_CTRL)
    case.read(REG_ID)
    case.write(REG_CTRL, 0xFFFFFFFF)
    case.read(REG_CTRL)
    for counter in (REG_COUNT_QUADS, REG_COUNT_LINES, REG_COUNT_HITS, REG_COUNT_MISSES, REG_COUNT_STALL, REG_COUNT_STALL + 60):
        case.read(counter, 0)

    # Textures
    case.descriptor(3, texture(256, 128, 8, 2, WRAP, MIRROR, 1, 4, 64))
    case.layer(64, 0x030000, 0xFFF)
    case.layer(65, 0x038000, 0b11110000)
    wide_texture(case, 4, 70, 0x050000)

    def quad(**fields):
        u = [fixed(rng.uniform(-20, 300)) for _ in range(4)]
        v = [fixed(rng.uniform(-20, 160)) for _ in range(4)]
        return case.add(u, v, level=rng.randint(0, 5), desc=3, layer=rng.randint(0, 1), **fields)

    # Warm lines, then the same quads again: every lookup hits
    warm = [[p] for p in wide_points(case, 4, 24)]
    for points in warm:
        wide_quad(case, 4, points)
    case.release()
    case.clear_counters()
    for points in warm:
        wide_quad(case, 4, points)
    case.release()
    case.check_counters(hits=24, misses=0)

    # Invalidate: the same quads miss once a line
    case.write(REG_INVALIDATE, 1)
    case.clear_counters()
    for points in warm:
        wide_quad(case, 4, points)
    case.release()
    case.check_counters(misses=24)

    # Invalidate, descriptor and layer rewrites with quads in flight
    for round_ in range(3):
        for _ in range(40):
            quad()
        case.release()
        case.read(REG_COUNT_QUADS, mask=0)
        case.write(REG_INVALIDATE, 1)
        for _ in range(30):
            quad()
        case.release()
        case.write(REG_CTRL, 3)
        case.read(REG_ID)
        case.descriptor(3, texture(256 >> round_, 128, 8, 2 + round_ % 2, (WRAP, CLAMP, MIRROR)[round_], MIRROR, round_, 4, 64))
        for _ in range(30):
            quad()
        case.release()
        case.layer(65, 0x038000 + 0x400 * round_, (0b11110000, 0b1, 0xFFF)[round_])
        for _ in range(30):
            quad()
        case.release()
    case.wait_idle()

    # A descriptor made invalid by its commit, then valid again
    case.write(REG_DESC_COMMIT, 3)
    for _ in range(10):
        quad()
    case.release()
    case.write(REG_DESC_COMMIT, 3 | 1 << 8)
    for _ in range(10):
        quad()
    case.release()

    # Counting off, then on
    case.clear_counters()
    case.write(REG_CTRL, 1)
    for _ in range(30):
        quad()
    case.release()
    case.check_counters()
    case.write(REG_CTRL, 3)
    for _ in range(30):
        quad()
    case.release()
    case.check_counters()

    # Port closed: no quad is accepted until the enable returns
    case.write(REG_CTRL, 2)
    for _ in range(20):
        quad()
    case.release()
    case.wait_cycles(300)
    case.read(REG_STATUS, 1, 1)
    case.read(REG_CTRL)
    case.write(REG_CTRL, 3)
    case.wait_idle()

    # A miss held by the memory keeps STATUS at 0; a draining write waits for it
    case.set(KNOB_FILL_HOLD, 400)
    for points in [[p] for p in wide_points(case, 4, 3, exclude=[wide_line(case, 4, *p[0]) for p in warm])]:
        wide_quad(case, 4, points)
    case.release()
    case.wait_cycles(60)
    case.read(REG_STATUS, 0, 1)
    case.write(REG_INVALIDATE, 1)
    case.write(REG_CTRL, 3)
    case.wait_idle()
    case.read(REG_STATUS, 1, 1)

    # Descriptors 20 and 84, and layer entries 16 to 23 and 80 to 87, differ only in index bit 6, and
    # each is read after the other has been written. Each staging word is followed by a layer commit
    # whose index ends in the word's number, and the quads read every level of both descriptors.
    for index, table_base in ((20, 16), (84, 80)):
        bits = texture(700, 300, 12, 2, WRAP, MIRROR, 2, 8, table_base)
        for level in range(1, 12):
            bits &= ~(0xFFFF << (80 + 16 * (level - 1)))
            bits |= rng.getrandbits(16) << (80 + 16 * (level - 1))
        for word in range(8):
            case.write(REG_DESC_WORD + 4 * word, bits >> 32 * word & 0xFFFFFFFF)
            case.layer(table_base + word, rng.getrandbits(31), 0xFFF)
        case.write(REG_DESC_COMMIT, index | 1 << 8)
    for index in (20, 84):
        for level in range(12):
            for layer in range(0, 8, 2):
                u = [fixed(rng.uniform(-40, 740)) for _ in range(4)]
                v = [fixed(rng.uniform(-40, 340)) for _ in range(4)]
                case.add(u, v, level=level, desc=index, layer=layer, view=rng.randint(0, 1))
    case.release()
    case.wait_idle()
    case.read(REG_STATUS, 1, 1)
    return case


def case_stress(seed, name, cold):
    """Both ways of a set pending, full miss queues and wait buffers, credits held across fills, back-pressure."""
    case = Case(name, seed)
    rng = case.random
    case.set(KNOB_MISS_READY, 40)
    case.set(KNOB_FILL_MIN, 1)
    case.set(KNOB_FILL_MAX, 400)
    case.set(KNOB_CREDIT_MIN, 8)
    case.set(KNOB_CREDIT_MAX, 24)
    case.set(KNOB_TEXEL_CREDIT, 12)
    wide_texture(case, 5, 80, 0x060000 + seed * 0x1000)
    case.descriptor(6, texture(300, 200, 6, 3, MIRROR, WRAP, 3, 2, 90))
    case.layer(90, 0x070000 + seed * 0x100, 0xFFF)
    case.layer(91, 0x078000 + seed * 0x100, 0b111010)
    case.descriptor(15, texture(64, 64, 6, 2, CLAMP, WRAP, 0, 1, 92))
    case.layer(92, 0x07C000 + seed * 0x100, 0b000011)

    # Five lines in one set of one bank: both ways pending
    same_set = wide_points(case, 5, 5, bank=cold % 16, set_=17)
    for _ in range(6):
        for point in rng.sample(same_set, 5):
            wide_quad(case, 5, [point])
    case.release()

    # Twenty lines of one bank and many quads waiting on them: the miss entries and wait buffer fill
    one_bank = wide_points(case, 5, 20, bank=(cold + 5) % 16)
    for _ in range(4):
        for point in one_bank:
            wide_quad(case, 5, [point, rng.choice(one_bank)])
    case.release()
    case.wait_idle()

    # Credits held across fills, then returned
    case.set(KNOB_FILL_MIN, 100)
    case.set(KNOB_FILL_MAX, 200)
    fresh = wide_points(case, 5, 40, exclude=[wide_line(case, 5, *p) for p in same_set + one_bank])
    case.set(KNOB_HOLD, 0x00FF)
    for point in fresh:
        wide_quad(case, 5, [point, rng.choice(fresh)])
    case.release()
    case.wait_cycles(500)
    case.set(KNOB_HOLD, 0)
    case.set(KNOB_PAUSE, 0xF0F0)
    case.wait_cycles(200)
    case.set(KNOB_PAUSE, 0)
    case.set(KNOB_FILL_MIN, 1)
    case.set(KNOB_FILL_MAX, 400)

    # Random quads over a small texture and many-line quads, with pauses and held credits in between.
    # Null quads (no active pixel, a descriptor never committed, no resident level) wait with the rest.
    case.set(KNOB_GAP, 10)
    for round_ in range(4):
        for _ in range(60):
            kind = rng.random()
            if kind < 0.2:
                points = [(2 * rng.randint(0, 6000) + 1, 4 * rng.randint(0, 12) + 3) for _ in range(4)]
                wide_quad(case, 5, points)
            elif kind < 0.3:
                u = [fixed(rng.uniform(0, 64)) for _ in range(4)]
                v = [fixed(rng.uniform(0, 64)) for _ in range(4)]
                desc, level, mask = rng.choice(((6, 0, 0), (127, 0, 0xF), (15, rng.randint(2, 5), 0xF)))
                index = case.add(u, v, level=level, desc=desc, mask=mask)
                assert case.results[index].null
            else:
                u = [fixed(rng.uniform(-50, 350)) for _ in range(4)]
                v = [fixed(rng.uniform(-50, 250)) for _ in range(4)]
                case.add(u, v, level=rng.randint(0, 6), desc=6, layer=rng.randint(0, 1), view=rng.randint(0, 1),
                         mask=rng.choice((0xF, 0xF, 0x5, 0x8)))
        case.release()
        held = rng.choice((KNOB_PAUSE, KNOB_HOLD, KNOB_TEXEL_HOLD))
        case.set(held, 1 if held == KNOB_TEXEL_HOLD else rng.getrandbits(16))
        case.wait_cycles(rng.randint(50, 300))
        case.set(held, 0)
    case.set(KNOB_GAP, 0)
    case.check_counters()
    return case


def reset_traffic(case, count):
    rng = case.random
    for _ in range(count):
        u = [fixed(rng.uniform(-10, 200)) for _ in range(4)]
        v = [fixed(rng.uniform(-10, 200)) for _ in range(4)]
        case.add(u, v, level=rng.randint(0, 3), desc=7, layer=0, view=rng.randint(0, 1))
    case.release()


def reset_setup(case, first=True):
    case.descriptor(7, texture(1024, 512, 4, 2, WRAP, CLAMP, 2, 2, 120))
    if first:
        case.layer(120, 0x0A0000, 0xFFF)
        case.layer(121, 0x0B0000, 0b1101)


def post_quads(case, count):
    rng = case.random
    return [dict(u=[fixed(rng.uniform(0, 64)) for _ in range(4)], v=[fixed(rng.uniform(0, 64)) for _ in range(4)],
                 desc=7, layer=0, view=rng.randint(0, 1)) for _ in range(count)]


def case_reset_core(seed):
    """rst_n alone at its minimum length in traffic, swept over a register transfer."""
    case = Case("reset_core", seed)
    case.set(KNOB_FILL_MIN, 20)
    case.set(KNOB_FILL_MAX, 120)
    reset_setup(case)
    accesses = ((OP_WRITE, REG_CTRL, 3), (OP_READ, REG_ID, 0), (OP_WRITE, REG_COUNT_CLEAR, 1))
    steps = 24
    for step in range(steps + 3):
        reset_traffic(case, 40)
        case.read(REG_ID)
        if step < steps:
            fraction = step * 288 // steps + case.random.randint(0, 288 // steps)
            case.reset(RESET_CORE, post_quads(case, 3), armed=fraction, access=accesses[step % 3])
        else:
            case.wait_cycles(case.random.randint(5, 60))
            case.reset(RESET_CORE, post_quads(case, 3))
        # The core leaves reset with no valid descriptor, so the first quads are null
        case.read(REG_CTRL)
        reset_setup(case, first=False)
    reset_traffic(case, 40)
    case.wait_idle()
    case.read(REG_STATUS, 1, 1)
    return case


def case_reset_register(seed):
    """reg_rst_n alone at its minimum length during draining writes, swept over a register transfer."""
    case = Case("reset_register", seed)
    case.set(KNOB_FILL_MIN, 60)
    case.set(KNOB_FILL_MAX, 120)
    reset_setup(case)
    steps = 32
    for step in range(steps):
        reset_traffic(case, 12)
        if step % 2:
            case.wait_idle()
        case.read(REG_ID)
        first, second = (1, 3) if step % 2 else (3, 1)
        fraction = step * 288 // steps + case.random.randint(0, 288 // steps)
        case.reset(RESET_REG, post_quads(case, 2), armed=fraction, access=(OP_WRITE, REG_CTRL, first))
        # Interface note, Resets: the next access is applied once, with its own data, after the abandoned one
        case.write(REG_CTRL, second)
        case.read(REG_CTRL)
    case.write(REG_CTRL, 3)
    case.wait_idle()
    case.read(REG_STATUS, 1, 1)
    case.read(REG_CTRL)
    return case


def case_reset_both(seed):
    """Both resets together at their minimum lengths, swept over a register transfer."""
    case = Case("reset_both", seed)
    case.set(KNOB_FILL_MIN, 20)
    case.set(KNOB_FILL_MAX, 200)
    reset_setup(case)
    steps = 24
    for step in range(steps):
        reset_traffic(case, 30)
        case.wait_cycles(60)
        case.read(REG_ID)
        first = (1, 3)[step % 2]
        fraction = step * 288 // steps + case.random.randint(0, 288 // steps)
        case.reset(RESET_BOTH, post_quads(case, 3), armed=fraction, access=(OP_WRITE, REG_CTRL, first))
        case.write(REG_CTRL, 3)
        case.read(REG_CTRL)
        reset_setup(case, first=False)
    reset_traffic(case, 30)
    case.wait_idle()
    case.read(REG_STATUS, 1, 1)
    return case


def case_revisit(seed):
    """Lines touched again after an invalidate, a core reset and out-of-order fills, and STATUS in a hit stream."""
    case = Case("revisit", seed)
    case.set(KNOB_FILL_MIN, 10)
    case.set(KNOB_FILL_MAX, 40)
    wide_texture(case, 12, 140, 0x0C0000)
    case.wait_idle()

    # Two lines in each of two sets of every bank
    first, second, banks = [], [], []
    taken = []
    for bank in range(16):
        lines = []
        for set_ in (9, 46):
            points = wide_points(case, 12, 2, bank=bank, set_=set_, exclude=taken)
            taken += [wide_line(case, 12, *point) for point in points]
            first.append(points[0])
            second.append(points[1])
            lines += points
        banks.append(lines)

    def touch(points):
        for point in points:
            wide_quad(case, 12, [point])
        case.release()
        case.wait_idle()

    touch(first)
    touch(second)

    # A fill sets its own way only, so the stale second line misses after INVALIDATE
    case.write(REG_INVALIDATE, 1)
    case.clear_counters()
    touch(first)
    touch(first)
    touch(second)
    case.check_counters(misses=64)

    # Core reset in hit traffic
    for _ in range(2):
        for point in first + second:
            wide_quad(case, 12, [point])
    case.release()
    case.wait_cycles(40)
    case.reset(RESET_CORE)
    wide_texture(case, 12, 140, 0x0C0000)
    touch(first)
    touch(second)
    case.check_counters(misses=64)

    # Waiters on four entries a bank, fills newest first
    case.write(REG_INVALIDATE, 1)
    case.clear_counters()
    case.set(KNOB_FILL_HOLD, 300)
    case.set(KNOB_FILL_ORDER, 1)
    for round_ in range(3):
        for lines in banks:
            for number in range(4):
                wide_quad(case, 12, [lines[number], lines[(number + round_ + 1) % 4]])
    case.release()
    case.wait_idle()
    case.set(KNOB_FILL_ORDER, 0)
    case.check_counters(misses=64)

    # Back-to-back lookups into empty sets
    case.write(REG_INVALIDATE, 1)
    case.clear_counters()
    case.set(KNOB_FILL_MIN, 1)
    case.set(KNOB_FILL_MAX, 3)
    for lines in banks:
        for number in (0, 0, 0, 1, 0, 1, 0, 1):
            wide_quad(case, 12, [lines[number]])
    case.release()
    case.wait_idle()
    case.check_counters(misses=32)

    # The credits of one bank are spent by hits and held, so the fill request waits at zero credits. Then
    # either waiters stay behind it while a third line of the set waits for a way, or the wait buffer fills.
    case.write(REG_INVALIDATE, 1)
    for bank in (0, 5, 10, 15):
        warm = banks[bank][0]
        trio = wide_points(case, 12, 3, bank=bank, set_=46)
        touch([warm])
        if bank % 10 == 0:
            order = [warm] * 12 + [trio[0]] * 16 + [trio[1]] * 2 + [trio[2]] * 2
        else:
            order = [warm] * 12 + [trio[0]] * 4 + [trio[1]] * 30
        case.set(KNOB_HOLD, 1 << bank)
        for point in order:
            wide_quad(case, 12, [point])
        case.release()
        case.wait_cycles(150)
        case.set(KNOB_HOLD, 0)
        case.wait_idle()
    case.set(KNOB_FILL_MIN, 10)
    case.set(KNOB_FILL_MAX, 40)

    # Sparse hits keep the descriptor pipeline busy while the banks go idle between quads
    for number in range(400):
        wide_quad(case, 12, [banks[number % 16][number // 16 % 4]], gap=4 + number % 4)
    case.release()
    for _ in range(6):
        case.read(REG_STATUS, 0, 1)
        case.write(REG_CTRL, 3)
    case.wait_idle()
    case.read(REG_STATUS, 1, 1)

    # Single hit quads, each offered about when the one before it leaves, with STATUS read throughout.
    # The bench judges every read during which a quad was inside the block.
    for gap in range(9, 17):
        for number in range(24):
            wide_quad(case, 12, [banks[number % 16][number // 16 % 4]], gap=gap)
    case.release()
    for _ in range(110):
        case.read(REG_STATUS, 0, 0)
    case.wait_idle()

    # Two descriptors stalled behind held credits and paused banks
    case.descriptor(13, texture(WIDE, 64, 1, 3, WRAP, CLAMP, 1, 1, 141))
    case.layer(141, 0x0D0000, 1)
    for round_ in range(4):
        for number in range(48):
            index = 12 + number % 2
            x, y = banks[number % 16][number % 4]
            wide_quad(case, index, [(x, y), (x + 2, y)])
        case.release()
        held = (KNOB_HOLD, KNOB_PAUSE)[round_ % 2]
        case.set(held, case.random.getrandbits(16))
        case.wait_cycles(case.random.randint(30, 120))
        case.set(held, 0)
    case.check_counters()
    return case


# Fills of the last round in sweep wait until all of its misses have left
PENDING_HOLD = 160


def case_sweep(seed):
    """Both ways of every set filled and touched again after a core reset, way 0 pending beside a fill into way 1,
    and both ways pending after INVALIDATE."""
    case = Case("sweep", seed)
    case.set(KNOB_FILL_MIN, 10)
    case.set(KNOB_FILL_MAX, 40)
    wide_texture(case, 14, 150, 0x0E0000)
    case.wait_idle()

    # Three lines for every bank and set
    pairs = {}
    for y in range(0, 64, 4):
        for x in range(0, WIDE - 2, 2):
            line = wide_line(case, 14, x, y)
            found = pairs.setdefault((line_bank(line), line_set(line)), {})
            if len(found) < 3:
                found[line] = (x, y)
        if len(pairs) == 1024 and all(len(found) == 3 for found in pairs.values()):
            break
    assert len(pairs) == 1024 and all(len(found) == 3 for found in pairs.values())
    ways = [[list(found.values())[way] for found in pairs.values()] for way in range(2)]
    third = [list(found.values())[2] for found in pairs.values()]

    def touch(points):
        for number in range(0, len(points), 2):
            wide_quad(case, 14, points[number:number + 2])
        case.release()
        case.wait_idle()

    touch(ways[0])
    touch(ways[1])
    case.reset(RESET_CORE)
    wide_texture(case, 14, 150, 0x0E0000)
    case.wait_idle()
    case.clear_counters()
    touch(ways[0])
    touch(ways[1])
    touch(ways[0] + ways[1])
    case.check_counters(hits=2048, misses=2048)

    # A fill into way 1 leaves way 0 alone while way 0 waits for its own fill. In each round the third
    # line of six sets a bank takes way 0 with a slow fill, the line that it displaced comes back into
    # way 1 with a fast one, and the third line is looked up again before its own fill returns.
    # The fill latency is drawn when the memory takes the miss, so each change waits for the misses
    # before it. COUNT_HITS stays 0, so every repeated lookup has met its line pending.
    def send(points):
        for start in range(0, len(points), 4):
            wide_quad(case, 14, points[start:start + 4])
        case.release()

    case.clear_counters()
    number = {key: index for index, key in enumerate(pairs)}
    for first_set in range(0, 64, 6):
        keys = sorted((key for key in pairs if first_set <= key[1] < first_set + 6), key=lambda key: (key[1], key[0]))
        slow = [third[number[key]] for key in keys]
        fast = [ways[0][number[key]] for key in keys]
        case.set(KNOB_FILL_MIN, 330)
        case.set(KNOB_FILL_MAX, 330)
        send(slow)
        case.wait_cycles(130)
        case.set(KNOB_FILL_MIN, 1)
        case.set(KNOB_FILL_MAX, 1)
        send(fast)
        case.wait_cycles(130)
        send(slow)
        case.wait_idle()
    case.check_counters(hits=0, misses=2048)

    # Every set now holds its third line in way 0 and its first line in way 1. After INVALIDATE a quad
    # of each set looks up those two lines and then the second line, which finds both ways pending.
    # A valid bit that survives INVALIDATE is hit by one of the first two lookups. The misses of a
    # round are held and returned newest first, so a way taken again while it was pending receives
    # the older line last, and the second line reads that line when it is looked up again.
    case.write(REG_INVALIDATE, 1)
    case.clear_counters()
    case.set(KNOB_FILL_MIN, 1)
    case.set(KNOB_FILL_MAX, 1)
    case.set(KNOB_FILL_ORDER, 1)
    for set_ in range(64):
        case.set(KNOB_FILL_HOLD, PENDING_HOLD)
        for bank in range(16):
            index = number[(bank, set_)]
            wide_quad(case, 14, [third[index], ways[0][index], ways[1][index]])
        case.release()
        case.wait_idle()
    case.set(KNOB_FILL_ORDER, 0)
    case.check_counters(hits=0, misses=3072)
    case.clear_counters()
    touch(ways[1])
    case.check_counters(hits=1024, misses=0)
    return case


# With its credits held a bank stops after 14 hits. Twelve reach the data bank, one waits in stage 2
# and one in the skid, which takes req_ready low with no line of that bank left in its window.
STOP_HITS = 14


def split_points(case, index, banks):
    """Four texel pairs at odd columns, two lines each, whose eight lines fall once in every bank given."""
    pairs = {}
    for y in range(0, 60, 4):
        for x in range(1, 1024, 2):
            probe = Quad([fixed(x + 1)] * 4, [fixed(y + 1)] * 4, 0, index, 0, 0, 0, 1)
            key = frozenset(line_bank(line) for line, _ in case.model.evaluate(probe).lines)
            if len(key) == 2 and key <= set(banks):
                pairs.setdefault(key, (x, y))

    def cover(left):
        if not left:
            return []
        for key, point in pairs.items():
            if min(left) in key and key <= left:
                rest = cover(left - key)
                if rest is not None:
                    return [point] + rest
        return None

    points = cover(frozenset(banks))
    if points is None:
        raise ValueError(f"no four texel pairs cover banks {sorted(banks)}")
    return points


def all_windows(case):
    """Two eight-line quads wait in all four request windows behind held credits, then 16 requests leave at once."""
    wide_texture(case, 16, 160, 0x0F0000)
    case.wait_idle()
    upper = split_points(case, 16, (4, 5, 6, 7, 12, 13, 14, 15))
    lower = split_points(case, 16, (0, 1, 2, 3, 8, 9, 10, 11))

    # Warm the 16 lines
    wide_quad(case, 16, upper)
    wide_quad(case, 16, lower)
    case.release()
    case.wait_idle()
    case.clear_counters()

    # Every bank stopped with its credits held
    case.set(KNOB_HOLD, 0xFFFF)
    for _ in range(STOP_HITS):
        wide_quad(case, 16, upper)
        wide_quad(case, 16, lower)
    case.release()
    case.wait_accepted()
    case.wait_cycles(40)

    # The first quad loads windows 1 and 3 and the second windows 0 and 2. The credits then return to
    # all 16 banks at one edge, so every req_ready rises in the same cycle and each window grants four.
    wide_quad(case, 16, upper)
    wide_quad(case, 16, lower)
    case.release()
    case.wait_accepted()
    case.wait_cycles(20)
    case.set(KNOB_HOLD, 0)
    case.check_counters(hits=16 * (STOP_HITS + 1), misses=0)


def case_all_banks(seed):
    """The last part of peak alone, for a short run by hand."""
    case = Case("all_banks", seed)
    case.set(KNOB_FILL_MIN, 20)
    case.set(KNOB_FILL_MAX, 40)
    all_windows(case)
    return case


CASES = {
    "workload": lambda: case_workload(1),
    "peak": lambda: case_peak(2),
    "hits": lambda: case_hits(3),
    "edges": lambda: case_edges(4),
    "registers": lambda: case_registers(5),
    "stress_a": lambda: case_stress(6, "stress_a", 3),
    "stress_b": lambda: case_stress(7, "stress_b", 10),
    "reset_core": lambda: case_reset_core(8),
    "reset_register": lambda: case_reset_register(9),
    "reset_both": lambda: case_reset_both(10),
    "revisit": lambda: case_revisit(11),
    "sweep": lambda: case_sweep(12),
    "all_banks": lambda: case_all_banks(13),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of each run into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        case = CASES[name]()
        case.save(folder, "python3 tests/gen_cases.py")
        print(case.summary())


if __name__ == "__main__":
    main()
