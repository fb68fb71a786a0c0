import argparse
import sys

# SIZES
CHANNELS = 4
INKS = 6
GRID = 7
CELLS = GRID - 1
BANKS = 5
BANK_WORDS = 512
CURVE_ENTRIES = 256
U_MAX = 6 * 256
INK_MAX = 1023
LIMIT_RESET = 6138
DEFAULT_KNOTS = 9

CHANNEL_NAMES = ("C", "M", "Y", "K")
INK_NAMES = ("C", "M", "Y", "K", "O", "G")
LIMIT_ORDER = (4, 5, 0, 1, 2, 3)  # O, G, C, M, Y, K

OKAY = 0
ERROR = 1


# NODE MAP
def _plane_counts():
    count_a = [[0] * BANKS for _ in range(GRID + 1)]
    for j in range(GRID):
        count_a[j + 1] = list(count_a[j])
        for k in range(GRID):
            for l in range(GRID):
                count_a[j + 1][(j + k + l) % BANKS] += 1
    count_b = [[0] * BANKS for _ in range(GRID + 1)]
    for k in range(GRID):
        count_b[k + 1] = list(count_b[k])
        for l in range(GRID):
            count_b[k + 1][(k + l) % BANKS] += 1
    return count_a[:GRID], count_b[:GRID]


TA, TB = _plane_counts()


def node_map(i, j, k, l):
    bank = (i + j + k + l) % BANKS
    c = (j + k + l) % BANKS
    d = (c - j) % BANKS
    word = 70 * i + TA[j][c] + TB[k][d] + (1 if l >= 5 else 0)
    return bank, word


def node_index(i, j, k, l):
    return ((i * GRID + j) * GRID + k) * GRID + l


def node_coordinates(index):
    l = index % GRID
    k = (index // GRID) % GRID
    j = (index // (GRID * GRID)) % GRID
    i = index // (GRID * GRID * GRID)
    return i, j, k, l


# PACKING
def unpack_pixel(pix_data):
    return [(pix_data >> (8 * ch)) & 0xFF for ch in range(CHANNELS)]


def pack_pixel(channels):
    word = 0
    for ch, value in enumerate(channels):
        word |= (value & 0xFF) << (8 * ch)
    return word


def unpack_inks(ink_data):
    return [(ink_data >> (10 * e)) & 0x3FF for e in range(INKS)]


def pack_inks(inks):
    word = 0
    for e, value in enumerate(inks):
        word |= (value & 0x3FF) << (10 * e)
    return word


# INPUT CURVE
def coordinate(entry):
    u = min(entry & 0x7FF, U_MAX)
    cell = min(u >> 8, CELLS - 1)
    fraction = u - 256 * cell
    return cell, fraction


# SORT
def fraction_order(fractions):
    # Python's sort is stable, so equal fractions keep channel order C, M, Y, K.
    return sorted(range(CHANNELS), key=lambda ch: -fractions[ch])


# VERTICES
def simplex(cells, fractions):
    order = fraction_order(fractions)
    weights = [fractions[ch] for ch in order]
    vertex = list(cells)
    vertices = [tuple(vertex)]
    for ch in order:
        vertex[ch] += 1
        vertices.append(tuple(vertex))
    return vertices, weights, order


# INK LANE
def ink_lane(corners, weights):
    total = 256 * corners[0]
    for m in range(CHANNELS):
        total += weights[m] * (corners[m + 1] - corners[m])
    value = (total + 128) >> 8
    assert 0 <= value <= INK_MAX
    return value


# LIMITER
def limit_inks(inks, limit):
    total = sum(inks)
    excess = max(0, total - limit)
    ahead = 0
    limited = list(inks)
    for e in LIMIT_ORDER:
        limited[e] = inks[e] - min(max(excess - ahead, 0), inks[e])
        ahead += inks[e]
    return limited, excess > 0


# OUTPUT CURVE
def knot_shift(knots):
    segments = knots - 1
    shift = 10 - (segments.bit_length() - 1)
    assert segments == 1 << (10 - shift) and knots in (9, 17, 33)
    return shift


def identity_knots(knots=DEFAULT_KNOTS):
    return [1024 * n // (knots - 1) for n in range(knots)]


def out_curve(value, curve):
    shift = knot_shift(len(curve))
    segment = value >> shift
    position = value & ((1 << shift) - 1)
    step = curve[segment + 1] - curve[segment]
    out = curve[segment] + ((step * position + (1 << (shift - 1))) >> shift)
    return min(out, INK_MAX)


# TABLES
class Tables:
    def __init__(self, knots=DEFAULT_KNOTS):
        self.knots = knots
        self.curves = [[0] * CURVE_ENTRIES for _ in range(CHANNELS)]
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.knot_values = [identity_knots(knots) for _ in range(INKS)]
        self.limit = LIMIT_RESET

    def node(self, i, j, k, l):
        bank, word = node_map(i, j, k, l)
        return self.banks[bank][word]

    def set_node(self, i, j, k, l, value):
        bank, word = node_map(i, j, k, l)
        self.banks[bank][word] = value & 0xFFFFFFFFFFFFFFFF

    def node_list(self):
        return [self.node(*node_coordinates(n)) for n in range(GRID ** 4)]

    def load_nodes(self, values):
        for n, value in enumerate(values):
            self.set_node(*node_coordinates(n), value)


# PIXEL PATH
def linear_inks(tables, pix_data):
    channels = unpack_pixel(pix_data)
    points = [coordinate(tables.curves[ch][channels[ch]]) for ch in range(CHANNELS)]
    cells = [p[0] for p in points]
    fractions = [p[1] for p in points]
    vertices, weights, _ = simplex(cells, fractions)
    corners = [unpack_inks(tables.node(*v)) for v in vertices]
    return [ink_lane([corners[m][e] for m in range(5)], weights) for e in range(INKS)]


def process_pixel(tables, pix_data, revision=0):
    inks = linear_inks(tables, pix_data)
    limited, hit = limit_inks(inks, tables.limit)
    out = [out_curve(limited[e], tables.knot_values[e]) for e in range(INKS)]
    if revision >= 1:
        out = [0 if v < 4 else v for v in out]
    return pack_inks(out), hit


def process_stream(tables, pixels, revision=0):
    results = []
    for eop, eol, pix_data in pixels:
        ink_data, _ = process_pixel(tables, pix_data, revision)
        results.append((eop, eol, ink_data))
    return results


# REGISTER MAP
ID_CODE = 0x43534500
ADDRESS_ID = 0x0000
ADDRESS_STATUS = 0x0004
ADDRESS_CTRL = 0x0008
ADDRESS_LIMIT = 0x000C
KNOT_BASE = 0x0400
CURVE_BASE = 0x1000
NODE_BASE = 0x8000


def knot_address(ink, knot):
    return KNOT_BASE + 0x100 * ink + 4 * knot


def curve_address(channel, entry):
    return CURVE_BASE + 0x400 * channel + 4 * entry


def node_address(i, j, k, l, high=False):
    return NODE_BASE + 8 * (512 * i + 64 * j + 8 * k + l) + (4 if high else 0)


def node_low_half(node):
    return ((node >> 60) & 0x3) << 30 | (node & 0x3FFFFFFF)


def node_high_half(node):
    return ((node >> 62) & 0x3) << 30 | ((node >> 30) & 0x3FFFFFFF)


class RegisterMap:
    def __init__(self, tables=None, knots=DEFAULT_KNOTS, revision=0):
        self.tables = tables if tables is not None else Tables(knots)
        self.revision = revision
        self.pipe_idle = True
        self.pclk_in_reset = False
        self.enable = 0
        self.limited = 0
        self.staged_valid = False
        self.staged_node = None
        self.staged_data = 0

    # presetn alone, tables kept
    def reset_pclk(self):
        self.enable = 0
        self.limited = 0
        self.tables.limit = LIMIT_RESET
        self.tables.knot_values = [identity_knots(self.tables.knots) for _ in range(INKS)]
        self.staged_valid = False
        self.staged_node = None
        self.staged_data = 0

    def record_limit_hit(self):
        if self.revision >= 1:
            self.limited = 1

    def _tables_open(self):
        return self.enable == 0 and self.pipe_idle

    def _decode(self, address):
        if address < 0x0010:
            return ("register", address)
        if KNOT_BASE <= address < KNOT_BASE + 0x100 * INKS:
            ink = (address - KNOT_BASE) >> 8
            knot = ((address - KNOT_BASE) & 0xFF) >> 2
            if knot < self.tables.knots:
                return ("knot", (ink, knot))
            return None
        if CURVE_BASE <= address < CURVE_BASE + 0x400 * CHANNELS:
            return ("curve", ((address - CURVE_BASE) >> 10, ((address - CURVE_BASE) & 0x3FF) >> 2))
        if NODE_BASE <= address <= 0xFFFF:
            index = (address - NODE_BASE) >> 3
            fields = ((index >> 9) & 7, (index >> 6) & 7, (index >> 3) & 7, index & 7)
            if 7 in fields:
                return ("bad_node", (fields, (address >> 2) & 1))
            return ("node", (fields, (address >> 2) & 1))
        return None

    def _access_ok(self, address, size):
        return size == 2 and (address & 3) == 0 and 0 <= address <= 0xFFFF

    def read(self, address, size=2):
        if not self._access_ok(address, size):
            return 0, ERROR
        if address == ADDRESS_ID:
            return ID_CODE | (self.revision & 0xF), OKAY
        if address == ADDRESS_STATUS:
            return (1 if self.pipe_idle else 0) | (self.limited << 1), OKAY
        if self.pclk_in_reset:
            return 0, ERROR
        target = self._decode(address)
        if target is None:
            return 0, ERROR
        kind, where = target
        if kind == "register":
            if address == ADDRESS_CTRL:
                return self.enable, OKAY
            return self.tables.limit, OKAY
        if kind == "knot":
            ink, knot = where
            return self.tables.knot_values[ink][knot], OKAY
        if not self._tables_open() or kind == "bad_node":
            return 0, ERROR
        if kind == "curve":
            channel, entry = where
            return self.tables.curves[channel][entry], OKAY
        fields, high = where
        node = self.tables.node(*fields)
        return (node_high_half(node) if high else node_low_half(node)), OKAY

    def write(self, address, data, size=2):
        if not self._access_ok(address, size):
            return 0, ERROR
        data &= 0xFFFFFFFF
        if address == ADDRESS_ID:
            return 0, ERROR
        if self.pclk_in_reset:
            return 0, ERROR
        if address == ADDRESS_STATUS:
            if data & 2:
                self.limited = 0
            return 0, OKAY
        target = self._decode(address)
        if target is None:
            return 0, ERROR
        kind, where = target
        if kind == "register" and address == ADDRESS_CTRL:
            self.enable = data & 1
            return 0, OKAY
        if kind in ("node", "bad_node") and where[1] == 0:
            return self._write_node_low(kind, where[0], data)
        if not self._tables_open() or kind == "bad_node":
            return 0, ERROR
        if kind == "register":
            self.tables.limit = data & 0x1FFF
        elif kind == "knot":
            ink, knot = where
            self.tables.knot_values[ink][knot] = data & 0x7FF
        elif kind == "curve":
            channel, entry = where
            self.tables.curves[channel][entry] = data & 0xFFFF
        else:
            return self._write_node_high(where[0], data)
        return 0, OKAY

    def _write_node_low(self, kind, fields, data):
        if not self._tables_open() or kind == "bad_node":
            self.staged_valid = False
            return 0, ERROR
        self.staged_valid = True
        self.staged_node = fields
        self.staged_data = data
        return 0, OKAY

    def _write_node_high(self, fields, data):
        if not self.staged_valid or self.staged_node != fields:
            return 0, ERROR
        low = self.staged_data
        node = (((data >> 30) & 3) << 62 | ((low >> 30) & 3) << 60
                | (data & 0x3FFFFFFF) << 30 | (low & 0x3FFFFFFF))
        self.tables.set_node(*fields, node)
        self.staged_valid = False
        return 0, OKAY


# HEX FILES
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder, knots=DEFAULT_KNOTS):
    tables = Tables(knots)
    curves = read_hex(f"{folder}/curves.hex")
    tables.curves = [curves[256 * c:256 * (c + 1)] for c in range(CHANNELS)]
    tables.load_nodes(read_hex(f"{folder}/nodes.hex"))
    knot_values = read_hex(f"{folder}/knots.hex")
    tables.knot_values = [knot_values[knots * e:knots * (e + 1)] for e in range(INKS)]
    tables.limit = read_hex(f"{folder}/limit.hex")[0]
    words = read_hex(f"{folder}/pixels.hex")
    pixels = [((w >> 33) & 1, (w >> 32) & 1, w & 0xFFFFFFFF) for w in words]
    return tables, pixels


def main():
    parser = argparse.ArgumentParser(description="Recompute a case's expected inks and compare them with inks.hex.")
    parser.add_argument("case", help="folder holding the case's hex files")
    parser.add_argument("--revision", type=int, default=0)
    arguments = parser.parse_args()

    tables, pixels = load_case(arguments.case)
    expected = read_hex(f"{arguments.case}/inks.hex")
    results = process_stream(tables, pixels, arguments.revision)
    words = [eop << 61 | eol << 60 | ink for eop, eol, ink in results]
    mismatches = sum(1 for a, b in zip(words, expected) if a != b) + abs(len(words) - len(expected))
    print(f"{arguments.case}: {len(words)} pixels, {mismatches} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
