#!/usr/bin/env python3
"""Counts the slot-stage fraction flops of the return crossbar in a synthesized netlist."""
import argparse
import os
import re
import sys
import tempfile

FRACTION_BITS = 36
COPIES = 2

FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\S+)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\S+)", re.MULTILINE)
NAME = re.compile(r"slot_fraction\[(\d+)\]")


def count(text):
    """Flop indices named slot_fraction[N] inside the return_xbar module."""
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    modules = [name for _, name in starts if "return_xbar" in name]
    if len(modules) != 1:
        raise ValueError(f"expected one return_xbar module, found {len(modules)}")
    indices = []
    for number, (start, name) in enumerate(starts):
        if "return_xbar" not in name:
            continue
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        for flop in FLOP.finditer(text, start, end):
            found = NAME.search(flop.group(2))
            if found:
                indices.append(int(found.group(1)))
    return indices


def judge(path):
    with open(path) as handle:
        text = handle.read()
    indices = count(text)
    expected = list(range(FRACTION_BITS * COPIES))
    if sorted(indices) != expected:
        print(f"FRACTION COPIES FAIL: {len(indices)} fraction flops in return_xbar of {path}, "
              f"expected {len(expected)} ({COPIES} copies of {FRACTION_BITS} bits)")
        return 1
    print(f"FRACTION COPIES PASS: {len(indices)} fraction flops in return_xbar, {COPIES} copies of {FRACTION_BITS} bits")
    return 0


def selftest(path):
    # A netlist where synthesis merged the copies keeps only the first 36 flops
    with open(path) as handle:
        text = handle.read()
    merged = re.sub(r"^\s*sg13g2_s?df\w+\s+\S*slot_fraction\[(3[6-9]|[4-6]\d|7[01])\]\S*\s*\([^;]*;", "",
                    text, flags=re.MULTILINE)
    if merged == text:
        print("FRACTION COPIES SELFTEST FAIL: the bad netlist could not be built")
        return 1
    with tempfile.TemporaryDirectory() as work:
        bad = os.path.join(work, "merged.v")
        with open(bad, "w") as handle:
            handle.write(merged)
        if judge(bad) == 0:
            print("FRACTION COPIES SELFTEST FAIL: a netlist with one copy passed")
            return 1
    print("FRACTION COPIES SELFTEST PASS: a netlist with one copy was refused")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        return selftest(args.netlist) if args.selftest else judge(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FRACTION COPIES FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
