#!/usr/bin/env python3
"""Every measured figure of the integration notes, one per line as 'name value source', from one build folder."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
RESET_PORTS = ("presetn", "hresetn")
LANE_LOW_BITS = [f"linear_ink[{10 * lane + bit}]" for lane in range(6) for bit in (0, 1)]
SRAM_HOLD_STEP = 15.0 / 80.0


class FigureError(Exception):
    pass


class Figures:
    def __init__(self, build):
        self.build = build
        self.rows = []

    def source(self, path):
        path = Path(path)
        try:
            return str(path.resolve().relative_to(self.build.resolve()))
        except ValueError:
            return str(path)

    def add(self, name, value, source):
        if isinstance(value, float):
            value = f"{value:.4f}".rstrip("0").rstrip(".") if abs(value) < 1e6 else f"{value:.1f}"
        value = str(value)
        if not value or re.search(r"\s", value):
            raise FigureError(f"figure {name} has an empty or spaced value {value!r}")
        self.rows.append((name, value, source))


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise FigureError(f"{path}: missing or empty")
    return path


def read_text(path):
    return need(path).read_text(errors="replace")


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise FigureError(f"{what}: {text!r} is not a number")


def match(pattern, text, what):
    found = re.search(pattern, text, re.M)
    if not found:
        raise FigureError(f"{what}: no line matches {pattern!r}")
    return found


# SIGN-OFF REPORTS
def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise FigureError(f"{path}: not JSON ({error})")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise FigureError(f"{path}: no {key}")
    return report


def report_figure(report, key, path):
    if key not in report["figures"]:
        raise FigureError(f"{path}: no figure {key}")
    return number(report["figures"][key], f"{path} {key}")


def report_item(report, check, item, path):
    if check not in report["checks"]:
        raise FigureError(f"{path}: no check {check}")
    for entry in report["checks"][check].get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise FigureError(f"{path}: check {check} has no item {item}")


def signoff_verdict(log_path):
    lines = [line for line in read_text(log_path).splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        raise FigureError(f"{log_path}: no SIGNOFF line")
    found = match(r"^SIGNOFF (PASS|FAIL) (\S+)", lines[-1], str(log_path))
    return found.group(1), lines[-1]


# ABSTRACT
def read_lef(path):
    text = read_text(path)
    size = match(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, f"{path} SIZE")
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = block.groups()
        use = match(r"USE (\w+)", body, f"{path} pin {name}").group(1)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise FigureError(f"{path} pin {name}: unreadable line {line.strip()!r}")
                rects.append((layer, *[number(word, f"{path} pin {name}") for word in words[1:5]]))
        if not rects:
            raise FigureError(f"{path} pin {name}: no shape")
        pins[name] = (use, rects)
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        raise FigureError(f"{path}: no OBS section")
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(number(word, f"{path} OBS") for word in words[1:5]))
    if not pins or not obstructions:
        raise FigureError(f"{path}: no pins or no obstructions")
    return (number(size.group(1), "SIZE"), number(size.group(2), "SIZE")), pins, obstructions


def obstructions_bottom(obstructions):
    return min(rect[1] for rects in obstructions.values() for rect in rects)


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_index(pin):
    found = re.search(r"\[(\d+)\]$", pin)
    return int(found.group(1)) if found else -1


def pin_figures(figures, lef_path, die, pins, obstructions):
    width, height = die
    source = f"{figures.source(lef_path)} (abstract)"
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, (use, rects) in pins.items():
        if use != "SIGNAL":
            continue
        layer, x0, y0, x1, y1 = rects[0]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if x0 <= 0.0:
            edge = "west"
        elif x1 >= width:
            edge = "east"
        elif y1 >= height:
            edge = "north"
        elif y0 <= 0.0:
            edge = "south"
        else:
            raise FigureError(f"{lef_path}: pin {name} is on no edge")
        edges[edge].append((name, layer, centre, (x1 - x0, y1 - y0)))
    figures.add("die_width_um", width, source)
    figures.add("die_height_um", height, source)
    figures.add("pins_south", len(edges["south"]), source)
    for edge in ("west", "east", "north"):
        entries = edges[edge]
        if len(entries) < 2:
            raise FigureError(f"{lef_path}: fewer than two pins on the {edge} edge")
        axis = 0 if edge == "north" else 1
        entries.sort(key=lambda entry: entry[2][axis])
        positions = [entry[2][axis] for entry in entries]
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        if len(steps) != 1:
            raise FigureError(f"{lef_path}: the {edge} pins stand at uneven pitches {sorted(steps)}")
        layers = {entry[1] for entry in entries}
        shapes = {(round(entry[3][0], 3), round(entry[3][1], 3)) for entry in entries}
        if len(layers) != 1 or len(shapes) != 1:
            raise FigureError(f"{lef_path}: the {edge} pins mix layers {layers} or shapes {shapes}")
        order = []
        for name, *_ in entries:
            if not order or order[-1][0] != bus_name(name):
                order.append([bus_name(name), []])
            order[-1][1].append(bit_index(name))
        for bus, bits in order:
            if bits != sorted(bits) or len(set(bits)) != len(bits):
                raise FigureError(f"{lef_path}: the {edge} pins of {bus} are not in ascending bit order")
        if len({bus for bus, _ in order}) != len(order):
            raise FigureError(f"{lef_path}: a bus on the {edge} edge is split")
        figures.add(f"pins_{edge}", len(entries), source)
        figures.add(f"pins_{edge}_layer", layers.pop(), source)
        figures.add(f"pins_{edge}_pitch_um", steps.pop(), source)
        figures.add(f"pins_{edge}_first_um", positions[0], source)
        figures.add(f"pins_{edge}_last_um", positions[-1], source)
        shape = shapes.pop()
        figures.add(f"pins_{edge}_shape_um", f"{shape[0]:g}x{shape[1]:g}", source)
        figures.add(f"pins_{edge}_order", ",".join(bus for bus, _ in order), source)
        for name, _, centre, _ in entries:
            if name in ("pclk", "hclk"):
                figures.add(f"pin_{name}_x_um", centre[0], source)
        figures.add(f"pins_{edge}_first_port", entries[0][0], source)

    # Supply pins
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise FigureError(f"{lef_path}: no supply pin {net}")
        use, rects = pins[net]
        layers = {rect[0] for rect in rects}
        widths = {round(rect[3] - rect[1], 3) for rect in rects}
        if len(layers) != 1 or len(widths) != 1:
            raise FigureError(f"{lef_path}: {net} straps mix layers {layers} or widths {widths}")
        xs = sorted(rect[1] for rect in rects)
        steps = {round(b - a, 3) for a, b in zip(xs, xs[1:])}
        if len(steps) != 1:
            raise FigureError(f"{lef_path}: {net} straps stand at uneven pitches {sorted(steps)}")
        extents = {}
        for rect in rects:
            extents.setdefault((rect[2], rect[4]), []).append(rect[1])
        common = max(extents, key=lambda key: len(extents[key]))
        figures.add(f"supply_{net}_pins", len(rects), source)
        figures.add(f"supply_{net}_layer", layers.pop(), source)
        figures.add(f"supply_{net}_width_um", widths.pop(), source)
        figures.add(f"supply_{net}_pitch_um", steps.pop(), source)
        figures.add(f"supply_{net}_first_x_um", xs[0], source)
        figures.add(f"supply_{net}_y_um", f"{common[0]:g}..{common[1]:g}", source)
        others = [key for key in extents if key != common]
        if len(others) > 1:
            raise FigureError(f"{lef_path}: {net} straps have more than two extents")
        if others:
            other = others[0]
            figures.add(f"supply_{net}_long_straps", len(extents[other]), source)
            figures.add(f"supply_{net}_long_first_x_um", min(extents[other]), source)
            figures.add(f"supply_{net}_long_y_um", f"{other[0]:g}..{other[1]:g}", source)
        else:
            figures.add(f"supply_{net}_long_straps", 0, source)
    vss = sorted(rect[1] for rect in pins["VSS"][1])
    vdd = sorted(rect[1] for rect in pins["VDD"][1])
    strap = pins["VSS"][1][0][3] - pins["VSS"][1][0][1]
    gaps = {round(min(x for x in vdd if x > edge) - edge - strap, 3) for edge in vss if any(x > edge for x in vdd)}
    if len(gaps) != 1:
        raise FigureError(f"{lef_path}: VSS to VDD strap offsets differ: {sorted(gaps)}")
    figures.add("supply_vss_to_vdd_gap_um", gaps.pop(), source)

    # Obstructions
    bottoms = {round(rect[1], 3) for rects in obstructions.values() for rect in rects}
    whole = all(len(rects) == 1 and rects[0][0] == 0 and rects[0][2] == width and rects[0][3] == height
                for rects in obstructions.values())
    if len(bottoms) != 1 or not whole:
        raise FigureError(f"{lef_path}: the obstructions are not one full-width block per layer")
    figures.add("abstract_obstructed_layers", ",".join(obstructions), source)
    figures.add("abstract_open_south_um", bottoms.pop(), source)


# LIBERTY VIEWS
def groups(text, keyword):
    """Each (argument, body) of the groups named keyword at any depth, by brace matching."""
    found = []
    for start in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = start.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise FigureError(f"unbalanced braces after {keyword}({start.group(1)})")
        found.append((start.group(1), text[start.end():index - 1]))
    return found


def read_liberty(path):
    text = read_text(path)
    pins = {}
    for name, body in groups(text, "pin"):
        capacitance = re.search(r"^\s*capacitance : ([0-9.eE+-]+);", body, re.M)
        direction = match(r"direction : (\w+);", body, f"{path} pin {name}").group(1)
        arcs = []
        for _, timing in groups(body, "timing"):
            related = re.search(r'related_pin : "([^"]+)";', timing)
            related = related.group(1) if related else ""
            kind = match(r"timing_type : (\w+);", timing, f"{path} pin {name} timing").group(1)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", timing, re.S):
                values = re.search(r'values\((.*?)\);', table.group(3), re.S)
                if not values:
                    raise FigureError(f"{path} pin {name}: table {table.group(1)} has no values")
                numbers = [number(word, f"{path} pin {name}") for word in re.findall(r"[-0-9.eE+]+", values.group(1))]
                tables[table.group(1)] = numbers
            if not tables:
                raise FigureError(f"{path} pin {name}: a {kind} arc has no table")
            arcs.append((related, kind, tables))
        pins[name] = (direction, number(capacitance.group(1), f"{path} {name}") if capacitance else None, arcs)
    if "pclk" not in pins or "hclk" not in pins:
        raise FigureError(f"{path}: no pclk or hclk pin")
    return pins


def clock_model(pins, clock, path):
    values = {}
    for related, kind, tables in pins[clock][2]:
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
            values[kind] = tables["cell_rise"][0]
    if len(values) != 2:
        raise FigureError(f"{path}: {clock} lacks a rising min or max clock tree path")
    return values["min_clock_tree_path"], values["max_clock_tree_path"]


def arcs_by_key(arcs):
    keyed = {}
    for arc in arcs:
        keyed.setdefault((arc[0], arc[1]), []).append(arc)
    return keyed


def liberty_figures(figures, views):
    a0 = {corner: read_liberty(views["a0"] / f"unimak_cse_{corner}.lib") for corner in CORNERS}
    a1 = {corner: read_liberty(views["a1"] / f"unimak_cse_{corner}.lib") for corner in CORNERS}
    for corner in CORNERS:
        path = views["a0"] / f"unimak_cse_{corner}.lib"
        source = f"{figures.source(path)} (rising min/max_clock_tree_path)"
        for clock in ("pclk", "hclk"):
            low, high = clock_model(a0[corner], clock, path)
            figures.add(f"clock_model_{clock}_{corner}_min_ns", low, source)
            figures.add(f"clock_model_{clock}_{corner}_max_ns", high, source)

    # A1 against A0, every arc value of every pin
    worst = (0.0, "-", "-")
    for corner in CORNERS:
        if set(a0[corner]) != set(a1[corner]):
            raise FigureError(f"the A0 and A1 {corner} views have different pins")
        for name, (_, _, arcs) in a0[corner].items():
            # Arcs pair by related pin and timing type: a view may list them in another order
            by_key, by_key_a1 = arcs_by_key(arcs), arcs_by_key(a1[corner][name][2])
            counts = {key: len(group) for key, group in by_key.items()}
            if counts != {key: len(group) for key, group in by_key_a1.items()}:
                raise FigureError(f"pin {name} has other arcs in A0's {corner} view than in A1's")
            pairs = [pair for key, group in by_key.items() for pair in zip(group, by_key_a1[key])]
            for (related, kind, tables), (_, _, tables_a1) in pairs:
                for table, values in tables.items():
                    if len(tables_a1.get(table, [])) != len(values):
                        raise FigureError(f"pin {name} {kind} {table} differs in shape between A0 and A1")
                    for value, value_a1 in zip(values, tables_a1[table]):
                        if abs(value - value_a1) > worst[0]:
                            worst = (abs(value - value_a1), name, corner)
    source = f"{figures.source(views['a0'])} and {figures.source(views['a1'])} *.lib, every arc table"
    figures.add("a1_view_arc_difference_ns", worst[0], source)
    figures.add("a1_view_arc_difference_pin", worst[1], source)
    figures.add("a1_view_arc_difference_corner", worst[2], source)
    clock_difference = 0.0
    for corner in CORNERS:
        for clock in ("pclk", "hclk"):
            low, high = clock_model(a0[corner], clock, "A0")
            low1, high1 = clock_model(a1[corner], clock, "A1")
            clock_difference = max(clock_difference, abs(low - low1), abs(high - high1))
    figures.add("a1_view_clock_model_difference_ns", round(clock_difference, 5), source)

    # Boundary figures of A0
    fast = views["a0"] / "unimak_cse_fast.lib"
    holds = []
    for name, (direction, _, arcs) in a0["fast"].items():
        for related, kind, tables in arcs:
            if direction == "input" and kind == "hold_rising":
                holds.append((max(max(values) for values in tables.values()), name, related))
    if not holds:
        raise FigureError(f"{fast}: no input hold arc")
    for clock in ("pclk", "hclk"):
        mine = [entry for entry in holds if entry[2] == clock]
        if not mine:
            raise FigureError(f"{fast}: no input hold arc against {clock}")
        value, name, _ = max(mine)
        figures.add(f"view_fast_input_hold_{clock}_ns", value, f"{figures.source(fast)} (largest hold_rising)")
        figures.add(f"view_fast_input_hold_{clock}_port", name, f"{figures.source(fast)} (largest hold_rising)")
    slow = views["a0"] / "unimak_cse_slow.lib"
    inputs = [(capacitance, name) for name, (direction, capacitance, _) in a0["slow"].items()
              if direction == "input" and capacitance is not None and name not in ("pclk", "hclk")]
    if not inputs:
        raise FigureError(f"{slow}: no input capacitance")
    capacitance, name = max(inputs)
    figures.add("view_slow_input_cap_pf", capacitance, f"{figures.source(slow)} (largest input capacitance)")
    figures.add("view_slow_input_cap_port", name, f"{figures.source(slow)} (largest input capacitance)")
    for clock in ("pclk", "hclk"):
        figures.add(f"view_slow_{clock}_cap_pf", a0["slow"][clock][1], f"{figures.source(slow)} (pin capacitance)")


# HAND-OFF SDC AND SPEF
def handoff_arrivals(figures, views):
    for stepping in ("a0", "a1"):
        for corner in CORNERS:
            path = views[stepping] / f"unimak_cse_func_{corner}.sdc"
            text = read_text(path)
            for clock in ("pclk", "hclk"):
                value = match(rf"^set {clock}_arrival ([0-9.]+)$", text, f"{path} {clock}_arrival").group(1)
                figures.add(f"handoff_{stepping}_{clock}_arrival_{corner}_ns", number(value, str(path)),
                            f"{figures.source(path)} ({clock}_arrival)")


def arrival_agreement(figures, reports):
    worst = 0.0
    for stepping in ("a0", "a1"):
        for corner in CORNERS:
            for clock in ("pclk", "hclk"):
                handoff = next(number(value, name) for name, value, _ in figures.rows
                               if name == f"handoff_{stepping}_{clock}_arrival_{corner}_ns")
                signoff = reports[stepping]["figures"].get(f"clock_arrival_{clock}_func_{CORNERS[corner]}_ns")
                if signoff is None:
                    raise FigureError(f"the {stepping} sign-off report has no {clock} arrival at {corner}")
                worst = max(worst, abs(handoff - signoff))
    figures.add("handoff_signoff_arrival_difference_ns", round(worst, 4), "hand-off SDC against report.json figures")


def spef_units(figures, views):
    for corner in CORNERS:
        path = views["a0"] / f"unimak_cse_{corner}.spef"
        with need(path).open(errors="replace") as spef:
            head = "".join(next(spef, "") for _ in range(40))
        unit = match(r"^\*C_UNIT ([0-9.]+) PF", head, f"{path} C_UNIT").group(1)
        figures.add(f"view_spef_{corner}_c_unit_pf", unit, f"{figures.source(path)} (*C_UNIT)")


# LAYOUT
def gds_figures(figures, views, south_strip_um):
    try:
        import klayout.db as kdb
    except ImportError:
        raise FigureError("the klayout module is not importable; run with $PYTHON_EXE")
    for stepping in ("a0", "a1"):
        path = need(views[stepping] / "unimak_cse.gds")
        layout = kdb.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != "unimak_cse":
            raise FigureError(f"{path}: top cell is not unimak_cse alone")
        top = tops[0]
        bbox = top.dbbox()
        counts = {}
        for layer_name, layer, datatype in (("TopMetal2", 134, 0), ("TopVia2", 133, 0), ("TopMetal1", 126, 0)):
            index = layout.find_layer(layer, datatype)
            region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
            counts[layer_name] = region
        source = f"{figures.source(path)} (KLayout)"
        figures.add(f"gds_{stepping}_topmetal2_shapes", counts["TopMetal2"].count(), source)
        figures.add(f"gds_{stepping}_topvia2_shapes", counts["TopVia2"].count(), source)
        area = counts["TopMetal1"].merged().area() * layout.dbu ** 2
        if area <= 0:
            raise FigureError(f"{path}: no TopMetal1")
        figures.add(f"gds_{stepping}_topmetal1_share_pct", 100.0 * area / (bbox.width() * bbox.height()), source)

        # Shapes of any layer but the placement boundary below the abstract's open strip along the south edge
        strip = kdb.DBox(bbox.left, bbox.bottom, bbox.right, bbox.bottom + south_strip_um)
        below = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == (189, 4):
                continue
            shapes = kdb.Region(top.begin_shapes_rec_touching(index, strip)) & kdb.Region(strip.to_itype(layout.dbu))
            below += shapes.count()
        figures.add(f"gds_{stepping}_shapes_in_south_strip", below, source)


# STATIC IR DROP
def ir_figures(figures, signoff, stepping):
    report_path = signoff / "report.json"
    report = read_report(report_path)
    for net in ("VDD", "VSS"):
        text = report_item(report, "ir", f"drop/{net}", report_path)
        found = match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", text,
                      f"{report_path} drop/{net}")
        csv_path = need(signoff / "ir" / f"{net}.voltage.csv")
        log = read_text(signoff / "ir" / f"{net}.log")
        supply = number(match(r"^Supply voltage\s*: (\S+) V", log, f"{net}.log").group(1), f"{net}.log supply")
        extreme = None
        with csv_path.open(newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    voltage = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    raise FigureError(f"{csv_path}: unreadable row {row}")
                drop = supply - voltage if net == "VDD" else voltage - supply
                if extreme is None or drop > extreme:
                    extreme = drop
        if extreme is None:
            raise FigureError(f"{csv_path}: no rows")
        nominal = 1.20
        if abs(extreme * 1e3 - number(found.group(3), "mV")) > 0.006:
            raise FigureError(f"{csv_path}: worst drop {extreme * 1e3:.3f} mV against the report's {found.group(3)} mV")
        source = f"{figures.source(csv_path)} and {figures.source(report_path)} ir drop/{net}"
        figures.add(f"ir_{stepping}_{net}_pct", 100.0 * extreme / nominal, source)
        figures.add(f"ir_{stepping}_{net}_mv", round(extreme * 1e3, 3), source)
        figures.add(f"ir_{stepping}_{net}_limit_pct", number(found.group(2), "limit"), source)
        figures.add(f"ir_{stepping}_{net}_cell", found.group(4), source)
        figures.add(f"ir_{stepping}_{net}_at_um", f"{found.group(5)},{found.group(6)}", source)


# TIMING OF THE SIGN-OFF
def read_facts(path):
    ports = set()
    slacks = []
    for number_, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("\t")
        if words[0] == "port":
            ports.add(words[1])
        elif words[0] == "slack":
            if len(words) != 7:
                raise FigureError(f"{path}:{number_}: unreadable slack line")
            slacks.append((words[1], words[2], number(words[4], f"{path}:{number_}"), words[5], words[6]))
    if not ports or not slacks:
        raise FigureError(f"{path}: no port or no slack lines")
    return ports, slacks


def port_paths(path):
    ports, slacks = read_facts(path)
    worst = {}

    def keep(key, entry):
        if key not in worst or entry[0] < worst[key][0]:
            worst[key] = entry

    for side, check, slack, endpoint, startpoint in slacks:
        start_port = startpoint in ports
        end_port = endpoint in ports
        if check == "setup" and start_port and startpoint not in RESET_PORTS:
            keep("input_setup", (slack, startpoint, endpoint))
        elif check == "output setup" and end_port:
            keep("output_setup", (slack, startpoint, endpoint))
        elif check == "hold" and start_port and startpoint not in RESET_PORTS:
            keep("input_hold", (slack, startpoint, endpoint))
        elif check == "output hold" and end_port:
            keep("output_hold", (slack, startpoint, endpoint))
        elif check == "recovery" and start_port:
            keep("recovery", (slack, startpoint, endpoint))
    return worst


def timing_figures(figures, signoff_a0, signoff_a1):
    checks = {"input_setup": "slow", "output_setup": "slow", "recovery": "slow", "input_hold": "fast",
              "output_hold": "fast"}
    found = {}
    for stepping, signoff in (("a0", signoff_a0), ("a1", signoff_a1)):
        for corner in ("slow", "fast"):
            path = signoff / "timing" / "func" / CORNERS[corner] / "sta.tsv"
            paths = port_paths(path)
            for check, wanted in checks.items():
                if wanted != corner:
                    continue
                if check not in paths:
                    raise FigureError(f"{path}: no {check.replace('_', ' ')} path of a port")
                found[(stepping, check)] = paths[check]
                slack, start, end = paths[check]
                source = f"{figures.source(path)} (worst {check.replace('_', ' ')} of a port, func)"
                figures.add(f"port_{stepping}_{check}_ns", slack, source)
                if stepping == "a0":
                    figures.add(f"port_a0_{check}_from", start, source)
                    figures.add(f"port_a0_{check}_to", end, source)
    difference = max(abs(found[("a0", check)][0] - found[("a1", check)][0]) for check in checks)
    same = all(found[("a0", check)][1:] == found[("a1", check)][1:] for check in checks)
    figures.add("port_a1_difference_ns", difference, "A0 and A1 timing/func/*/sta.tsv")
    figures.add("port_a1_same_paths", "yes" if same else "no", "A0 and A1 timing/func/*/sta.tsv")
    return found


def signoff_libraries(signoff, corner):
    path = signoff / "timing" / "func" / CORNERS[corner] / "sta.tcl"
    libraries = match(r"^set ::so::libs \[list (.*)\]$", read_text(path), f"{path} libraries").group(1)
    return path, [word.strip('"') for word in libraries.split()]


def input_hold_detail(figures, signoff, path_entry, args, out):
    slack, start, end = path_entry
    _, libraries = signoff_libraries(signoff, "fast")
    dump = out / "signoff_fast_path.txt"
    env = dict(os.environ)
    env.update({"PLATFORM_DIR": args.platform_dir, "SRAM_DIR": args.sram_dir, "MACRO_NAMES": " ".join(MACROS),
                "FUNC_SDC": str(need(args.sdc)), "INTEGRATION_CORNER": "fast",
                "INTEGRATION_ODB": str(need(signoff / "layout" / "final.odb")),
                "INTEGRATION_SPEF": str(need(signoff / "parasitics" / f"{CORNERS['fast']}.spef")),
                "INTEGRATION_LIBERTY": " ".join(libraries), "INTEGRATION_DUMP": str(dump),
                "INTEGRATION_PATH_FROM": start, "INTEGRATION_PATH_TO": end})
    run_session(Path(__file__).resolve().with_name("integration_figures.tcl"), "signoff_fast_path", "fast", env, dump,
                out / "signoff_fast_path.log", args.threads, args.timeout, reader=read_path_dump)
    session_slack, block = read_path_dump(dump, "signoff_fast_path")
    if abs(session_slack - slack) > 0.0006:
        raise FigureError(f"the session gives {session_slack:.4f} ns from {start}, the sign-off {slack:.4f} ns")
    lines = block.splitlines()
    source = f"{figures.source(dump)} (sign-off layout, libraries and parasitics, path from {start})"
    external = next((index for index, line in enumerate(lines) if line.endswith("input external delay")), None)
    if external is None or external == 0:
        raise FigureError(f"{dump}: the path from {start} has no input external delay")
    reference = match(r"([0-9.]+) \^ (\S+)/CLK \(", lines[external - 1], f"{dump} reference clock")
    arrival = match(r"^\s+([0-9.]+)\s+data arrival time$", block, f"{dump} arrival")
    capture = [line for line in lines if re.search(rf"[v^] {re.escape(end.rsplit('/', 1)[0])}/CLK ", line)]
    if len(capture) != 1:
        raise FigureError(f"{dump}: the capture clock pin of {end} is not found once")
    capture_time = match(r"([0-9.]+) \^ ", capture[0], f"{dump} capture").group(1)
    hold_time = match(r"^\s+(-?[0-9.]+)\s+\S+\s+library hold time$", block, f"{dump} hold time").group(1)
    data = lines[external + 1:lines.index(next(line for line in lines if line.strip().endswith("data arrival time")))]
    figures.add("input_hold_buffers", sum(1 for line in data if re.search(r"\S+/X \(sg13g2_", line)), source)
    figures.add("input_hold_reference_register", reference.group(2), source)
    figures.add("input_hold_reference_clock_ns", number(reference.group(1), "reference"), source)
    figures.add("input_hold_data_arrival_ns", number(arrival.group(1), "arrival"), source)
    figures.add("input_hold_capture_clock_ns", number(capture_time, "capture"), source)
    figures.add("input_hold_library_hold_ns", number(hold_time, "hold time"), source)
    figures.add("input_hold_session_slack_ns", session_slack, source)


def read_path_dump(path, name):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "END":
        raise FigureError(f"{path}: the dump of session {name} does not end with END")
    slack = None
    report = []
    for line in lines[:-1]:
        if line.startswith("PATH_SLACK "):
            slack = number(line.split()[1], f"{path} PATH_SLACK")
        elif line.startswith("REPORT"):
            report.append(line[7:])
        else:
            raise FigureError(f"{path}: unparsed line {line!r}")
    if slack is None or not report:
        raise FigureError(f"{path}: no path slack or no report")
    return slack, "\n".join(report)


def slack_figures(figures, report_path, report, stepping):
    for key in ("setup_slack_ns", "hold_slack_ns", "power_mw", "cell_area_um2", "port_skew_ns",
                "setup_slack_shift_slow_1p08V_125C_ns", "hold_slack_shift_fast_1p32V_m40C_ns"):
        figures.add(f"signoff_{stepping}_{key}", report_figure(report, key, report_path),
                    f"{figures.source(report_path)} figures.{key}")
    for item, name in (("setup/func/slow_1p08V_125C", "setup_path"), ("hold/func/fast_1p32V_m40C", "hold_path"),
                       ("setup/shift/slow_1p08V_125C", "shift_setup_path"),
                       ("hold/shift/fast_1p32V_m40C", "shift_hold_path")):
        text = report_item(report, "slack", item, report_path)
        found = match(r"^[-0-9.]+ ns \(at least 0\), (\S+) to (\S+)$", text, f"{report_path} {item}")
        figures.add(f"signoff_{stepping}_{name}_from", found.group(1), f"{figures.source(report_path)} slack {item}")
        figures.add(f"signoff_{stepping}_{name}_to", found.group(2), f"{figures.source(report_path)} slack {item}")
    for clock in ("pclk", "hclk"):
        item = f"port_skew/func/slow_1p08V_125C/{clock}"
        text = report_item(report, "clocks", item, report_path)
        found = match(r"^([0-9.]+) ns \(at most ([0-9.]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); (\d+) of (\d+) port "
                      r"registers over$", text, f"{report_path} {item}")
        source = f"{figures.source(report_path)} clocks {item}"
        figures.add(f"port_skew_{stepping}_{clock}_ns", number(found.group(1), item), source)
        figures.add(f"port_skew_{stepping}_{clock}_limit_ns", number(found.group(2), item), source)
        figures.add(f"port_skew_{stepping}_{clock}_register", found.group(3), source)
        figures.add(f"port_skew_{stepping}_{clock}_register_ns", number(found.group(4), item), source)
        figures.add(f"port_skew_{stepping}_{clock}_mean_ns", number(found.group(5), item), source)
        figures.add(f"port_skew_{stepping}_{clock}_over", int(found.group(6)), source)
        figures.add(f"port_skew_{stepping}_{clock}_registers", int(found.group(7)), source)
        for corner, full in CORNERS.items():
            key = f"clock_arrival_{clock}_func_{full}_ns"
            figures.add(f"signoff_{stepping}_{clock}_arrival_{corner}_ns", report_figure(report, key, report_path),
                        f"{figures.source(report_path)} figures.{key}")
    text = report_item(report, "slack", "recovery/func/slow_1p08V_125C", report_path)
    found = match(r"^([0-9.]+) ns \(at least 0\), (\S+) to (\S+)$", text, f"{report_path} recovery")
    figures.add(f"signoff_{stepping}_recovery_ns", number(found.group(1), "recovery"),
                f"{figures.source(report_path)} slack recovery/func/slow_1p08V_125C")
    figures.add(f"signoff_{stepping}_recovery_to", found.group(3),
                f"{figures.source(report_path)} slack recovery/func/slow_1p08V_125C")
    failed = [name for name, check in report["checks"].items() if check.get("status") == "fail"]
    figures.add(f"signoff_{stepping}_failed_checks", ",".join(failed) or "none",
                f"{figures.source(report_path)} checks")
    for name in failed:
        for item in report["checks"][name].get("items", []):
            if item.get("status") == "fail":
                found = re.search(r"'([^']*?):", item.get("text", ""))
                place = re.search(r" at \(([0-9.]+), ([0-9.]+)\)", item.get("text", ""))
                value = item["name"] + (f"@{place.group(1)},{place.group(2)}" if place else "")
                figures.add(f"signoff_{stepping}_failed_item", value, f"{figures.source(report_path)} {name}: "
                            f"{found.group(1) if found else item.get('text', '')}")
    notes = " ".join(report["checks"].get("drc", {}).get("notes", []))
    figures.add(f"signoff_{stepping}_density_checked", "no" if "density was not checked" in notes else "yes",
                f"{figures.source(report_path)} drc notes")


def sram_liberty_of_signoff(figures, signoff):
    path, libraries = signoff_libraries(signoff, "fast")
    views = sorted({Path(word).stem.split("_bist_")[-1] for word in libraries if "RM_IHPSG13" in word})
    if not views:
        raise FigureError(f"{path}: no SRAM Liberty among the libraries")
    figures.add("signoff_fast_sram_liberty", ",".join(views), f"{figures.source(path)} (::so::libs)")


# POWER
def power_figures(figures, breakdown_path, report):
    text = read_text(breakdown_path)
    header = match(r"gives power_mw = ([0-9.]+) mW", text, f"{breakdown_path} power_mw")
    if abs(number(header.group(1), "power_mw") - report["figures"]["power_mw"]) > 0.0006:
        raise FigureError(f"{breakdown_path} is of another sign-off run (power_mw {header.group(1)} against "
                          f"{report['figures']['power_mw']:.3f})")
    source = figures.source(breakdown_path)
    rows = {}
    table = match(r"^Class .*\n=+.*\n((?:.*\n)*?)^Sum\s+.*$", text, f"{breakdown_path} class table")
    for line in table.group(1).splitlines():
        found = re.match(r"^(\S.*?)\s{2,}([0-9.\s]*?)\s+([0-9.]+)\s+([0-9.]+)$", line)
        if not found:
            raise FigureError(f"{breakdown_path}: unreadable class row {line!r}")
        rows[found.group(1)] = (number(found.group(3), line), number(found.group(4), line))
    total = match(r"^Sum\s+\S+\s+\S+\s+\S+\s+([0-9.]+)\s+([0-9.]+)$", text, f"{breakdown_path} sum")
    if abs(sum(value for value, _ in rows.values()) - number(total.group(1), "sum")) > 0.02:
        raise FigureError(f"{breakdown_path}: the class rows do not add up to the sum")
    for name, (value, share) in rows.items():
        key = re.sub(r"[^a-z0-9]+", "_", name.lower().replace("(est.)", "")).strip("_")
        figures.add(f"power_class_{key}_mw", value, source)
        figures.add(f"power_class_{key}_pct", share, source)
    figures.add("power_class_sum_mw", number(total.group(1), "sum"), source)
    logic = [name for name in rows if name.startswith("Combinational") or name.startswith("Hold")]
    if len(logic) < 2:
        raise FigureError(f"{breakdown_path}: no combinational or hold rows")
    logic_power = sum(rows[name][0] for name in logic)
    figures.add("power_logic_and_hold_mw", round(logic_power, 3), f"{source} ({len(logic)} rows)")
    figures.add("power_logic_and_hold_pct", round(100.0 * logic_power / number(total.group(1), "sum"), 1),
                f"{source} ({len(logic)} rows)")
    priced = match(r"^Power with the SRAM reads priced from their counts \(estimate\): ([0-9.]+) mW", text,
                   f"{breakdown_path} priced power")
    figures.add("power_reads_priced_mw", number(priced.group(1), "priced"), source)
    reads = re.findall(r"^``(\S+)``\s+([0-9.]+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)$", text, re.M)
    if len(reads) != 9:
        raise FigureError(f"{breakdown_path}: {len(reads)} SRAM rows in the enable table, expected 9")
    ratios = {"bank": [], "curve": []}
    counts = {"bank": [], "curve": []}
    for instance, duty, count, read_power, measured in reads:
        kind = "bank" if instance.startswith("banks/") else "curve"
        ratios[kind].append(number(measured, instance) / number(read_power, instance))
        counts[kind].append(int(count))
    for kind in ratios:
        figures.add(f"power_{kind}_reads_min", min(counts[kind]), source)
        figures.add(f"power_{kind}_reads_max", max(counts[kind]), source)
        figures.add(f"power_{kind}_measured_over_priced_max", max(ratios[kind]), source)
        figures.add(f"power_{kind}_measured_over_priced_min", min(ratios[kind]), source)
    energies = re.findall(r"^``banks/g_bank\[\d\]\.bank/macro``\s+([0-9.]+)\s+\d+", text, re.M)
    curve_energies = re.findall(r"^``curves/g_table\[\d\]\.curve/macro``\s+([0-9.]+)\s+\d+", text, re.M)
    if not energies or not curve_energies:
        raise FigureError(f"{breakdown_path}: no read energy rows")
    figures.add("power_bank_read_pj", number(energies[0], "energy"), source)
    figures.add("power_curve_read_pj", number(curve_energies[0], "energy"), source)
    window = match(r"The stream runs from ([0-9.]+) to ([0-9.]+) ns", text, f"{breakdown_path} window")
    figures.add("power_window_ns", round(number(window.group(2), "w") - number(window.group(1), "w"), 1), source)


# SCAN
def scan_figures(figures, chains_path, spare_groups_a):
    rows = read_text(chains_path).splitlines()
    if not rows or not rows[0].startswith("chain"):
        raise FigureError(f"{chains_path}: no header")
    chains = []
    for line in rows[1:]:
        found = re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s+\S+ \.\.\. \S+$", line)
        if not found:
            raise FigureError(f"{chains_path}: unreadable line {line!r}")
        chains.append((int(found.group(1)), found.group(2), int(found.group(3))))
    source = figures.source(chains_path)
    figures.add("scan_chains", len(chains), source)
    figures.add("scan_flops", sum(flops for _, _, flops in chains), source)
    figures.add("scan_longest", max(flops for _, _, flops in chains), source)
    figures.add("scan_spare_flops", spare_groups_a, "spare map (one flop per type A group)")
    for line in rows[1:]:
        words = line.split()
        figures.add(f"scan_chain_{words[0]}_first", words[3].replace("\\", ""), source)
    for clock in ("pclk", "hclk"):
        mine = [entry for entry in chains if entry[1] == clock]
        if not mine:
            raise FigureError(f"{chains_path}: no chain on {clock}")
        numbers = [entry[0] for entry in mine]
        figures.add(f"scan_{clock}_chains", f"{min(numbers)}..{max(numbers)}", source)
        figures.add(f"scan_{clock}_flops_min", min(entry[2] for entry in mine), source)
        figures.add(f"scan_{clock}_flops_max", max(entry[2] for entry in mine), source)
        figures.add(f"scan_{clock}_load_us_at_40ns", round(max(entry[2] for entry in mine) * 0.040, 2), source)


def check_lines(figures, log_path, stepping):
    text = read_text(log_path)
    for name, pattern in (("scan_flush", r"^SCAN FLUSH (PASS|FAIL).*$"), ("spares", r"^SPARES (PASS|FAIL).*$"),
                          ("tm2", r"^TM2 (PASS|FAIL).*$"), ("fourstate", r"^FOURSTATE RESET (PASS|FAIL).*$")):
        found = match(pattern, text, f"{log_path} {name}")
        figures.add(f"check_{stepping}_{name}", found.group(1), f"{figures.source(log_path)}: {found.group(0)}")
        if name == "spares":
            detail = match(r"spare area ([0-9.]+)% of (\d+) um2 .*\((\d+) groups by name, (\d+) cells\), farthest "
                           r"cell ([0-9.]+) um", found.group(0), f"{log_path} spares")
            figures.add(f"spares_{stepping}_share_pct", number(detail.group(1), "share"), figures.source(log_path))
            figures.add(f"spares_{stepping}_cell_area_um2", int(detail.group(2)), figures.source(log_path))
            figures.add(f"spares_{stepping}_farthest_um", number(detail.group(5), "far"), figures.source(log_path))
        if name == "scan_flush" and found.group(1) == "PASS":
            detail = match(r"(\d+) chains, (\d+) cells, longest (\d+)", found.group(0), f"{log_path} scan flush")
            figures.add(f"check_{stepping}_scan_flush_cells", int(detail.group(2)), figures.source(log_path))
    if stepping == "a1":
        found = match(r"^LAYERS (PASS|FAIL): (\d+) base layers identical.*?metal layers changed: (.*)$", text,
                      f"{log_path} layer comparison")
        figures.add("check_layers", found.group(1), f"{figures.source(log_path)}: LAYERS line of the A1 GDS")
        figures.add("check_layers_base_identical", int(found.group(2)), figures.source(log_path))
        changed = [re.sub(r" \d+/\d+$", "", item.strip()) for item in found.group(3).split(",")]
        figures.add("check_layers_changed", ",".join(changed), figures.source(log_path))
        refused = re.search(r"^LAYERS FAIL: .*a1_moved_cell\.gds", text, re.M)
        figures.add("check_layers_refused_moved_cell", "yes" if refused else "no", figures.source(log_path))


# SPARES AND A1
def read_spare_map(path):
    lines = read_text(path).splitlines()
    if not lines[0].startswith("# spare map of "):
        raise FigureError(f"{path}: no comment line naming the database")
    rows = list(csv.DictReader(lines[1:]))
    wanted = ["group", "type", "east_region", "group_x_um", "group_y_um", "cell", "master", "x_um", "y_um", "state",
              "connections"]
    if not rows or list(rows[0].keys()) != wanted:
        raise FigureError(f"{path}: unexpected columns")
    for row in rows:
        if row["state"] not in ("free", "used") or row["type"] not in ("A", "B"):
            raise FigureError(f"{path}: unreadable row {row}")
    return rows


def spare_figures(figures, views, spares_report):
    maps = {stepping: read_spare_map(views[stepping] / "spare_map.csv") for stepping in ("a0", "a1")}
    source = figures.source(views["a0"] / "spare_map.csv")
    a0 = maps["a0"]
    groups = {}
    for row in a0:
        groups.setdefault(row["group"], (row["type"], row["east_region"]))
    for kind in ("A", "B"):
        figures.add(f"spares_groups_{kind}", sum(1 for value in groups.values() if value[0] == kind), source)
        figures.add(f"spares_groups_{kind}_east", sum(1 for value in groups.values() if value == (kind, "yes")), source)
    figures.add("spares_groups", len(groups), source)
    figures.add("spares_cells", len(a0), source)
    figures.add("spares_used_a0", sum(1 for row in a0 if row["state"] == "used"), source)
    for master in ("sg13g2_nor4_1", "sg13g2_nand2_1", "sg13g2_and2_1"):
        figures.add(f"spares_east_{master.split('_')[1]}", sum(1 for row in a0 if row["master"] == master and
                                                                 row["east_region"] == "yes"), source)
    a1_source = figures.source(views["a1"] / "spare_map.csv")
    used = [row for row in maps["a1"] if row["state"] == "used"]
    figures.add("spares_used_a1", len(used), a1_source)
    if len(maps["a1"]) != len(a0):
        raise FigureError("the A0 and A1 spare maps list different numbers of cells")
    lanes = [row for row in used if re.search(r"a1_lane\d", row["connections"])]
    for master in ("sg13g2_nor4_1", "sg13g2_nand2_1", "sg13g2_and2_1"):
        figures.add(f"spares_a1_lane_{master.split('_')[1]}", sum(1 for row in lanes if row["master"] == master),
                    a1_source)
    figures.add("spares_a1_lane_groups", len({row["group"] for row in lanes}), a1_source)
    figures.add("spares_a1_lane_groups_east", len({row["group"] for row in lanes if row["east_region"] == "yes"}),
                a1_source)
    limited = [row for row in used if "limit_hit" in row["connections"]]
    if len(limited) != 1:
        raise FigureError(f"{views['a1'] / 'spare_map.csv'}: {len(limited)} used cells take limiter/limit_hit")
    figures.add("spares_a1_limited_group", limited[0]["group"], a1_source)
    figures.add("spares_a1_limited_cell", limited[0]["master"], a1_source)
    figures.add("spares_a1_limited_at_um", f"{float(limited[0]['x_um']):.1f},{float(limited[0]['y_um']):.1f}",
                a1_source)
    figures.add("spares_a1_limited_east", limited[0]["east_region"], a1_source)
    text = read_text(spares_report)
    reach = match(r"^added for reach\s+(\d+)$", text, f"{spares_report} added for reach")
    figures.add("spares_added_for_reach", int(reach.group(1)), figures.source(spares_report))
    return sum(1 for value in groups.values() if value[0] == "A")


def eco_figures(figures, eco_report, eco_paths, signoff_a1_report, report_a1):
    text = read_text(eco_report)
    source = figures.source(eco_report)
    for key, pattern in (("spares", r"^spare gates used\s+(\d+)$"), ("cells", r"^cells with a changed pin\s+(\d+)$"),
                         ("nets", r"^nets changed\s+(\d+)$"), ("drc", r"^detailed route DRC\s+(\d+)$"),
                         ("rounds", r"^routing rounds\s+(\d+)$"), ("moved", r"^cells moved or resized\s+(\d+)$")):
        figures.add(f"eco_{key}", int(match(pattern, text, f"{eco_report} {key}").group(1)), source)
    wiring = match(r"^nets with new wiring\s+(\d+) \((\d+) of them not changed by the ECO\)$", text,
                   f"{eco_report} new wiring")
    figures.add("eco_nets_new_wiring", int(wiring.group(1)), source)
    figures.add("eco_nets_beside", int(wiring.group(2)), source)
    antenna = match(r"^antenna violations\s+(\d+) nets$", text, f"{eco_report} antenna")
    figures.add("eco_antenna_nets", int(antenna.group(1)), source)
    rev = match(r"^rev_bit0\s+(\S+)\s+(\S+)\s+([0-9.]+) ([0-9.]+)$", text, f"{eco_report} rev_bit0")
    figures.add("eco_rev_cell", rev.group(1).replace("\\", ""), source)
    figures.add("eco_rev_at_um", f"{rev.group(3)},{rev.group(4)}", source)
    paths = {}
    for line in text.splitlines():
        found = re.match(r"^(lane (\d) (bits 1:0 to output buffer|register to any endpoint)|limited flag D|whole design)"
                         r"\s+([0-9.-]+)\s+([0-9.-]+)\s+([0-9.-]+)\s+([0-9.-]+)$", line)
        if found:
            paths[found.group(1)] = [number(value, line) for value in found.groups()[3:]]
    lanes = [paths.get(f"lane {lane} register to any endpoint") for lane in range(6)]
    outputs = [paths.get(f"lane {lane} bits 1:0 to output buffer") for lane in range(6)]
    if None in lanes or None in outputs or "limited flag D" not in paths or "whole design" not in paths:
        raise FigureError(f"{eco_report}: the path table lacks a lane, the limited flag or the whole design")
    for index, column in enumerate(("a0_setup", "a1_setup", "a0_hold", "a1_hold")):
        figures.add(f"eco_lanes_{column}_ns", min(lane[index] for lane in lanes), source)
        figures.add(f"eco_limited_{column}_ns", paths["limited flag D"][index], source)
        figures.add(f"eco_whole_{column}_ns", paths["whole design"][index], source)
    costs = [lane[0] - lane[1] for lane in outputs]
    figures.add("eco_lane_gate_cost_min_ns", round(min(costs), 3), source)
    figures.add("eco_lane_gate_cost_max_ns", round(max(costs), 3), source)
    figures.add("eco_lanes_a1_setup_max_ns", max(lane[1] for lane in lanes), source)

    # Worst zeroing path, by the lowest slack of a setup path through spare gates
    best = None
    for block in re.split(r"\n(?=Startpoint: )", read_text(eco_paths)):
        if "Path Type: max" not in block:
            continue
        gates = re.findall(r"(spare_B_\d+_\w+)/\w+ \(", block)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \(", block, re.M)
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not gates or not slack or not start or not end:
            continue
        entry = (number(slack.group(1), "slack"), start.group(1), ",".join(gates), end.group(1))
        if best is None or entry[0] < best[0]:
            best = entry
    if best is None:
        raise FigureError(f"{eco_paths}: no setup path through spare gates")
    paths_source = figures.source(eco_paths)
    figures.add("eco_worst_lane_ns", best[0], paths_source)
    figures.add("eco_worst_lane_from", best[1], paths_source)
    figures.add("eco_worst_lane_gates", best[2], paths_source)
    figures.add("eco_worst_lane_to", best[3], paths_source)
    notes = " ".join(report_a1["checks"].get("goals", {}).get("notes", []))
    rerouted = match(r"nets_rerouted = (\d+)", notes, f"{signoff_a1_report} goals notes")
    figures.add("signoff_a1_nets_rerouted", int(rerouted.group(1)), f"{figures.source(signoff_a1_report)} goals")
    frozen = report_a1["checks"].get("frozen", {})
    changes = [item["text"] for item in frozen.get("items", [])]
    if not changes:
        raise FigureError(f"{signoff_a1_report}: no frozen check")
    figures.add("signoff_a1_frozen_changes", sum(int(text.split()[0]) for text in changes),
                f"{figures.source(signoff_a1_report)} frozen ({len(changes)} items)")


# NETLISTS
def read_netlist(path):
    instances = {}
    text = read_text(path)
    for found in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = found.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if len(instances) < 1000:
        raise FigureError(f"{path}: only {len(instances)} instances read")
    return instances


def netlist_figures(figures, views):
    netlists = {stepping: read_netlist(views[stepping] / "unimak_cse.v") for stepping in ("a0", "a1")}
    for stepping, instances in netlists.items():
        buffers = 0
        for master, pins in instances.values():
            if re.match(r"sg13g2_(buf|dlygate|dlyb)", master) and pins.get("A") in LANE_LOW_BITS:
                buffers += 1
        netlist = figures.source(views[stepping] / "unimak_cse.v")
        figures.add(f"netlist_{stepping}_lane_low_bit_buffers", buffers,
                    f"{netlist} (buffers and delay cells on linear_ink bits 1:0)")
    gated = {}
    for name, (master, pins) in netlists["a1"].items():
        for pin, net in pins.items():
            if re.fullmatch(r"a1_lane\d_ink[01]", net) and not master.startswith("sg13g2_and2"):
                gated.setdefault(net, []).append(name)
    if len(gated) != 12:
        raise FigureError(f"the A1 netlist has loads on {len(gated)} gated lane bits, expected 12")
    outside = sum(1 for loads in gated.values() for name in loads if not name.startswith("output_stage/"))
    figures.add("netlist_a1_gated_bit_loads_outside_output_stage", outside,
                f"{figures.source(views['a1'] / 'unimak_cse.v')} (loads of a1_lane*_ink0 and _ink1)")
    moved = 0
    scan_pins = 0
    for name, (master, pins) in netlists["a0"].items():
        for pin in ("SCD", "SCE"):
            if pin not in pins:
                continue
            scan_pins += 1
            other = netlists["a1"].get(name)
            if other is None or other[1].get(pin) != pins[pin]:
                moved += 1
    if scan_pins == 0:
        raise FigureError("no scan pin in the A0 netlist")
    source = "A0 and A1 unimak_cse.v (SCD and SCE nets)"
    figures.add("netlist_scan_pins", scan_pins, source)
    figures.add("netlist_a1_scan_pins_moved", moved, source)


# SESSIONS
def run_session(script, name, corner, env, dump, log, threads, timeout, reader=None):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise FigureError(f"session {name} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        tail = [line for line in Path(log).read_text(errors="replace").splitlines() if "INTEGRATION ERROR" in line]
        reason = tail[-1] if tail else f"exit {result.returncode}"
        raise FigureError(f"session {name} failed: {reason} (log {log})")
    return (reader or read_dump)(dump, name)


def read_dump(path, name):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "END":
        raise FigureError(f"{path}: the dump of session {name} does not end with END")
    found = {"ARRIVAL": {}, "SINKS": {}, "SRAM_CLOCK": [], "SRAM_HOLD": {}}
    for line in lines[:-1]:
        words = line.split()
        key = words[0]
        try:
            if key == "CORNER" and len(words) == 4:
                found["corner"] = words[1:]
            elif key in ("DIE", "CORE") and len(words) == 5:
                found[key] = [float(word) for word in words[1:]]
            elif key == "EAST_EDGE" and len(words) == 2:
                found[key] = float(words[1])
            elif key == "ARRIVAL" and len(words) == 4:
                found["ARRIVAL"][(words[1], words[2])] = float(words[3])
            elif key == "SINKS" and len(words) == 7:
                found["SINKS"][(words[1], words[2])] = (float(words[3]), words[4], float(words[5]), words[6])
            elif key == "SRAM_CLOCK" and len(words) == 9:
                found["SRAM_CLOCK"].append((words[1], float(words[2]), float(words[3]), words[4], float(words[5]),
                                            float(words[6]), words[7], float(words[8])))
            elif key == "SRAM_HOLD" and len(words) == 4:
                found["SRAM_HOLD"][words[1]] = (float(words[2]), float(words[3]))
            elif key == "SRAM_OUTPUT_HOLD" and len(words) == 3:
                found[key] = (float(words[1]), words[2])
            else:
                raise ValueError
        except ValueError:
            raise FigureError(f"{path}: unparsed line {line!r}")
    for key in ("corner", "DIE", "CORE", "EAST_EDGE", "SRAM_OUTPUT_HOLD"):
        if key not in found:
            raise FigureError(f"{path}: no {key} line")
    if len(found["SRAM_CLOCK"]) != 9 or not found["SRAM_HOLD"] or len(found["ARRIVAL"]) != 4:
        raise FigureError(f"{path}: the dump of session {name} lacks SRAM clocks, SRAM holds or arrivals")
    return found


def sram_idle_energy(figures, sram_dir):
    path = Path(sram_dir) / "lib" / f"{MACROS[0]}_typ_1p20V_25C.lib"
    text = read_text(path)
    found = match(r'when : "!A_MEN & !A_WEN & A_REN";\s*rise_power\("scalar"\)\{\s*values \(([0-9.]+)\);', text,
                  f"{path} A_CLK power with REN high and MEN low")
    figures.add("power_bank_ren_only_clock_pj", number(found.group(1), str(path)),
                f"{path} (A_CLK rise_power when !A_MEN & !A_WEN & A_REN)")


def session_figures(figures, args, build, out):
    script = Path(__file__).resolve().with_name("integration_figures.tcl")
    need(script)
    odb = need(build / "flow" / "6_final.odb")
    sessions = {"slow": ("slow", ""), "typ": ("typ", ""), "fast": ("fast", ""),
                "fast_typ_sram": ("fast", "typ_1p20V_25C")}
    base = dict(os.environ)
    base.update({"PLATFORM_DIR": args.platform_dir, "SRAM_DIR": args.sram_dir, "MACRO_NAMES": " ".join(MACROS),
                 "FUNC_SDC": str(need(args.sdc)), "INTEGRATION_ODB": str(odb)})
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, (corner, sram) in sessions.items():
            env = dict(base)
            spef = need(build / "flow" / f"6_final_{corner}.spef")
            env.update({"INTEGRATION_CORNER": corner, "INTEGRATION_SPEF": str(spef),
                        "INTEGRATION_SRAM_LIBERTY": sram, "INTEGRATION_DUMP": str(out / f"{name}.txt")})
            jobs[name] = pool.submit(run_session, script, name, corner, env, out / f"{name}.txt", out / f"{name}.log",
                                     args.threads, args.timeout)
        results = {name: job.result() for name, job in jobs.items()}

    slow = results["slow"]
    source = f"{figures.source(out / 'slow.txt')} (session on flow/6_final.odb, flow SPEF)"
    core = slow["CORE"]
    widths = [number(value, name) for name, value, _ in figures.rows if name == "die_width_um"]
    if widths and abs(slow["DIE"][2] - slow["DIE"][0] - widths[0]) > 0.005:
        raise FigureError("the final database and the abstract give different die widths")
    figures.add("core_x_um", core[0], source)
    figures.add("core_y_um", core[1], source)
    figures.add("core_width_um", round(core[2] - core[0], 2), source)
    figures.add("core_height_um", round(core[3] - core[1], 2), source)
    figures.add("east_region_x_um", slow["EAST_EDGE"], source)
    for name in ("slow", "typ", "fast"):
        result = results[name]
        source = f"{figures.source(out / f'{name}.txt')} (session on flow/6_final.odb, flow {name} SPEF)"
        for clock in ("pclk", "hclk"):
            bare = result["ARRIVAL"][("bare", clock)]
            driven = result["ARRIVAL"][("driven", clock)]
            figures.add(f"arrival_{clock}_{name}_bare_ns", bare, source)
            figures.add(f"arrival_{clock}_{name}_driven_ns", driven, source)
            figures.add(f"arrival_{clock}_{name}_driver_adds_ns", round(driven - bare, 4), source)
            early, early_pin, late, late_pin = result["SINKS"][("bare", clock)]
            figures.add(f"sink_{clock}_{name}_earliest", early_pin, source)
            figures.add(f"sink_{clock}_{name}_latest", late_pin, source)
        for group, index in (("inputs", 4), ("data", 7)):
            leads = sorted(result["SRAM_CLOCK"], key=lambda entry: entry[index])
            key = f"sram_clock_lead_{group}_{name}"
            figures.add(f"{key}_min_ns", leads[0][index], source)
            figures.add(f"{key}_min_sram", leads[0][0], source)
            figures.add(f"{key}_min_register", leads[0][index - 1], source)
            figures.add(f"{key}_max_ns", leads[-1][index], source)
            figures.add(f"{key}_at_least_0.8", sum(1 for entry in leads if entry[index] >= 0.8), source)
            if name == "slow":
                for entry in leads:
                    figures.add(f"{key}_{entry[0]}_ns", entry[index], source)

    # SRAM hold at the fast corner with each SRAM view
    signed = results["fast"]["SRAM_HOLD"]
    bound = results["fast_typ_sram"]["SRAM_HOLD"]
    if set(signed) != set(bound):
        raise FigureError("the two fast sessions timed different SRAM inputs")
    for name, holds in (("m55", signed), ("typ", bound)):
        result = results["fast" if name == "m55" else "fast_typ_sram"]
        dump = out / ("fast.txt" if name == "m55" else "fast_typ_sram.txt")
        source = f"{figures.source(dump)} (SRAM view {result['corner'][2]})"
        worst = min(holds, key=lambda pin: holds[pin][0])
        figures.add(f"sram_hold_{name}_worst_ns", holds[worst][0], source)
        figures.add(f"sram_hold_{name}_worst_pin", worst, source)
        figures.add(f"sram_hold_{name}_failing", sum(1 for value, _ in holds.values() if value < 0), source)
        figures.add(f"sram_hold_{name}_timed", len(holds), source)
        figures.add(f"sram_hold_{name}_output_worst_ns", result["SRAM_OUTPUT_HOLD"][0], source)
    worst = min(signed, key=lambda pin: signed[pin][0])
    source = "fast.txt and fast_typ_sram.txt"
    figures.add("sram_hold_m55_worst_library_hold_ns", signed[worst][1], source)
    figures.add("sram_hold_typ_worst_library_hold_ns", bound[worst][1], source)
    estimates = {pin: signed[pin][0] - SRAM_HOLD_STEP * (signed[pin][0] - bound[pin][0]) for pin in signed}
    figures.add("sram_hold_estimate_worst_step_ns", round(signed[worst][0] - estimates[worst], 4), source)
    figures.add("sram_hold_estimate_worst_ns", round(estimates[worst], 4), source)
    lowest = min(estimates, key=estimates.get)
    figures.add("sram_hold_estimate_lowest_ns", round(estimates[lowest], 4), source)
    figures.add("sram_hold_estimate_lowest_pin", lowest, source)
    figures.add("sram_hold_estimate_lowest_m55_ns", signed[lowest][0], source)
    others = [value for pin, value in estimates.items() if pin != lowest]
    figures.add("sram_hold_estimate_others_min_ns", round(min(others), 4), source)
    steps = [signed[pin][0] - estimates[pin] for pin in signed]
    figures.add("sram_hold_estimate_step_max_ns", round(max(steps), 4), source)


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the clone (build/)")
    parser.add_argument("--out", required=True, help="folder for the sessions and figures.txt")
    parser.add_argument("--power-breakdown", help="power_breakdown.rst (default BUILD/reports/power_breakdown.rst)")
    parser.add_argument("--sdc", default="constraints/unimak_cse.sdc")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "ihp-sg13g2"))
    parser.add_argument("--sram-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2", "libs.ref", "sg13g2_sram"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not 1 <= args.jobs <= 3 or not 1 <= args.threads <= 3:
        print("INTEGRATION FIGURES FAIL: --jobs and --threads must lie in 1 to 3")
        return 1

    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    result = out / "figures.txt"
    result.unlink(missing_ok=True)
    figures = Figures(build)
    try:
        if not build.is_dir():
            raise FigureError(f"{build}: no build folder")
        views = {"a0": build / "views" / "a0", "a1": build / "views" / "a1"}
        signoff = {"a0": build / "signoff" / "unimak_cse", "a1": build / "signoff" / "unimak_cse_a1"}
        reports = {stepping: read_report(signoff[stepping] / "report.json") for stepping in signoff}

        for stepping, log in (("a0", "a0.log"), ("a1", "a1.log")):
            verdict, line = signoff_verdict(build / "signoff-logs" / log)
            source = figures.source(build / "signoff-logs" / log)
            figures.add(f"signoff_{stepping}_verdict", verdict, f"{source}: {line}")
        for stepping in ("a0", "a1"):
            slack_figures(figures, signoff[stepping] / "report.json", reports[stepping], stepping)

        die, pins, obstructions = read_lef(views["a0"] / "unimak_cse.lef")
        pin_figures(figures, views["a0"] / "unimak_cse.lef", die, pins, obstructions)
        same = need(views["a0"] / "unimak_cse.lef").read_bytes() == need(views["a1"] / "unimak_cse.lef").read_bytes()
        figures.add("abstract_a1_identical", "yes" if same else "no", "views/a0 and views/a1 unimak_cse.lef (bytes)")

        for stepping in ("a0", "a1"):
            ir_figures(figures, signoff[stepping], stepping)
        power_figures(figures, Path(args.power_breakdown or build / "reports" / "power_breakdown.rst"), reports["a0"])
        gds_figures(figures, views, obstructions_bottom(obstructions))
        liberty_figures(figures, views)
        handoff_arrivals(figures, views)
        arrival_agreement(figures, reports)
        spef_units(figures, views)
        found = timing_figures(figures, signoff["a0"], signoff["a1"])
        input_hold_detail(figures, signoff["a0"], found[("a0", "input_hold")], args, out)
        sram_liberty_of_signoff(figures, signoff["a0"])

        spare_groups_a = spare_figures(figures, views, build / "flow" / "reports" / "spares.txt")
        scan_figures(figures, build / "flow" / "reports" / "scan_chains.txt", spare_groups_a)
        check_lines(figures, build / "signoff-logs" / "checks.log", "a0")
        check_lines(figures, build / "signoff-logs" / "checks-a1.log", "a1")
        eco_reports = sorted(build.glob("a1/backend/reports/a1_eco.rpt"))
        if len(eco_reports) != 1:
            raise FigureError(f"{build}/a1/backend/reports/a1_eco.rpt: missing")
        eco_figures(figures, eco_reports[0], build / "a1" / "backend" / "reports" / "a1_eco_paths.rpt",
                    signoff["a1"] / "report.json", reports["a1"])
        netlist_figures(figures, views)
        sram_idle_energy(figures, args.sram_dir)

        session_figures(figures, args, build, out)
    except FigureError as error:
        print(f"INTEGRATION FIGURES FAIL: {error}")
        return 1

    with open(result.with_suffix(".tmp"), "w") as handle:
        handle.write(f"# Generated by scripts/integration_figures.py from {build.resolve()}\n")
        for name, value, source in figures.rows:
            handle.write(f"{name} {value} {source}\n")
    result.with_suffix(".tmp").rename(result)
    print(f"INTEGRATION FIGURES PASS: {len(figures.rows)} figures from {build} in {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
