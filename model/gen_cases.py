import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import unimak_cse_model as model
from unimak_cse_model import CHANNELS, GRID, INKS, U_MAX

KNOTS = 9
cases_folder = None
CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

README = """Directed vectors
================

Every folder here is written by model/gen_cases.py from fixed seeds and must not be edited by hand.
Run ``python3 model/gen_cases.py`` from the repository root to regenerate them byte for byte.
"""


# FILE WRITING
def write_lines(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, tables, pixels):
    folder = os.path.join(cases_folder, name)
    os.makedirs(folder, exist_ok=True)
    results = model.process_stream(tables, pixels)

    write_lines(os.path.join(folder, "curves.hex"), [e for curve in tables.curves for e in curve], 4)
    write_lines(os.path.join(folder, "nodes.hex"), tables.node_list(), 16)
    write_lines(os.path.join(folder, "knots.hex"), [k for curve in tables.knot_values for k in curve], 3)
    write_lines(os.path.join(folder, "limit.hex"), [tables.limit], 4)
    write_lines(os.path.join(folder, "count.hex"), [len(pixels)], 8)
    write_lines(os.path.join(folder, "pixels.hex"), [eop << 33 | eol << 32 | data for eop, eol, data in pixels], 9)
    write_lines(os.path.join(folder, "inks.hex"), [eop << 61 | eol << 60 | ink for eop, eol, ink in results], 16)

    limited = sum(1 for _, _, data in pixels if model.process_pixel(tables, data)[1])
    size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
    print(f"{name:14s} {len(pixels):6d} pixels {limited:6d} limited {size:8d} bytes")


def mark_lines(data, line_length):
    last = len(data) - 1
    return [(1 if n == last else 0, 1 if n == last or n % line_length == line_length - 1 else 0, d)
            for n, d in enumerate(data)]


def clamp(value, low, high):
    return max(low, min(high, value))


# RANDOM
def random_case():
    rng = random.Random(101)
    tables = model.Tables(KNOTS)
    for ch in range(CHANNELS):
        for x in range(256):
            junk = rng.getrandbits(5) << 11
            u = rng.randrange(0, U_MAX + 1) if rng.random() < 0.8 else rng.randrange(U_MAX + 1, 2048)
            tables.curves[ch][x] = junk | u
    tables.load_nodes([rng.getrandbits(64) for _ in range(GRID ** 4)])
    tables.knot_values = [[rng.randrange(0, 2048) for _ in range(KNOTS)] for _ in range(INKS)]
    tables.limit = rng.randrange(2900, 3200)
    pixels = [rng.getrandbits(32) for _ in range(1500)]
    return tables, mark_lines(pixels, 100)


# WORKLOAD
def separation(c, m, y, k):
    gray = min(c, m, y)
    orange = max(0.0, min(m, y) - 0.6 * c) * 0.85
    green = max(0.0, min(c, y) - 0.6 * m) * 0.85
    cyan = c - 0.55 * green - 0.35 * gray
    magenta = m - 0.55 * orange - 0.35 * gray
    yellow = y - 0.45 * (orange + green) - 0.30 * gray
    black = min(1.0, k + 0.45 * gray * (1.0 - k))
    inks = [cyan, magenta, yellow, black, orange, green]
    return [clamp(round(1023 * clamp(v, 0.0, 1.0) ** 1.08), 0, 1023) for v in inks]


def workload_case():
    rng = random.Random(202)
    tables = model.Tables(KNOTS)
    for ch, gamma in enumerate((0.85, 1.0, 1.15, 1.3)):
        tables.curves[ch] = [round(U_MAX * (x / 255) ** gamma) for x in range(256)]
    for n in range(GRID ** 4):
        coordinates = model.node_coordinates(n)
        inks = separation(*[a / (GRID - 1) for a in coordinates])
        tables.set_node(*coordinates, model.pack_inks(inks))
    tables.limit = 2100

    width = 2400
    pixels = []
    for line in range(4):
        for x in range(width):
            wave = abs((x * (line + 3)) % 400 - 200)
            noise = [rng.randint(-6, 6) for _ in range(CHANNELS)]
            cyan = 255 * x // (width - 1)
            magenta = 255 - cyan
            yellow = 40 + 60 * line + wave // 4
            black = (cyan * cyan // 255) * line // 3
            pixels.append(model.pack_pixel([clamp(v + e, 0, 255) for v, e in
                                            zip((cyan, magenta, yellow, black), noise)]))
    return tables, mark_lines(pixels, width)


# EDGES
EDGE_FRACTIONS = (1, 64, 128, 192, 255)
EDGE_LIMIT = 3000


def edge_curve(channel):
    curve = [0] * 256
    for n in range(1, 7):
        curve[n] = 256 * n
    curve[7:16] = [1537, 1600, 2047, 0xF800 | U_MAX, 0x0800, 0xFFFF, 255, 1535, 1]
    for x in range(16, 46):
        cell, column = divmod(x - 16, len(EDGE_FRACTIONS))
        curve[x] = 256 * cell + EDGE_FRACTIONS[column]
    for x in range(46, 255):
        junk = ((x * 7 + channel) & 0x1F) << 11 if x % 2 else 0
        curve[x] = junk | round((x - 46) * U_MAX / 208)
    curve[255] = 0xA000 | U_MAX
    return curve


def edge_entry(cell, fraction):
    return 16 + len(EDGE_FRACTIONS) * cell + EDGE_FRACTIONS.index(fraction)


def weak_orders(items):
    if not items:
        yield []
        return
    for size in range(1, len(items) + 1):
        for block in itertools.combinations(items, size):
            rest = [x for x in items if x not in block]
            for tail in weak_orders(rest):
                yield [block] + tail


def edge_tables(limit):
    rng = random.Random(303)
    tables = model.Tables(KNOTS)
    tables.curves = [edge_curve(ch) for ch in range(CHANNELS)]
    for n in range(GRID ** 4):
        inks = [1023 * rng.getrandbits(1) for _ in range(INKS)]
        tables.set_node(*model.node_coordinates(n), rng.getrandbits(4) << 60 | model.pack_inks(inks))

    # Diagonal nodes hold totals at the limit and one above it, and single inks of 1 for LIMIT = 0.
    special = {
        (0, 0, 0, 0): [0] * 6,
        (1, 1, 1, 1): [500] * 6,
        (2, 2, 2, 2): [500, 500, 500, 500, 500, 501],
        (3, 3, 3, 3): [501, 500, 500, 500, 0, 1000],
        (4, 4, 4, 4): [0, 0, 0, 1, 0, 0],
        (5, 5, 5, 5): [0, 0, 0, 0, 1, 0],
        (6, 6, 6, 6): [1023] * 6,
        (6, 0, 0, 0): [1, 0, 0, 0, 0, 0],
        (0, 6, 0, 0): [1023] * 6,
    }
    for coordinates, inks in special.items():
        tables.set_node(*coordinates, model.pack_inks(inks))

    identity = model.identity_knots(KNOTS)
    curves = [list(identity) for _ in range(INKS)]
    curves[1][KNOTS - 2:KNOTS] = [900, 1030]
    curves[2][KNOTS - 1] = 2047
    curves[3][KNOTS - 2:KNOTS] = [1023, 1100]
    curves[4][KNOTS - 2:KNOTS] = [1500, 2047]
    curves[5][0:3] = [0, 2047, 128]
    tables.knot_values = curves
    tables.limit = limit
    return tables


def edge_pixels():
    rng = random.Random(304)
    pixels = []

    # every grid point
    for point in itertools.product(range(GRID), repeat=CHANNELS):
        pixels.append(list(point))

    # corners and the diagonal
    for point in itertools.product((0, 255), repeat=CHANNELS):
        pixels.append(list(point))
    for x in range(256):
        pixels.append([x] * CHANNELS)

    # every weak order of the four fractions
    for order in weak_orders(list(range(CHANNELS))):
        for _ in range(2):
            levels = sorted(rng.sample(EDGE_FRACTIONS[1:], len(order)), reverse=True)
            point = [0] * CHANNELS
            for block, fraction in zip(order, levels):
                for ch in block:
                    point[ch] = edge_entry(rng.randrange(0, 6), fraction)
            pixels.append(point)

    # single channel sweeps over the special entries
    for base in (0, 255):
        for ch in range(CHANNELS):
            for x in range(46):
                point = [base] * CHANNELS
                point[ch] = x
                pixels.append(point)

    for _ in range(300):
        pixels.append([rng.randrange(256) for _ in range(CHANNELS)])

    data = [model.pack_pixel(p) for p in pixels]
    marked = mark_lines(data, 37)
    middle = len(marked) // 2
    marked[middle] = (1, 1, marked[middle][2])
    return marked


# IDENTITY
def identity_case():
    tables = model.Tables(KNOTS)
    for ch in range(CHANNELS):
        tables.curves[ch] = [round(x * U_MAX / 255) for x in range(256)]
    for n in range(GRID ** 4):
        i, j, k, l = model.node_coordinates(n)
        inks = [
            min(1023, 153 * i + 12 * j + 4 * k + 2 * l),
            min(1023, 170 * j + 6 * i),
            170 * k,
            170 * l,
            15 * (i + j + k + l),
            1023 - 40 * (i + j + k + l),
        ]
        tables.set_node(i, j, k, l, model.pack_inks(inks))
    tables.limit = model.LIMIT_RESET

    found = {}
    for cyan in range(256):
        for magenta in range(256):
            for yellow, black in ((magenta // 3, (cyan + magenta) % 256), (255, 255)):
                data = model.pack_pixel([cyan, magenta, yellow, black])
                code = model.linear_inks(tables, data)[0]
                found.setdefault(code, data)
    missing = [code for code in range(1024) if code not in found]
    if missing:
        raise SystemExit(f"identity case misses cyan codes {missing[:8]}")
    return tables, mark_lines([found[code] for code in range(1024)], 256)


# KNOTS
def knots_case():
    rng = random.Random(505)
    tables = model.Tables(KNOTS)
    for ch in range(CHANNELS):
        tables.curves[ch] = [rng.getrandbits(16) for _ in range(256)]
    tables.load_nodes([rng.getrandbits(64) for _ in range(GRID ** 4)])

    fixed = [0x000, 0x7FF, 0x555, 0x2AA] + [1 << b for b in range(11)] + [0x7FF ^ (1 << b) for b in range(11)]
    others = rng.sample(sorted(set(range(2048)) - set(fixed)), 6 * KNOTS - len(fixed))
    values = fixed + others
    rng.shuffle(values)
    tables.knot_values = [values[KNOTS * e:KNOTS * (e + 1)] for e in range(INKS)]
    tables.limit = 4000
    pixels = [rng.getrandbits(32) for _ in range(16)]
    return tables, mark_lines(pixels, 8)


def main():
    global cases_folder
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES_FOLDER)
    cases_folder = parser.parse_args().out
    os.makedirs(cases_folder, exist_ok=True)
    with open(os.path.join(cases_folder, "README.rst"), "w", newline="\n") as handle:
        handle.write(README)

    write_case("random", *random_case())
    write_case("workload", *workload_case())
    pixels = edge_pixels()
    write_case("edges", edge_tables(EDGE_LIMIT), pixels)
    write_case("edges_limit0", edge_tables(0), pixels)
    write_case("identity", *identity_case())
    write_case("knots", *knots_case())
    return 0


if __name__ == "__main__":
    sys.exit(main())
