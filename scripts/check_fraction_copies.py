#!/usr/bin/env python3
"""Counts the kept register copies of a synthesized netlist: the slot-stage fraction flops of the return crossbar
(two copies of 36 bits) and the one-hot rotation select flops of the node banks (five copies of five bits)."""
import argparse
import os
import re
import sys
import tempfile

FRACTION_BITS = 36
FRACTION_COPIES = 2
SELECT_BITS = 5
SELECT_COPIES = 5

FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\S+)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\S+)", re.MULTILINE)
FRACTION = re.compile(r"slot_fraction\[(\d+)\]")
SELECT = re.compile(r"g_slot_select\[(\d+)\]\.select\[(\d+)\]")


def flops(text, module):
    """Names of the flops inside the one module whose name holds `module`."""
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    found = [number for number, (_, name) in enumerate(starts) if module in name]
    if len(found) != 1:
        raise ValueError(f"expected one {module} module, found {len(found)}")
    number = found[0]
    start = starts[number][0]
    end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
    return [flop.group(2) for flop in FLOP.finditer(text, start, end)]


def count(text):
    """Fraction flop indices in return_xbar and (slot, bit) pairs of select flops in node_banks."""
    fractions = [int(m.group(1)) for m in map(FRACTION.search, flops(text, "return_xbar")) if m]
    selects = [(int(m.group(1)), int(m.group(2))) for m in map(SELECT.search, flops(text, "node_banks")) if m]
    return fractions, selects


def report(label, what, module, found, copies, bits, path):
    """Prints one group's verdict; 0 when `found` is every index of `copies` x `bits` exactly once."""
    count = copies * bits
    expected = list(range(count)) if isinstance(found[0] if found else 0, int) else \
        [(copy, bit) for copy in range(copies) for bit in range(bits)]
    if sorted(found) != expected:
        print(f"{label} COPIES FAIL: {len(found)} {what} flops in {module} of {path}, "
              f"expected {count} ({copies} copies of {bits} bits)")
        return 1
    print(f"{label} COPIES PASS: {len(found)} {what} flops in {module}, {copies} copies of {bits} bits")
    return 0


def judge(path):
    with open(path) as handle:
        text = handle.read()
    fractions, selects = count(text)
    status = report("FRACTION", "fraction", "return_xbar", fractions, FRACTION_COPIES, FRACTION_BITS, path)
    status |= report("SELECT", "rotation select", "node_banks", selects, SELECT_COPIES, SELECT_BITS, path)
    return status


def selftest(path):
    # A netlist where synthesis merged the fraction copies keeps only the first 36 flops, and one where it merged the
    # select copies keeps only slot 0's five
    with open(path) as handle:
        text = handle.read()
    bad = {
        "merged fraction copies": re.sub(
            r"^\s*sg13g2_s?df\w+\s+\S*slot_fraction\[(3[6-9]|[4-6]\d|7[01])\]\S*\s*\([^;]*;", "", text,
            flags=re.MULTILINE),
        "merged select copies": re.sub(
            r"^\s*sg13g2_s?df\w+\s+\S*g_slot_select\[[1-4]\]\.select\[\d\]\S*\s*\([^;]*;", "", text,
            flags=re.MULTILINE),
    }
    status = 0
    with tempfile.TemporaryDirectory() as work:
        for title, netlist in bad.items():
            if netlist == text:
                print(f"COPIES SELFTEST FAIL: the netlist with {title} could not be built")
                status = 1
                continue
            copy = os.path.join(work, "bad.v")
            with open(copy, "w") as handle:
                handle.write(netlist)
            if judge(copy) == 0:
                print(f"COPIES SELFTEST FAIL: a netlist with {title} passed")
                status = 1
            else:
                print(f"COPIES SELFTEST: a netlist with {title} was refused")
    print("COPIES SELFTEST PASS" if status == 0 else "COPIES SELFTEST FAIL")
    return status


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
