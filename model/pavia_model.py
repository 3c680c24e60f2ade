MISS_ENTRIES = 12
ID_VALUE = 0x50540100 | MISS_ENTRIES
CTRL_RESET = 0x3
DESCRIPTORS = 128
LAYER_ENTRIES = 512

# REGISTER MAP
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_INVALIDATE = 0x000C
REG_COUNT_CLEAR = 0x0010
REG_DESC_WORD = 0x0020
REG_DESC_COMMIT = 0x0040
REG_LAYER_LO = 0x0044
REG_LAYER_HI = 0x0048
REG_LAYER_COMMIT = 0x004C
REG_COUNT_QUADS = 0x0100
REG_COUNT_LINES = 0x0104
REG_COUNT_HITS = 0x0108
REG_COUNT_MISSES = 0x010C
REG_COUNT_STALL = 0x0140

# WRAP MODES
WRAP = 0
CLAMP = 1
MIRROR = 2

# FIELD LIMITS
COORD_MASK = (1 << 24) - 1
COUNTER_MAX = 0xFFFFFFFF


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Descriptor:

    def __init__(self, bits):
        self.bits = bits
        self.width = field(bits, 0, 16)
        self.height = field(bits, 16, 16)
        self.level_field = field(bits, 32, 4)
        self.texel_size = field(bits, 36, 3)
        self.wrap_u = field(bits, 39, 2)
        self.wrap_v = field(bits, 41, 2)
        self.block_height = field(bits, 43, 3)
        self.layer_field = field(bits, 46, 12)
        self.table_base = field(bits, 64, 9)
        self.offsets = [0] + [field(bits, 80 + 16 * (k - 1), 16) for k in range(1, 12)]

    @property
    def levels(self):
        return min(self.level_field, 12)

    @property
    def layers(self):
        return max(self.layer_field, 1)

    def usable(self):
        return self.level_field != 0 and self.width != 0 and self.height != 0

    @staticmethod
    def pack(width, height, levels, texel_size, wrap_u, wrap_v, block_height, layers, table_base, offsets=()):
        bits = width | height << 16 | levels << 32 | texel_size << 36 | wrap_u << 39 | wrap_v << 41
        bits |= block_height << 43 | layers << 46 | table_base << 64
        for k, offset in enumerate(offsets, 1):
            bits |= (offset & 0xFFFF) << (80 + 16 * (k - 1))
        return bits


class LayerEntry:

    def __init__(self, bits):
        self.bits = bits
        self.base = field(bits, 0, 31)
        self.resident = field(bits, 31, 12)

    @staticmethod
    def pack(base, resident):
        return (base & 0x7FFFFFFF) | (resident & 0xFFF) << 31


class Quad:

    def __init__(self, u, v, level, desc, layer, view, tag, mask):
        self.u = [value & COORD_MASK for value in u]
        self.v = [value & COORD_MASK for value in v]
        self.level = level
        self.desc = desc
        self.layer = layer
        self.view = view
        self.tag = tag
        self.mask = mask


class QuadResult:

    def __init__(self, null, record, lines):
        self.null = null
        self.record = record
        self.lines = lines                  # [(line address, texel mask)] by line number

    @property
    def count(self):
        return 1 if self.null else len(self.lines)

    def requests(self, tag):
        if self.null:
            return [bank_request(null=True, tag=tag)]
        return [bank_request(set_=line_set(line), tag=tag, line_number=number, mask=mask)
                for number, (line, mask) in enumerate(self.lines)]


# ADDRESS ARITHMETIC

def wrap(coordinate, size, mode):
    if mode == WRAP:
        return coordinate % size
    if mode == MIRROR:
        folded = coordinate % (2 * size)
        return folded if folded < size else 2 * size - 1 - folded
    return min(max(coordinate, 0), size - 1)


def footprint(coordinate, shift):
    shifted = signed(coordinate, 24) >> shift
    start = shifted - 128
    return start >> 8, start & 255


def texel_offset(x, y, width, texel_size, block_height):
    xb = x << texel_size
    gob_x = xb >> 6
    gob_y = y >> 3
    gobs_per_row = ((width << texel_size) + 63) >> 6
    block_y = gob_y >> block_height
    gob_in_block = gob_y % (1 << block_height)
    within = ((xb >> 5) & 1) * 256 + ((y >> 1) & 3) * 64 + ((xb >> 4) & 1) * 32 + (y & 1) * 16 + (xb & 15)
    return (block_y * gobs_per_row + gob_x) * (512 << block_height) + gob_in_block * 512 + within


def line_bank(line):
    return (line ^ (line >> 4)) & 15


def line_set(line):
    return field(line, 4, 6)


def line_tag(line):
    return field(line, 10, 23)


# PORT WORDS

def bank_request(null=False, fill=False, set_=0, way=0, entry=0, tag=0, line_number=0, mask=0):
    return int(null) | int(fill) << 1 | set_ << 2 | way << 8 | entry << 9 | tag << 14 | line_number << 22 | mask << 26


class Model:

    def __init__(self):
        self.descriptors = [None] * DESCRIPTORS          # None: never written
        self.layer_table = [None] * LAYER_ENTRIES
        self.desc_stage = [None] * 8
        self.layer_stage = [None, None]
        self.reset_core()

    # RESETS

    def reset_core(self):
        self.valid = [False] * DESCRIPTORS
        self.ctrl = CTRL_RESET
        self.count_quads = 0
        self.count_lines = 0
        # Staging registers have no reset value, so a commit must follow a full set of staging writes.
        self.desc_stage = [None] * 8
        self.layer_stage = [None, None]

    # REGISTER PORT

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = data & 3
        elif address == REG_COUNT_CLEAR:
            self.count_quads = 0
            self.count_lines = 0
        elif REG_DESC_WORD <= address < REG_DESC_WORD + 32 and address % 4 == 0:
            self.desc_stage[(address - REG_DESC_WORD) // 4] = data
        elif address == REG_DESC_COMMIT:
            index = data & 0x7F
            if None in self.desc_stage:
                self.descriptors[index] = None
            else:
                self.descriptors[index] = sum(word << 32 * k for k, word in enumerate(self.desc_stage))
            self.valid[index] = bool(data >> 8 & 1)
        elif address == REG_LAYER_LO:
            self.layer_stage[0] = data
        elif address == REG_LAYER_HI:
            self.layer_stage[1] = data
        elif address == REG_LAYER_COMMIT:
            index = data & 0x1FF
            if None in self.layer_stage:
                self.layer_table[index] = None
            else:
                self.layer_table[index] = self.layer_stage[0] | self.layer_stage[1] << 32

    def read(self, address):
        """The value a read returns, or None where it depends on timing."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_COUNT_QUADS:
            return self.count_quads
        if address == REG_COUNT_LINES:
            return self.count_lines
        if address in (REG_STATUS, REG_COUNT_HITS, REG_COUNT_MISSES) or REG_COUNT_STALL <= address < REG_COUNT_STALL + 64:
            return None
        if address in (REG_INVALIDATE, REG_COUNT_CLEAR, REG_DESC_COMMIT, REG_LAYER_LO, REG_LAYER_HI, REG_LAYER_COMMIT):
            return None
        if REG_DESC_WORD <= address < REG_DESC_WORD + 32:
            return None
        return 0

    # QUADS

    def quad(self, quad):
        """The texel record and lines of a quad accepted in the present state; counts it."""
        result = self.evaluate(quad)
        if self.ctrl & 2:
            self.count_quads = min(self.count_quads + 1, COUNTER_MAX)
            self.count_lines = min(self.count_lines + result.count, COUNTER_MAX)
        return result

    def evaluate(self, quad):
        if quad.mask == 0 or not self.valid[quad.desc]:
            return self.null_result(quad)
        bits = self.descriptors[quad.desc]
        if bits is None:
            raise ValueError(f"descriptor {quad.desc} is valid but its contents are unknown")
        desc = Descriptor(bits)
        if not desc.usable():
            return self.null_result(quad)

        # Layer and table entry
        layer = min(quad.layer + quad.view, desc.layers - 1)
        index = (desc.table_base + layer) % LAYER_ENTRIES
        if self.layer_table[index] is None:
            raise ValueError(f"layer-table entry {index} is used but its contents are unknown")
        entry = LayerEntry(self.layer_table[index])

        # Level and resident fallback
        requested = min(quad.level, desc.levels - 1)
        final = next((k for k in range(requested, desc.levels) if entry.resident >> k & 1), None)
        if final is None:
            return self.null_result(quad)
        width = max(1, desc.width >> final)
        height = max(1, desc.height >> final)
        level_base = (entry.base << 9) + (0 if final == 0 else desc.offsets[final] << 9)

        # Footprints, coalescing by first touch
        lines = []
        numbers = {}
        texels = [None] * 16
        fractions = [(0, 0)] * 4
        for pixel in range(4):
            if not quad.mask >> pixel & 1:
                continue
            u0, fraction_u = footprint(quad.u[pixel], final - requested)
            v0, fraction_v = footprint(quad.v[pixel], final - requested)
            fractions[pixel] = (fraction_u, fraction_v)
            columns = [wrap(u0, width, desc.wrap_u), wrap(u0 + 1, width, desc.wrap_u)]
            rows = [wrap(v0, height, desc.wrap_v), wrap(v0 + 1, height, desc.wrap_v)]
            for k in range(4):
                x = columns[k & 1]
                y = rows[k >> 1]
                address = (level_base + texel_offset(x, y, width, desc.texel_size, desc.block_height)) % (1 << 40)
                line = address >> 7
                if line not in numbers:
                    numbers[line] = len(lines)
                    lines.append([line, 0])
                number = numbers[line]
                lines[number][1] |= 1 << (4 * pixel + k)
                texels[4 * pixel + k] = (address & 127, number)

        # Texel record
        record = quad.tag | quad.mask << 9 | desc.texel_size << 13 | len(lines) << 16
        for texel, value in enumerate(texels):
            if value is not None:
                record |= (value[0] | value[1] << 7) << (21 + 11 * texel)
        for pixel, (fraction_u, fraction_v) in enumerate(fractions):
            record |= (fraction_u | fraction_v << 8) << (197 + 16 * pixel)
        return QuadResult(False, record, [tuple(line) for line in lines])

    @staticmethod
    def null_result(quad):
        record = quad.tag | 1 << 8 | quad.mask << 9 | 1 << 16
        return QuadResult(True, record, [])
