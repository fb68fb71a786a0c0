#!/usr/bin/env python3
"""Hand-off SDC of one mode and corner, and the checks that it reads on its own and times the ports as sign-off does."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("pclk", "hclk")


class HandoffError(Exception):
    pass


# ARRIVALS
def read_arrivals(path):
    arrivals = {}
    references = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "arrival" and words[1] in CLOCKS:
            arrivals[words[1]] = float(words[2])
        elif len(words) == 4 and words[0] == "reference" and words[1] in CLOCKS:
            references[words[1]] = (words[2], float(words[3]))
        else:
            raise HandoffError(f"{path}:{number}: unreadable line: {line!r}")
    for clock in CLOCKS:
        if clock not in arrivals:
            raise HandoffError(f"{path}: no mean arrival of {clock}")
    return arrivals, references


# TRANSLATION
# The budgets' clock words come from at_mean_arrival in the sign-off SDC, which times each port against the register
# nearest the mean arrival, through that register's derated clock path: late for a -max delay and early for a -min one,
# at inputs and outputs alike. Here each becomes '-clock CLOCK', and the mean arrival with the same derate is added to
# an input delay and taken from an output delay.
DERATE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay$")
OUTSIDE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+) (-max|-min) ([0-9.]+) (.+)$")
TREE_GUARD = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$")
FORBIDDEN = ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "clock_arrival", "clock_tree_built", "{*}$")


def read_derates(lines, source_name):
    derates = {}
    for line in lines:
        match = DERATE.match(line.strip())
        if match:
            side, value, kind = match.groups()
            derates.setdefault(side, set()).add(float(value))
    if set(derates) != {"early", "late"} or any(len(values) != 1 for values in derates.values()):
        raise HandoffError(f"{source_name}: expected one early and one late derate for cells and nets, found {derates}")
    return {side: values.pop() for side, values in derates.items()}


def translate(source, arrivals, references, mode, corner, stepping, source_name):
    lines = source.splitlines()
    derates = read_derates(lines, source_name)
    factor = {"-max": derates["late"], "-min": derates["early"]}
    outside = {}
    written = []
    written.append(f"# Hand-off constraints of unimak_cse stepping {stepping}, mode {mode}, {corner} corner.")
    written.append(f"# Written by flow/handoff_sdc.py from {source_name} and the stepping's final database.")
    written.append("")
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("# Port budgets count from the mean arrival"):
            index += 1
            continue
        if TREE_GUARD.match(stripped):
            if index + 2 >= len(lines) or lines[index + 1].strip() != "set_propagated_clock [all_clocks]" \
                    or lines[index + 2].strip() != "}":
                raise HandoffError(f"{source_name}:{index + 1}: unexpected clock tree block")
            written.append("set_propagated_clock [all_clocks]")
            index += 3
            continue
        if stripped == "source /opt/signoff/sdc.tcl":
            written.append("# MEAN CLOCK ARRIVAL")
            written.append(f"# Port budgets count from the mean clock arrival at the block's registers, {corner} corner (ns).")
            written.append("# A -max delay takes it with the late derate and a -min delay with the early one, as the sign-off")
            written.append("# timing does at the register nearest the mean.")
            for clock in CLOCKS:
                if clock in references:
                    pin, latency = references[clock]
                    written.append(f"# The sign-off timing takes {clock}'s budgets from {pin} at {latency:.4f} ns.")
                written.append(f"set {clock}_arrival {arrivals[clock]:.4f}")
            index += 1
            continue
        match = OUTSIDE.match(stripped)
        if match:
            name, clock = match.groups()
            if clock not in CLOCKS:
                raise HandoffError(f"{source_name}:{index + 1}: unknown clock {clock}")
            outside[name] = clock
            index += 1
            continue
        match = DELAY.match(stripped)
        if match:
            direction, name, side, budget, objects = match.groups()
            if name not in outside:
                raise HandoffError(f"{source_name}:{index + 1}: ${name} is not a clock reference")
            clock = outside[name]
            sign = "+" if direction == "input" else "-"
            arrival = f"{factor[side]:g} * ${clock}_arrival"
            written.append(f"set_{direction}_delay -clock {clock} {side} [expr {{{budget} {sign} {arrival}}}] {objects}")
            index += 1
            continue
        for word in FORBIDDEN:
            if word in line and not stripped.startswith("#"):
                raise HandoffError(f"{source_name}:{index + 1}: '{word}' left in a hand-off line: {line!r}")
        written.append(line)
        index += 1
    if set(outside.values()) != set(CLOCKS):
        raise HandoffError(f"{source_name}: budgets found for {sorted(set(outside.values()))}, not for both clocks")
    return "\n".join(written).rstrip() + "\n"


def command_write(arguments):
    arrivals, references = read_arrivals(arguments.arrival)
    source = Path(arguments.sdc).read_text()
    text = translate(source, arrivals, references, arguments.mode, arguments.corner, arguments.stepping, arguments.sdc)
    Path(arguments.out).write_text(text)
    print(f"HANDOFF SDC {arguments.out}: pclk {arrivals['pclk']:.4f} ns, hclk {arrivals['hclk']:.4f} ns")


# LOAD CHECK
# After read_sdc, the session must print nothing but its markers: no warning, no unconstrained endpoint, no error.
def check_load(log_text, status):
    if status != 0:
        raise HandoffError(f"the timing session ended with status {status}")
    lines = log_text.splitlines()
    markers = ("HANDOFF READ_SDC", "HANDOFF CHECK_SETUP", "HANDOFF END")
    positions = []
    for marker in markers:
        if marker not in lines:
            raise HandoffError(f"the session never printed {marker}")
        positions.append(lines.index(marker))
    if positions != sorted(positions):
        raise HandoffError("the session's markers are out of order")
    complaints = [line for line in lines[positions[0] + 1:positions[2]] if line.strip() and line not in markers]
    if complaints:
        raise HandoffError("reading the SDC or check_setup reported:\n  " + "\n  ".join(complaints[:20]))
    warnings = [line for line in lines if re.search(r"\b(Warning|Error)\b", line)]
    if warnings:
        raise HandoffError("the session warned:\n  " + "\n  ".join(warnings[:20]))


def command_check_load(arguments):
    check_load(Path(arguments.log).read_text(), int(arguments.status))
    print(f"HANDOFF LOAD PASS {arguments.sdc}: read_sdc and check_setup silent")


# SLACK COMPARISON
ENDPOINT = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S+.*)$")
HEADINGS = (re.compile(r"^Required\s+Actual$"), re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"), re.compile(r"^-+$"),
            re.compile(r"^No paths found\.$"))


def read_slacks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "END":
        raise HandoffError(f"{path} is incomplete")
    slacks = {}
    section = None
    group = None
    for line in lines[:-1]:
        stripped = line.strip()
        if not stripped or any(heading.match(stripped) for heading in HEADINGS):
            continue
        if stripped.startswith("SECTION "):
            section = tuple(stripped.split()[1:])
            if section not in (("max", "from"), ("max", "to"), ("min", "from"), ("min", "to")):
                raise HandoffError(f"{path}: unknown section {stripped}")
            group = None
            continue
        match = GROUP.match(stripped)
        if match:
            group = match.group(2)
            continue
        match = ENDPOINT.match(stripped)
        if not match or section is None or group is None:
            raise HandoffError(f"{path}: unparsed line {line!r}")
        slacks[(section, group, match.group(1))] = float(match.group(4))
    return slacks


def command_compare(arguments):
    arrivals, references = read_arrivals(arguments.arrival)
    late = read_derates(Path(arguments.sdc).read_text().splitlines(), arguments.sdc)["late"]
    if set(references) != set(CLOCKS):
        raise HandoffError(f"{arguments.arrival} names no sign-off reference register for every clock")
    # The sign-off reference register lies a little off the mean, so that offset, derated, is allowed on top.
    offset = max(late * abs(references[clock][1] - arrivals[clock]) for clock in CLOCKS)
    allowed = offset + arguments.tolerance_ps / 1000.0
    signoff = read_slacks(arguments.signoff)
    handoff = read_slacks(arguments.handoff)
    if not signoff:
        raise HandoffError(f"{arguments.signoff} has no port path")
    if set(signoff) != set(handoff):
        missing = sorted(set(signoff) ^ set(handoff))[:10]
        raise HandoffError(f"the two constraint sets time different endpoints, for example {missing}")
    worst = max(signoff, key=lambda key: abs(signoff[key] - handoff[key]))
    difference = abs(signoff[worst] - handoff[worst])
    line = (f"{len(signoff)} port-path endpoints, largest slack difference {difference * 1000:.1f} ps "
            f"({worst[0][0]} {worst[0][1]} port, group {worst[1]}, {worst[2]}: sign-off {signoff[worst]:.4f}, hand-off {handoff[worst]:.4f} ns)")
    line += f", allowed {allowed * 1000:.1f} ps"
    if difference > allowed:
        raise HandoffError(line)
    print(f"HANDOFF SLACK PASS {arguments.handoff}: {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--sdc", required=True)
    write.add_argument("--arrival", required=True)
    write.add_argument("--mode", required=True)
    write.add_argument("--corner", required=True)
    write.add_argument("--stepping", required=True)
    write.add_argument("--out", required=True)
    load = commands.add_parser("check-load")
    load.add_argument("--log", required=True)
    load.add_argument("--status", required=True)
    load.add_argument("--sdc", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--signoff", required=True)
    compare.add_argument("--handoff", required=True)
    compare.add_argument("--arrival", required=True)
    compare.add_argument("--sdc", required=True)
    compare.add_argument("--tolerance-ps", type=float, default=2.0)
    arguments = parser.parse_args()
    try:
        {"write": command_write, "check-load": command_check_load, "compare": command_compare}[arguments.command](arguments)
    except (HandoffError, OSError, ValueError) as error:
        print(f"HANDOFF FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
