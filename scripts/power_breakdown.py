#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
NODE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CURVE_MASTER = "RM_IHPSG13_1P_256x16_c2_bm_bist"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = {"sram_node", "sram_curve", "clock_gate", "clock_buffer_above", "clock_buffer_below", "clock_dummy",
           "clock_delay", "register", "hold_delay", "spare", "tie", "physical"}
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "macro_power_mw", "workload_ns", "bench_stream_start_ns", "bench_stream_end_ns"]
TOLERANCE = 0.005
READ_WHEN = "A_MEN&!A_WEN&A_REN"


class BreakdownError(Exception):
    pass


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: {text} is not a finite number")
    return value


def read_lines(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} not found")
    with open(path) as handle:
        return handle.read().splitlines()


# INPUTS
def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != COLUMNS:
        raise BreakdownError(f"{path}: the header is not '{' '.join(COLUMNS)}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            raise BreakdownError(f"{path} line {number} is truncated or unparsed: '{line}'")
        where = f"{path} line {number}"
        internal, switching, leakage, total = (finite(field, where) for field in fields[2:])
        # The timer sums in single precision
        if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
            raise BreakdownError(f"{where}: the total is not the sum of its parts")
        if fields[0] in instances:
            raise BreakdownError(f"{where}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise BreakdownError(f"{path} lists no instance")
    return instances


def read_classes(path):
    classes = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            raise BreakdownError(f"{path} line {number} is unparsed: '{line}'")
        name, kind = fields
        if kind not in CLASSES and not re.fullmatch(r"comb:[A-Za-z0-9_]+", kind):
            raise BreakdownError(f"{path} line {number}: unknown class '{kind}'")
        if name in classes:
            raise BreakdownError(f"{path} line {number}: {name} is listed twice")
        classes[name] = kind
    if not classes:
        raise BreakdownError(f"{path} lists no instance")
    return classes


def read_report(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} not found")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise BreakdownError(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError(f"{path}: figure {name} is missing or not a number")
        values[name] = float(value)
    if values["power_mw"] <= 0:
        raise BreakdownError(f"{path}: power_mw is {values['power_mw']}")
    return report, values


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_enable_duties(path, names):
    """Duty of A_MEN, A_REN and A_WEN of each SRAM instance, from the sign-off's activity annotation."""
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} not found")
    wanted = {}
    for name in names:
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            key = name.replace("[", "\\[").replace("]", "\\]").replace("/", ".") + "." + pin
            wanted[key] = (name, pin)
    duties = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                if line.startswith("set \"::so::activity("):
                    raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
                continue
            if match.group(1) in wanted:
                duties[wanted[match.group(1)]] = finite(match.group(3), f"{path}:{number}")
    missing = [f"{name}/{pin}" for name, pin in wanted.values() if (name, pin) not in duties]
    if missing:
        raise BreakdownError(f"{path} has no activity for {', '.join(missing[:4])}")
    return duties


def liberty_block(text, start):
    opening = text.find("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise BreakdownError("unbalanced braces")


def read_energy(path):
    """Energy of one read at the clock pin, in pJ."""
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} not found")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(pf|ff)\s*\)", text, re.I)
    voltage = re.search(r"voltage_unit\s*:\s*\"?([0-9.]+)\s*(m?V)\"?", text)
    if not capacitance or not voltage:
        raise BreakdownError(f"{path}: capacitive_load_unit or voltage_unit not found")
    farads_pf = float(capacitance[1]) * (1.0 if capacitance[2].lower() == "pf" else 1e-3)
    volts = float(voltage[1]) * (1.0 if voltage[2] == "V" else 1e-3)
    pin = re.search(r"\bpin\s*\(\s*\"?A_CLK\"?\s*\)", text)
    if not pin:
        raise BreakdownError(f"{path}: pin A_CLK not found")
    try:
        clock = liberty_block(text, pin.end())
    except BreakdownError:
        raise BreakdownError(f"{path}: pin A_CLK is not closed")
    found = []
    for group in re.finditer(r"\binternal_power\s*\(\s*\)", clock):
        body = liberty_block(clock, group.end())
        when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", body)
        if not when or re.sub(r"\s+", "", when[1]) != READ_WHEN:
            continue
        rise = re.search(r"\brise_power\s*\([^)]*\)", body)
        if not rise:
            raise BreakdownError(f"{path}: the read condition of A_CLK has no rise_power")
        values = re.search(r"\bvalues\s*\(\s*\"?([^\")]*)\"?\s*\)", liberty_block(body, rise.end()))
        if not values or "," in values[1]:
            raise BreakdownError(f"{path}: the read rise_power of A_CLK is not one scalar value")
        found.append(finite(values[1].strip(), path))
    if len(found) != 1:
        raise BreakdownError(f"{path}: {len(found)} internal_power groups of A_CLK have when {READ_WHEN}, not one")
    return found[0] * farads_pf * volts * volts


def read_pixels(folder):
    count_lines = [line for line in read_lines(os.path.join(folder, "count.hex")) if line.strip()]
    if len(count_lines) != 1:
        raise BreakdownError(f"{folder}/count.hex must hold one word")
    try:
        pixels = int(count_lines[0], 16)
    except ValueError:
        raise BreakdownError(f"{folder}/count.hex: '{count_lines[0]}' is not hexadecimal")
    for name in ("pixels.hex", "inks.hex"):
        lines = [line for line in read_lines(os.path.join(folder, name)) if line.strip()]
        if len(lines) != pixels:
            raise BreakdownError(f"{folder}/{name} holds {len(lines)} words, count.hex says {pixels}")
    if pixels <= 0:
        raise BreakdownError(f"{folder}/count.hex gives no pixel")
    return pixels


# TABLES
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def milliwatts(value):
    if value is None:
        return ""
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def share(value, total):
    text = f"{100 * value / total:.1f}"
    return "0.0" if text == "-0.0" else text


def breakdown(instances_path, classes_path, report_path, node_lib, curve_lib, workload, activity=None):
    instances = read_instances(instances_path)
    classes = read_classes(classes_path)
    report, figures = read_report(report_path)
    unclassified = sorted(set(instances) - set(classes))
    if unclassified:
        raise BreakdownError(f"{len(unclassified)} instances of {instances_path} have no class, for example "
                             f"{', '.join(unclassified[:5])}")
    absent = sorted(set(classes) - set(instances))
    if absent:
        raise BreakdownError(f"{len(absent)} classified instances are missing from {instances_path}, for example "
                             f"{', '.join(absent[:5])}")

    # SUMS BY CLASS
    sums = {}
    for name, (cell, internal, switching, leakage) in instances.items():
        part = sums.setdefault(classes[name], [0.0, 0.0, 0.0, 0])
        part[0] += internal
        part[1] += switching
        part[2] += leakage
        part[3] += 1

    def dynamic(*kinds):
        internal = sum(sums.get(kind, [0.0] * 3)[0] for kind in kinds)
        switching = sum(sums.get(kind, [0.0] * 3)[1] for kind in kinds)
        return internal, switching

    units = sorted(kind for kind in sums if kind.startswith("comb:"))
    named = ["comb:lanes", "comb:crossbar", "comb:limiter", "comb:curves", "comb:linearize", "comb:unassigned"]
    other_units = [unit for unit in units if unit not in named]
    groups = [
        ("Node bank reads (est.)", ("sram_node",)),
        ("Curve table reads (est.)", ("sram_curve",)),
        ("Clock tree above the gates", ("clock_buffer_above",)),
        ("Clock tree below the gates", ("clock_buffer_below",)),
        ("Clock gates", ("clock_gate",)),
        ("Clock dummy loads", ("clock_dummy",)),
        ("Clock delay cells", ("clock_delay",)),
        ("Registers, internal", ("register",)),
        ("Registers, switching", ("register",)),
        ("Hold delay cells", ("hold_delay",)),
        ("Combinational, lanes", ("comb:lanes",)),
        ("Combinational, crossbar", ("comb:crossbar",)),
        ("Combinational, limiter", ("comb:limiter",)),
        ("Combinational, curves and linearize", ("comb:curves", "comb:linearize")),
        ("Combinational, other units", tuple(other_units)),
        ("Combinational, unassigned", ("comb:unassigned",)),
        ("Spare cells", ("spare",)),
        ("Tie and physical cells", ("tie", "physical")),
    ]
    leakage_total = sum(part[2] for part in sums.values())
    rows = []
    for label, kinds in groups:
        internal, switching = dynamic(*kinds)
        if label == "Registers, internal":
            switching = None
        elif label == "Registers, switching":
            internal = None
        rows.append([label, internal, switching, None, (internal or 0.0) + (switching or 0.0)])
    rows.append(["Leakage, all cells", None, None, leakage_total, leakage_total])
    total = sum(row[4] for row in rows)
    internal_total = sum(part[0] for part in sums.values())
    switching_total = sum(part[1] for part in sums.values())
    if not all(math.isfinite(value) for value in (total, internal_total, switching_total, leakage_total)):
        raise BreakdownError("a sum is not finite")
    if total <= 0:
        raise BreakdownError(f"the instances of {instances_path} draw no power")

    # AGREEMENT WITH THE SIGN-OFF FIGURES
    checks = [("power_mw", total), ("internal_power_mw", internal_total), ("switching_power_mw", switching_total),
              ("leakage_power_mw", leakage_total)]
    for figure, value in checks:
        reported = figures[figure] / 1e3
        if abs(value - reported) > TOLERANCE * max(abs(reported), abs(total) * 1e-3):
            raise BreakdownError(f"the breakdown gives {value * 1e3:.4f} mW where {report_path} has {figure} "
                                 f"{figures[figure]:.4f} mW, more than {TOLERANCE * 100:.1f}% apart")

    out = []
    window = figures["bench_stream_end_ns"] - figures["bench_stream_start_ns"]
    if window <= 0:
        raise BreakdownError(f"{report_path}: the stream ends at {figures['bench_stream_end_ns']} ns, "
                             f"not after its start at {figures['bench_stream_start_ns']} ns")
    verdict = report.get("verdict", "unknown")
    items = ((report.get("checks") or {}).get("power") or {}).get("items") or []
    run = next((item.get("text") for item in items if isinstance(item, dict) and item.get("name") == "total"), None)
    if not run:
        raise BreakdownError(f"{report_path} does not name the run, mode and corner of its power")
    out.append(f"Power by class of ``{instances_path}``, classes from ``{classes_path}``. The sign-off report "
               f"``{report_path}`` (verdict {verdict}) gives power_mw = {figures['power_mw']:.3f} mW over "
               f"workload_ns = {figures['workload_ns']:.1f} ns ({run}). The stream runs from "
               f"{figures['bench_stream_start_ns']:.1f} to {figures['bench_stream_end_ns']:.1f} ns "
               f"({window:.1f} ns).")
    out.append("")
    table = []
    for label, internal, switching, leakage, row_total in rows:
        table.append([label, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(row_total),
                      share(row_total, total)])
    table.append(["Sum", milliwatts(internal_total), milliwatts(switching_total), milliwatts(leakage_total),
                  milliwatts(total), "100.0"])
    out.append(rst_table(["Class", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                         table))
    out.append("")
    out.append("Rows marked (est.) rest on the kit's typical SRAM Liberty only. Class rows carry dynamic power, "
               "and the leakage of every class is in its own row. Register internal power includes the clock pin.")
    out.append("")

    counts = {kind: part[3] for kind, part in sums.items()}
    detail = [[f"``{unit[5:]}``", counts[unit], milliwatts(sums[unit][0]), milliwatts(sums[unit][1])]
              for unit in other_units]
    if detail:
        out.append("Combinational power of the other units:")
        out.append("")
        out.append(rst_table(["Unit", "Cells", "Internal (mW)", "Switching (mW)"], detail))
        out.append("")

    comparison = [["power_mw", f"{figures['power_mw']:.3f}", milliwatts(total)],
                  ["internal_power_mw", f"{figures['internal_power_mw']:.3f}", milliwatts(internal_total)],
                  ["switching_power_mw", f"{figures['switching_power_mw']:.3f}", milliwatts(switching_total)],
                  ["leakage_power_mw", f"{figures['leakage_power_mw']:.3f}", milliwatts(leakage_total)]]
    clock_classes = ("clock_buffer_above", "clock_buffer_below", "clock_gate", "clock_dummy", "clock_delay")
    clock_total = sum(sum(sums.get(kind, [0.0] * 3)[:3]) for kind in clock_classes)
    macro_total = sum(sum(sums.get(kind, [0.0] * 3)[:3]) for kind in ("sram_node", "sram_curve"))
    comparison.append(["clock_power_mw (tree, gates, dummy and delay cells)", f"{figures['clock_power_mw']:.3f}",
                       milliwatts(clock_total)])
    register_cells = {cell for name, (cell, *parts) in instances.items() if classes[name] == "register"}
    sequential_total = sum(sum(parts) for name, (cell, *parts) in instances.items()
                           if classes[name] == "register" or (classes[name] == "spare" and cell in register_cells))
    comparison.append(["sequential_power_mw (registers and spare flops)", f"{figures['sequential_power_mw']:.3f}",
                       milliwatts(sequential_total)])
    comparison.append(["macro_power_mw (SRAMs, leakage included)", f"{figures['macro_power_mw']:.3f}",
                       milliwatts(macro_total)])
    out.append(rst_table(["Figure", "Sign-off (mW)", "This breakdown (mW)"], comparison))
    out.append("")

    # SRAM READ CHECK
    pixels = read_pixels(workload)
    check = []
    for kind, master, library in (("sram_node", NODE_MASTER, node_lib), ("sram_curve", CURVE_MASTER, curve_lib)):
        energy = read_energy(library)
        names = sorted(name for name, value in classes.items() if value == kind)
        if not names:
            raise BreakdownError(f"{classes_path} has no {kind} instance")
        expected = energy * pixels / window
        measured_sum = 0.0
        for name in names:
            cell = instances[name][0]
            if cell != master:
                raise BreakdownError(f"{name} is a {cell}, where the class {kind} needs {master}")
            measured = sum(instances[name][1:]) * 1e3
            measured_sum += measured
            check.append([f"``{name}``", f"{energy:.4f}", pixels, f"{expected:.3f}", f"{measured:.3f}",
                          f"{measured / expected:.3f}"])
        check.append([f"All {len(names)} {master}", "", pixels * len(names), f"{expected * len(names):.3f}",
                      f"{measured_sum:.3f}", f"{measured_sum / (expected * len(names)):.3f}"])
    out.append(f"SRAM read check (est., kit's typical SRAM Liberty only): one read per pixel in every node bank and "
               f"every curve table, {pixels} pixels from the workload vectors, over the stream window of "
               f"{window:.1f} ns. The read energy is the A_CLK rise_power when {READ_WHEN}. Measured power is the "
               f"instance's total from the sign-off.")
    out.append("")
    out.append(rst_table(["Instance", "Read (pJ)", "Reads", "Expected (mW)", "Measured (mW)", "Ratio"], check))

    # READS FROM THE ENABLE ACTIVITY
    # A power analysis prices the read arc by the product of the MEN, WEN and REN probabilities. Where MEN and REN are
    # one signal high in about a fifth of the cycles (the read skip with both pins strobed), that counts a fifth of the
    # reads; where REN stays high and MEN alone strobes (the design since the REN change), it counts them all. MEN is
    # high for one cycle per read either way, so its duty over the window gives the read count, and the read energy
    # gives the power it stands for.
    if activity is not None:
        out.append("")
        period = report["figures"].get("period_ns")
        if isinstance(period, bool) or not isinstance(period, (int, float)) or not period > 0:
            raise BreakdownError(f"{report_path}: figure period_ns is missing")
        cycles = window / period
        rows = []
        corrected = figures["power_mw"]
        strobes = set()
        for kind, master, library in (("sram_node", NODE_MASTER, node_lib), ("sram_curve", CURVE_MASTER, curve_lib)):
            energy = read_energy(library)
            names = sorted(name for name, value in classes.items() if value == kind)
            duties = read_enable_duties(activity, names)
            for name in names:
                men, ren, wen = (duties[(name, pin)] for pin in ("A_MEN", "A_REN", "A_WEN"))
                if wen > 1e-6 or not (abs(men - ren) <= 1e-6 or ren >= 1.0 - 1e-6):
                    raise BreakdownError(f"{name}: MEN duty {men}, REN duty {ren} and WEN duty {wen} in the window, "
                                         "where only reads are expected, with REN equal to MEN or high throughout")
                strobes.add("MEN and REN equal" if ren < 1.0 - 1e-6 else "REN high throughout")
                reads = men * cycles
                read_power = energy * reads / window
                measured = sum(instances[name][1:3]) * 1e3
                corrected += read_power - measured
                rows.append([f"``{name}``", f"{men:.4f}", f"{reads:.0f}", f"{read_power:.3f}", f"{measured:.3f}"])
        out.append(f"SRAM reads from the enable activity (est., kit's typical SRAM Liberty only): reads are MEN's "
                   f"duty times the {cycles:.0f} pclk cycles of the window ({', '.join(sorted(strobes))}; WEN low), and "
                   f"their power is the read energy times the reads over the window. Measured is the instance's "
                   f"internal and switching power from the sign-off.")
        out.append("")
        out.append(rst_table(["Instance", "MEN duty", "Reads", "Read power (mW)", "Measured (mW)"], rows))
        out.append("")
        out.append(f"Power with the SRAM reads priced from their counts (estimate): {corrected:.3f} mW, against the "
                   f"sign-off's power_mw of {figures['power_mw']:.3f} mW.")
    return "\n".join(out) + "\n"


# SELFTEST
SELFTEST_LIBERTY = """library(selftest) {
  capacitive_load_unit (1,pf) ;
  voltage_unit : "1V" ;
  cell(%s) {
    pin(A_CLK) {
      direction : input ;
      internal_power() {
        when : "!A_MEN  & !A_WEN & !A_REN";
        rise_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN  & !A_WEN & A_REN";
        rise_power("scalar") { values (%s); }
        fall_power("scalar") { values (0); }
      }
    }
  }
}
"""


def write_case(folder, instances, power_mw):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "classes.tsv"), "w") as handle:
        handle.write("".join(f"{name}\t{kind}\n" for name, kind, cell, parts in instances if kind))
    lines = ["\t".join(COLUMNS)]
    for name, kind, cell, parts in instances:
        lines.append("\t".join([name, cell] + [repr(value) for value in parts] + [repr(sum(parts))]))
    with open(os.path.join(folder, "instances.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    internal = sum(parts[0] for _, _, _, parts in instances) * 1e3
    switching = sum(parts[1] for _, _, _, parts in instances) * 1e3
    leakage = sum(parts[2] for _, _, _, parts in instances) * 1e3
    figures = {"power_mw": power_mw, "internal_power_mw": internal, "switching_power_mw": switching,
               "leakage_power_mw": leakage, "clock_power_mw": 1.0, "sequential_power_mw": 1.0, "macro_power_mw": 2.0,
               "workload_ns": 100.0, "bench_stream_start_ns": 1000.0, "bench_stream_end_ns": 1100.0}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"verdict": "selftest", "figures": figures, "checks": {"power": {"items": [
            {"name": "total", "text": f"{power_mw:.4g} mW on the run test=selftest"}]}}}, handle)
    return folder


def selftest():
    instances = [
        ("banks/g_bank[0].bank/macro", "sram_node", NODE_MASTER, (1.0e-3, 0.1e-3, 1e-8)),
        ("curves/g_table[0].curve/macro", "sram_curve", CURVE_MASTER, (0.2e-3, 0.01e-3, 1e-9)),
        ("clkbuf_0_pclk", "clock_buffer_above", "sg13g2_buf_8", (0.3e-3, 0.2e-3, 1e-8)),
        ("banks/g_bank[0].gate_pin/gate_cell", "clock_gate", "sg13g2_slgcp_1", (0.05e-3, 0.02e-3, 1e-9)),
        ("crossbar/_100_", "register", "sg13g2_dfrbpq_1", (0.04e-3, 0.01e-3, 1e-9)),
        ("g_lane[2].lane/_200_", "comb:lanes", "sg13g2_nand2_1", (0.01e-3, 0.02e-3, 1e-9)),
        ("ahb/_300_", "comb:ahb", "sg13g2_nor2_1", (0.01e-3, 0.01e-3, 1e-9)),
    ]
    good_power = sum(sum(parts) for _, _, _, parts in instances) * 1e3
    with tempfile.TemporaryDirectory(prefix="power_breakdown_") as work:
        libraries = {}
        for master, energy in ((NODE_MASTER, "10.0"), (CURVE_MASTER, "2.0")):
            libraries[master] = os.path.join(work, f"{master}.lib")
            with open(libraries[master], "w") as handle:
                handle.write(SELFTEST_LIBERTY % (master, energy))
        workload = os.path.join(work, "workload")
        os.makedirs(workload)
        for name, text in (("count.hex", "00000004\n"), ("pixels.hex", "0\n1\n2\n3\n"), ("inks.hex", "0\n1\n2\n3\n")):
            with open(os.path.join(workload, name), "w") as handle:
                handle.write(text)

        cases = [("good inputs", write_case(os.path.join(work, "good"), instances, good_power), None)]
        folder = write_case(os.path.join(work, "unclassified"),
                            instances + [("wire9999", "", "sg13g2_buf_4", (1e-6, 1e-6, 1e-10))], good_power + 2e-3)
        cases.append(("an instance without a class", folder, "have no class"))
        folder = write_case(os.path.join(work, "truncated"), instances, good_power)
        with open(os.path.join(folder, "instances.tsv")) as handle:
            text = handle.read()
        with open(os.path.join(folder, "instances.tsv"), "w") as handle:
            handle.write(text[:text.rindex("\t")] + "\n")
        cases.append(("a truncated line", folder, "truncated"))
        folder = write_case(os.path.join(work, "mismatch"), instances, good_power * 1.02)
        cases.append(("a sum 2% below power_mw", folder, "apart"))

        status = 0
        for title, folder, refusal in cases:
            try:
                breakdown(os.path.join(folder, "instances.tsv"), os.path.join(folder, "classes.tsv"),
                          os.path.join(folder, "report.json"), libraries[NODE_MASTER], libraries[CURVE_MASTER],
                          workload)
                outcome = None
            except BreakdownError as error:
                outcome = str(error)
            if refusal is None and outcome is None:
                print(f"selftest: {title} accepted")
            elif refusal is not None and outcome is not None and refusal in outcome:
                print(f"selftest: {title} refused ({outcome})")
            else:
                print(f"selftest: {title} gave the wrong outcome: {outcome or 'accepted'}")
                status = 1
    print("POWER BREAKDOWN SELFTEST " + ("PASS" if status == 0 else "FAIL"))
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", default="build/signoff/unimak_cse/power/instances.tsv")
    parser.add_argument("--classes", default="build/reports/power_classes.tsv")
    parser.add_argument("--report", default="build/signoff/unimak_cse/report.json")
    parser.add_argument("--node-lib", default=os.path.join(SRAM_LIB, f"{NODE_MASTER}_typ_1p20V_25C.lib"))
    parser.add_argument("--curve-lib", default=os.path.join(SRAM_LIB, f"{CURVE_MASTER}_typ_1p20V_25C.lib"))
    parser.add_argument("--workload", default=os.path.join(HERE, "..", "tests", "cases", "workload"))
    parser.add_argument("--activity", help="the sign-off's activity annotation, to count the SRAM reads")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    try:
        text = breakdown(arguments.instances, arguments.classes, arguments.report, arguments.node_lib,
                         arguments.curve_lib, os.path.normpath(arguments.workload), arguments.activity)
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
