#!/usr/bin/env python3
import argparse
import math
import os
import sys

CORNERS = ["slow", "typ", "fast"]
CLOCKS = ["pclk", "hclk"]
CLASSES = [
    ("above", "Buffers above the gates"),
    ("gate", "Clock gates"),
    ("copy", "Gate copies"),
    ("below", "Buffers below the gates"),
    ("standin", "Stand-ins for ungated registers"),
    ("port_delay", "Port-delay buffers"),
    ("dummy", "Dummy loads"),
    ("delay", "Delay cells"),
]
FIELDS = {"CORNER": 2, "ODB": 2, "SPEF": 2, "SDC": 2, "CELL": 6, "SINK": 9, "OTHER": 5, "PORT": 2, "END": 2}


class TreeError(Exception):
    pass


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TreeError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise TreeError(f"{where}: {text} is not a finite number")
    return value


# DUMPS
def read_dump(path, corner):
    if not os.path.isfile(path):
        raise TreeError(f"{path} not found")
    with open(path) as handle:
        lines = handle.read().splitlines()
    dump = {"cells": {}, "sinks": {}, "ports": set(), "others": []}
    records = 0
    ended = False
    for line_number, line in enumerate(lines, 1):
        where = f"{path} line {line_number}"
        fields = line.split()
        if ended:
            raise TreeError(f"{where}: text after the END line")
        if not fields or fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise TreeError(f"{where} is truncated or unparsed: '{line}'")
        key = fields[0]
        if key in ("CORNER", "ODB", "SPEF", "SDC"):
            if key.lower() in dump:
                raise TreeError(f"{where}: a second {key} line")
            dump[key.lower()] = fields[1]
            continue
        if key == "END":
            if not fields[1].isdigit() or int(fields[1]) != records:
                raise TreeError(f"{where}: END counts {fields[1]} records where the dump holds {records}")
            ended = True
            continue
        records += 1
        if key != "PORT" and fields[1] not in CLOCKS:
            raise TreeError(f"{where}: clock {fields[1]} is not one of {', '.join(CLOCKS)}")
        if key == "CELL":
            _, clock, name, master, kind, gate = fields
            if kind not in dict(CLASSES):
                raise TreeError(f"{where}: unknown class {kind}")
            if name in dump["cells"]:
                raise TreeError(f"{where}: {name} is listed twice")
            dump["cells"][name] = (clock, master, kind, gate)
        elif key == "SINK":
            _, clock, pin, kind, gate, levels, early, late, slew = fields
            if kind not in ("register", "sram"):
                raise TreeError(f"{where}: unknown sink kind {kind}")
            if not levels.isdigit():
                raise TreeError(f"{where}: '{levels}' is not a level count")
            if pin in dump["sinks"]:
                raise TreeError(f"{where}: {pin} is listed twice")
            dump["sinks"][pin] = (clock, kind, gate, int(levels), finite(early, where), finite(late, where),
                                  finite(slew, where))
        elif key == "PORT":
            dump["ports"].add(fields[1])
        else:
            dump["others"].append(tuple(fields[1:]))
    if not ended:
        raise TreeError(f"{path} has no END line")
    for key in ("corner", "odb", "spef", "sdc"):
        if key not in dump:
            raise TreeError(f"{path} has no {key.upper()} line")
    if dump["corner"] != corner:
        raise TreeError(f"{path} is the dump of corner {dump['corner']}, not {corner}")
    for clock in CLOCKS:
        if not any(sink[0] == clock and sink[1] == "register" for sink in dump["sinks"].values()):
            raise TreeError(f"{path}: {clock} reaches no register")
    for pin in dump["ports"]:
        if pin not in dump["sinks"]:
            raise TreeError(f"{path}: port register pin {pin} is not a sink of the tree")
    below = [(name, cell[3]) for name, cell in dump["cells"].items()]
    below += [(pin, sink[2]) for pin, sink in dump["sinks"].items()]
    for name, gate in below:
        if gate != "-" and dump["cells"].get(gate, (None, None, None))[2] not in ("gate", "copy"):
            raise TreeError(f"{path}: {name} is below {gate}, which is not a clock gate of the dump")
    return dump


def same_tree(dumps):
    first = dumps[CORNERS[0]]
    for corner in CORNERS[1:]:
        other = dumps[corner]
        if other["odb"] != first["odb"] or other["sdc"] != first["sdc"]:
            raise TreeError(f"the {corner} dump reads {other['odb']} and {other['sdc']}, the {CORNERS[0]} dump "
                            f"{first['odb']} and {first['sdc']}")
        if other["cells"] != first["cells"] or other["ports"] != first["ports"] or other["others"] != first["others"]:
            raise TreeError(f"the {corner} and {CORNERS[0]} dumps differ in their tree cells or port registers")
        if {pin: sink[:4] for pin, sink in other["sinks"].items()} != \
                {pin: sink[:4] for pin, sink in first["sinks"].items()}:
            raise TreeError(f"the {corner} and {CORNERS[0]} dumps differ in their clock pins")


# FIGURES
# A pin's arrival is taken midway between its early and late arrival, which removes the SDC's 5% derates as the
# sign-off does for port skew.
def clock_figures(dump, clock):
    registers = {pin: sink for pin, sink in dump["sinks"].items() if sink[0] == clock and sink[1] == "register"}
    every = {pin: sink for pin, sink in dump["sinks"].items() if sink[0] == clock}
    arrival = {pin: (sink[4] + sink[5]) / 2 for pin, sink in registers.items()}
    mean = sum(arrival.values()) / len(arrival)
    worst = max(registers, key=lambda pin: (registers[pin][6], pin))
    worst_any = max(every, key=lambda pin: (every[pin][6], pin))
    ports = [pin for pin in dump["ports"] if pin in registers]
    if not ports:
        raise TreeError(f"{dump['corner']}: {clock} has no port register")
    port = max(ports, key=lambda pin: (abs(arrival[pin] - mean), pin))
    return {
        "registers": len(registers),
        "srams": len(every) - len(registers),
        "min": min(arrival.values()),
        "mean": mean,
        "max": max(arrival.values()),
        "skew": max(arrival.values()) - min(arrival.values()),
        "slew": registers[worst][6],
        "slew_pin": worst,
        "slew_any": every[worst_any][6],
        "slew_any_pin": worst_any,
        "ports": len(ports),
        "spread": arrival[port] - mean,
        "spread_pin": port,
    }


def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(cell.ljust(width) for cell, width in zip(header, widths)) + " |",
             rule.replace("-", "=")]
    for row in cells[1:]:
        lines.append("| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |")
        lines.append(rule)
    return "\n".join(lines)


# REPORT
def report(paths):
    dumps = {corner: read_dump(paths[corner], corner) for corner in CORNERS}
    same_tree(dumps)
    first = dumps[CORNERS[0]]
    out = []
    title = "Clock tree of " + first["odb"]
    out += [title, "=" * len(title), ""]
    out.append("Generated by scripts/clock_tree.py from the dumps of scripts/clock_tree.tcl. The database "
               f"``{first['odb']}`` was read with the functional constraints ``{first['sdc']}`` (clocks propagated) "
               "and the flow's extracted SPEF of each corner, one OpenROAD session per corner:")
    out.append("")
    for corner in CORNERS:
        out.append(f"- {corner}: ``{dumps[corner]['spef']}``")
    out.append("")

    out += ["Tree cells", "----------", ""]
    masters = sorted({cell[1] for cell in first["cells"].values()})
    rows = []
    for kind, label in CLASSES:
        row = [label]
        for master in masters:
            count = sum(1 for cell in first["cells"].values() if cell[2] == kind and cell[1] == master)
            row.append(count or "")
        row.append(sum(1 for cell in first["cells"].values() if cell[2] == kind))
        rows.append(row)
    rows.append(["All"] + [sum(1 for cell in first["cells"].values() if cell[1] == master) for master in masters]
                + [len(first["cells"])])
    out.append(rst_table(["Class"] + [master.replace("sg13g2_", "") for master in masters] + ["Cells"], rows))
    out.append("")
    out.append("Masters are named without the kit's sg13g2\\_ prefix. A dummy load drives nothing. Delay cells are "
               "delay-gate masters and the buffers that the tree builder names delaybuf. Stand-ins "
               "(ungated_root_buffer) and port-delay buffers (port_delay_buffer) are known by the names that the "
               "clock-tree stage gives them, gate copies by their _clone suffix. Every other buffer is above or "
               "below the gates by its place in the tree, so the leaf buffers of ungated registers, which have no "
               "gate above them, count as buffers above the gates.")
    out.append("")
    if first["others"]:
        listed = ", ".join(f"{name} ({master} {pin})" for clock, name, master, pin in first["others"][:5])
        out.append(f"{len(first['others'])} other cells have an input on a clock net and are not counted: {listed}.")
        out.append("")

    out += ["Levels below the gates", "----------------------", ""]
    gates = [name for name, cell in first["cells"].items() if cell[2] in ("gate", "copy")]
    deepest = {}
    pins_at = {}
    ungated = 0
    for pin, sink in first["sinks"].items():
        if sink[1] != "register":
            continue
        if sink[2] == "-":
            ungated += 1
            continue
        deepest[sink[2]] = max(deepest.get(sink[2], 0), sink[3])
        pins_at[sink[3]] = pins_at.get(sink[3], 0) + 1
    levels = sorted(set(deepest.values()) | set(pins_at))
    rows = [[level, sum(1 for value in deepest.values() if value == level), pins_at.get(level, 0)] for level in levels]
    out.append(rst_table(["Buffers between gate and register", "Gates, by their deepest register", "Register clock pins"],
                         rows))
    out.append("")
    idle = len([gate for gate in gates if gate not in deepest])
    if idle:
        out.append(f"{idle} of the {len(gates)} gates and gate copies clock no register.")
    else:
        out.append(f"Each of the {len(gates)} gates and gate copies clocks at least one register.")
    out.append(f"{ungated} register clock pins have no gate above them.")
    out.append("")

    out += ["Insertion delay, skew and slew", "------------------------------", ""]
    figures = {(corner, clock): clock_figures(dumps[corner], clock) for corner in CORNERS for clock in CLOCKS}
    rows = []
    for corner in CORNERS:
        for clock in CLOCKS:
            value = figures[(corner, clock)]
            rows.append([corner, clock, value["registers"], f"{value['min']:.3f}", f"{value['mean']:.3f}",
                         f"{value['max']:.3f}", f"{value['skew']:.3f}", f"{value['slew']:.3f}",
                         f"{value['slew_any']:.3f}", value["ports"], f"{value['spread']:+.3f}"])
    out.append(rst_table(["Corner", "Clock", "Registers", "Min (ns)", "Mean (ns)", "Max (ns)", "Skew (ns)",
                          "Slew (ns)", "Slew with SRAM (ns)", "Port registers", "Port spread (ns)"], rows))
    out.append("")
    out.append("Insertion delay is the clock arrival at the register clock pins, midway between the early and the "
               "late arrival, so without the 5% derates. SRAM clock pins are left out of it, as the sign-off leaves "
               "them out of the mean for port skew. Skew is the latest minus the earliest register of one clock, "
               "whether or not the two share a path. Slew is the worst rise or fall at a register clock pin, "
               "and with SRAM the worst of those and the SRAM clock pins. Port spread is the port register "
               "farthest from the mean register arrival, late positive. Port registers are those on the paths of "
               "the ports with a budget, scan ports included.")
    out.append("")
    rows = []
    for corner in CORNERS:
        for clock in CLOCKS:
            value = figures[(corner, clock)]
            rows.append([corner, clock, f"``{value['slew_pin']}``", f"``{value['slew_any_pin']}``",
                         f"``{value['spread_pin']}``"])
    out.append(rst_table(["Corner", "Clock", "Worst register slew", "Worst with SRAM", "Port spread"], rows))
    out.append("")
    out.append("The slow and fast SPEF are the flow's nominal extraction with capacitance scaled by 1.12 and 0.88, "
               "not separate extractions, and the sign-off extracts the layout again on its own. Hold repair "
               "cells, setup and hold slack and clock power are not part of this report.")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"tree dump of the {corner} corner")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        text = report({corner: getattr(arguments, corner) for corner in CORNERS})
    except TreeError as error:
        print(f"CLOCK TREE FAIL: {error}")
        return 1
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
