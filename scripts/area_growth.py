#!/usr/bin/env python3
import argparse
import collections
import sys

# CELL CLASSES
# New cells are told apart by the names that each flow step gives them: the tree builder, the resizer's repair
# steps and the project's own clock and port stages. Tree buffers are told by the start of the whole name, since they
# carry the name of their clock net (clkbuf_0_banks/g_bank[4].capture_clk), other cells by the last path component,
# so that repair cells inside a unit count like those at the top.
CLASSES = [
    ("clock tree buffers", ("clkbuf_", "delaybuf_")),
    ("clock tree dummy loads", ("clkload",)),
    ("clock leaf and fanout repair", ("clock_leaf_", "clock_fanout_", "eco_clock_", "eco2_clock_", "eco3_clock_")),
    ("SRAM clock and read buffers", ("sram_clock_", "sram_read_")),
    ("hold repair", ("hold",)),
    ("setup repair buffers", ("rebuffer", "split", "clone")),
    ("electrical repair buffers", ("wire", "max_length", "max_cap", "load_slew", "fanout")),
    ("port buffers", ("port_buffer_",)),
    ("antenna diodes", ("ANTENNA",)),
]
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")


def load(path):
    cells = {}
    try:
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"AREA FAIL: {path} line {number} is not 'name master area type'")
                name, master, area, kind = fields
                cells[name] = (master, float(area), kind)
    except OSError as error:
        sys.exit(f"AREA FAIL: {error}")
    if not cells:
        sys.exit(f"AREA FAIL: {path} holds no cell")
    return cells


def standard(master, kind):
    return kind != "BLOCK" and not master.startswith(FILL_PREFIXES)


def cell_class(name, master):
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if name.startswith(("clkbuf_", "delaybuf_", "clkload")):
        return "clock tree dummy loads" if name.startswith("clkload") else "clock tree buffers"
    for label, prefixes in CLASSES:
        if name.split("/")[-1].startswith(prefixes):
            return label
    return "other new cells"


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area growth from one database to a later one")
    parser.add_argument("placed")
    parser.add_argument("final")
    parser.add_argument("--placed-name", default="placed")
    parser.add_argument("--final-name", default="final")
    args = parser.parse_args()

    placed = load(args.placed)
    final = load(args.final)
    placed_area = sum(area for master, area, kind in placed.values() if standard(master, kind))
    final_area = sum(area for master, area, kind in final.values() if standard(master, kind))

    counts = collections.Counter()
    areas = collections.Counter()
    others = collections.Counter()
    for name, (master, area, kind) in final.items():
        if not standard(master, kind):
            continue
        if name in placed:
            if placed[name][0] != master:
                counts["resized cells (area change)"] += 1
                areas["resized cells (area change)"] += area - placed[name][1]
            continue
        label = cell_class(name, master)
        counts[label] += 1
        areas[label] += area
        if label == "other new cells":
            others[name.split("/")[-1].rstrip("0123456789_")] += 1
    for name, (master, area, kind) in placed.items():
        if standard(master, kind) and name not in final:
            counts["removed cells"] += 1
            areas["removed cells"] -= area

    growth = final_area - placed_area
    print(f"{'class':34} {'cells':>7} {'area um2':>10} {'share':>7}")
    for label in [label for label, prefixes in CLASSES] + ["other new cells", "resized cells (area change)",
                                                           "removed cells"]:
        share = areas[label] / growth * 100 if growth else 0.0
        print(f"{label:34} {counts[label]:7d} {areas[label]:10.0f} {share:6.1f}%")
    print(f"{'total growth':34} {sum(counts.values()):7d} {growth:10.0f}")
    print(f"standard-cell area {args.placed_name} {placed_area:.0f} um2, {args.final_name} {final_area:.0f} um2 "
          f"({growth / placed_area * 100:+.1f}%)")
    if others:
        print("other new cells by name: " + ", ".join(f"{prefix} {count}" for prefix, count in others.most_common(8)))
    accounted = sum(areas.values())
    if abs(accounted - growth) > 1.0:
        sys.exit(f"AREA FAIL: the classes add up to {accounted:.0f} um2, the growth is {growth:.0f} um2")


if __name__ == "__main__":
    main()
