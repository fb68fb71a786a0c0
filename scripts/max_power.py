#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_flush import CheckError, build_models, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
STDCELL_LIB = f"{PLATFORM_DIR}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
BENCH_FILES = ["tb/ahb_master.sv", "tb/sram_read_count.sv", "tb/power_streams_tb.sv"]
BENCH_TOP = "power_streams_tb"
SCOPE = "power_streams_tb/dut"
STREAMS = ["noise", "alternate", "workload"]
TABLES = {"noise": "random", "alternate": "random", "workload": "workload"}
PERIOD_NS = 8.70
LATENCY_CYCLES_MAX = 16
SUPPLY_V = 1.2
THREADS = 4
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def seconds_since(start):
    return time.monotonic() - start


def require_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} not found")
    return path


# SIMULATOR

def kit_models():
    files = [f"{SRAM_DIR}/verilog/{macro}.v" for macro in MACROS]
    files.append(f"{SRAM_DIR}/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in files:
        require_file(path, "SRAM model")
    return files


def build_simulator(netlist, work, timeout):
    """Verilator binary of the bench on the final netlist, rebuilt only when a source or the command changes."""
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    text = open(netlist).read()
    macros_used = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    if macros_used != sorted(MACROS):
        raise CheckError(f"{netlist} instantiates {macros_used}, expected {sorted(MACROS)}")
    sram_count = len(re.findall(r"^\s*RM_IHPSG13_\w+\s", text, re.M))

    # The Liberty cell models are those of the scan flush check. Its SRAM blackboxes would give no read data, so the
    # kit's functional SRAM models are used instead.
    cells = build_models(text, work, timeout)[0]
    bench = [require_file(os.path.join(ROOT, path), "bench file") for path in BENCH_FILES]
    sources = bench + [cells] + kit_models() + [netlist]

    build = os.path.join(work, "obj")
    binary = os.path.join(build, "power_sim")
    # Signals and cells named with a leading underscore are traced too, because the netlist has cells named _06_.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", str(THREADS),
               "--build-jobs", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", BENCH_TOP, "-Mdir", build, "-o", "power_sim", *sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(work, "power_sim.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, sram_count, False
    shutil.rmtree(build, ignore_errors=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command, os.path.join(work, "verilator.log"), timeout)
    require_file(binary, "simulator")
    open(stamp, "w").write(digest.hexdigest())
    return binary, sram_count, True


# BENCH RUN

BENCH_LINES = [
    re.compile(r"stream (\w+), tables of case (\w+), (\d+) pixels"),
    re.compile(r"tables loaded at [0-9.]+ ns, \d+ AHB errors"),
    re.compile(r"POWER STREAM DONE"),
    re.compile(r"- .*"),
    re.compile(r""),
]
FIGURE_KEYS = ["stream_start_ns", "stream_end_ns", "stream_pixels", "stream_inks", "stream_accept_cycles", "bus_errors"]


def sram_label(path):
    match = re.search(r"g_bank\[(\d+)\]", path)
    if match:
        return f"node bank {match.group(1)}"
    match = re.search(r"g_table\[(\d+)\]", path)
    if match:
        return f"curve table {match.group(1)}"
    raise CheckError(f"SRAM counter {path} names neither a node bank nor a curve table")


def read_bench_log(log, stream, sram_count):
    figures = {}
    reads = {}
    done = False
    header = None
    for number, line in enumerate(open(log).read().splitlines(), 1):
        if line.startswith("POWER STREAM FAIL"):
            raise CheckError(f"{stream}: {line} (log {log})")
        match = re.fullmatch(r"FIGURE sram_reads power_streams_tb\.dut\.(\S+)\.reads (\d+)", line)
        if match:
            reads[match.group(1)] = int(match.group(2))
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?[0-9.]+)", line)
        if match and match.group(1) in FIGURE_KEYS:
            figures[match.group(1)] = float(match.group(2))
            continue
        matched = [pattern.fullmatch(line) for pattern in BENCH_LINES]
        if not any(matched):
            raise CheckError(f"{log}:{number}: unparsed line '{line}'")
        if matched[0]:
            header = matched[0].groups()
        if matched[2]:
            done = True
    if not done:
        raise CheckError(f"{stream}: the bench did not reach POWER STREAM DONE (log {log})")
    missing = [key for key in FIGURE_KEYS if key not in figures]
    if missing or header is None:
        raise CheckError(f"{stream}: the bench printed no {', '.join(missing) or 'stream line'} (log {log})")
    if header[0] != stream or header[1] != TABLES[stream]:
        raise CheckError(f"{stream}: the bench ran stream {header[0]} on the tables of {header[1]}")
    if len(reads) != sram_count:
        raise CheckError(f"{stream}: {len(reads)} SRAM read counters for {sram_count} SRAMs in the netlist")

    pixels = int(header[2])
    if figures["stream_pixels"] != pixels or figures["stream_inks"] != pixels:
        raise CheckError(f"{stream}: {figures['stream_pixels']:.0f} pixels taken and {figures['stream_inks']:.0f} "
                         f"inks out of {pixels}")
    if figures["bus_errors"] != 0:
        raise CheckError(f"{stream}: {figures['bus_errors']:.0f} table writes answered ERROR")
    # Any cycle without a pixel would dilute the streaming power
    if figures["stream_accept_cycles"] != pixels:
        raise CheckError(f"{stream}: {pixels} pixels took {figures['stream_accept_cycles']:.0f} cycles")
    cycles = (figures["stream_end_ns"] - figures["stream_start_ns"]) / PERIOD_NS
    if not pixels - 1 <= cycles <= pixels + LATENCY_CYCLES_MAX:
        raise CheckError(f"{stream}: window of {cycles:.1f} cycles for {pixels} pixels")
    return {"pixels": pixels, "tables": header[1], "start_ns": figures["stream_start_ns"],
            "end_ns": figures["stream_end_ns"], "cycles": cycles,
            "reads": {sram_label(path): (path, count) for path, count in reads.items()}}


def vcd_times(path):
    """First and last timestamp of a VCD, in its own unit, without reading the value changes between them."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"VCD {path} is missing or empty")
    unit = None
    first = None
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.strip()
            if unit is None:
                match = re.match(rb"\$timescale\s+1(p|n)s\s+\$end", line)
                if match:
                    unit = 1e-3 if match.group(1) == b"p" else 1.0
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        handle.seek(max(0, os.path.getsize(path) - (1 << 16)))
        stamps = [line for line in handle.read().splitlines() if line.startswith(b"#")]
    if unit is None or first is None or not stamps:
        raise CheckError(f"VCD {path} has no timescale or no value change")
    return first * unit, int(stamps[-1][1:]) * unit


def simulate(binary, stream, pixels, work, timeout, sram_count):
    vcd = os.path.join(work, f"{stream}.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    log = os.path.join(work, f"{stream}_bench.log")
    command = [binary, f"+stream={stream}", f"+vcd={vcd}", f"+cases={ROOT}/tests/cases",
               "+verilator+seed+1", "+verilator+rand+reset+2"]
    if pixels:
        command.append(f"+pixels={pixels}")
    run(command, log, timeout)
    result = read_bench_log(log, stream, sram_count)

    # The trace opens at the first accepted pixel and the bench stops 20 ps after the last ink
    first, last = vcd_times(vcd)
    if abs(first - result["start_ns"]) > 0.001 or not 0 <= last - result["end_ns"] <= 0.05:
        raise CheckError(f"{stream}: VCD spans {first:.3f} to {last:.3f} ns, window {result['start_ns']:.3f} to "
                         f"{result['end_ns']:.3f} ns")
    result["vcd"] = vcd
    result["vcd_bytes"] = os.path.getsize(vcd)
    result["bench_log"] = log
    return result


# POWER AND IR DROP

def group_end(text, start):
    """Index just past the brace that closes the first group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced braces in a Liberty group")


# The kit's SRAM views time A_DOUT from A_CLK alone, with a rising_edge arc. OpenSTA propagates activity from the
# ports, the register outputs and the clock gates, and an SRAM is none of these, so its read data and the logic that
# it feeds up to the next registers would keep zero activity although the VCD holds theirs. A copy of each view gains
# a combinational arc from A_MEN to A_DOUT with the same tables, so that the propagation reaches the outputs and uses
# their VCD activity. A_DOUT stays out of the clock network, and no power table changes.
def sram_power_views(work):
    views = []
    os.makedirs(os.path.join(work, "liberty"), exist_ok=True)
    for macro in MACROS:
        source = require_file(f"{SRAM_DIR}/lib/{macro}_typ_1p20V_25C.lib", "Liberty")
        text = open(source).read()
        bus = text.find("bus(A_DOUT)")
        if bus < 0:
            raise CheckError(f"{source} has no bus(A_DOUT)")
        bus_end = group_end(text, bus)
        arcs = [match.start() for match in re.finditer(r"\btiming\s*\(\s*\)", text[bus:bus_end])]
        if len(arcs) != 1:
            raise CheckError(f"{source}: A_DOUT has {len(arcs)} timing groups, one expected")
        arc_start = bus + arcs[0]
        arc_end = group_end(text, arc_start)
        arc = text[arc_start:arc_end]
        if not re.search(r'related_pin\s*:\s*"A_CLK"', arc) or not re.search(r"timing_type\s*:\s*rising_edge", arc):
            raise CheckError(f"{source}: the A_DOUT arc is not a rising_edge arc from A_CLK")
        added = re.sub(r'related_pin\s*:\s*"A_CLK"', 'related_pin : "A_MEN"', arc)
        added = re.sub(r"timing_type\s*:\s*rising_edge", "timing_type : combinational", added)
        view = os.path.join(work, "liberty", os.path.basename(source))
        with open(view, "w") as handle:
            handle.write(f"/* Generated by scripts/max_power.py from {source}, with a combinational arc from A_MEN to "
                         f"A_DOUT added for activity propagation. */\n")
            handle.write(text[:arc_end] + "\n" + added + text[arc_end:])
        views.append(view)
    return views


def read_annotation(path):
    if not os.path.isfile(path):
        raise CheckError(f"annotation report {path} not written")
    counts = {}
    pins = []
    listing = False
    for number, line in enumerate(open(path).read().splitlines(), 1):
        match = re.fullmatch(r"(vcd|saif|input|unannotated)\s+(\d+)", line)
        if match and not listing:
            counts[match.group(1)] = int(match.group(2))
        elif line == "Unannotated pins:" and not listing:
            listing = True
        elif listing and re.fullmatch(r" \S+", line):
            pins.append(line.strip())
        elif line.strip():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if "unannotated" not in counts or not listing or len(pins) != counts["unannotated"]:
        raise CheckError(f"{path} does not list its unannotated pins")
    if counts.get("saif", 0) or counts.get("input", 0):
        raise CheckError(f"{path}: activity from another source than the VCD")
    return counts.get("vcd", 0), pins


def read_openroad_log(log):
    groups = {}
    rails = {}
    values = {}
    annotated = None
    done = False
    net = None
    for number, line in enumerate(open(log).read().splitlines(), 1):
        if line.startswith("MAXPOWER ERROR") or line.startswith("[ERROR") or line.startswith("Error"):
            raise CheckError(f"{log}:{number}: {line}")
        if line.startswith("MAXPOWER"):
            fields = line.split()
            if fields[1] == "group" and len(fields) == 7 and fields[2] in GROUPS:
                groups[fields[2]] = [float(value) for value in fields[3:]]
            elif fields[1] == "instances" and len(fields) == 3:
                values["instances"] = int(fields[2])
            elif fields[1] == "escaped_scopes" and len(fields) == 4:
                values["escaped_scopes"] = (int(fields[2]), int(fields[3]))
            elif fields[1] == "stranded" and len(fields) == 3:
                values["stranded"] = int(fields[2])
            elif fields[1] == "DONE" and len(fields) == 2:
                done = True
            else:
                raise CheckError(f"{log}:{number}: unparsed line '{line}'")
            continue
        match = re.fullmatch(r"Annotated (\d+) pin activities\.", line)
        if match:
            annotated = int(match.group(1))
            continue
        match = re.fullmatch(r"Net\s+:\s+(\S+)", line)
        if match:
            net = match.group(1)
            rails[net] = {}
            continue
        match = re.fullmatch(r"(Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop)\s*:\s*(\S+) (V|%)",
                             line)
        if match and net is not None:
            rails[net][match.group(1)] = float(match.group(2))
    if not done:
        raise CheckError(f"OpenROAD did not finish the power run (log {log})")
    if sorted(groups) != sorted(GROUPS) or "instances" not in values or "stranded" not in values or annotated is None:
        raise CheckError(f"{log} lacks power groups, the instance count or the VCD annotation line")
    for rail in ("VDD", "VSS"):
        if len(rails.get(rail, {})) != 4:
            raise CheckError(f"{log} holds no complete IR report for {rail}")
    return groups, rails, values, annotated


def read_instances(path):
    powers = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = csv.reader(lines, delimiter="\t")
    if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CheckError(f"{path} has no header row")
    for number, row in enumerate(rows, 2):
        if len(row) != 6:
            raise CheckError(f"{path}:{number}: unparsed row")
        powers[row[0]] = (row[1], float(row[5]))
    return powers


def worst_instance(path, rail, powers):
    """The instance terminal farthest from its rail among the cells that draw power."""
    if not os.path.isfile(path):
        raise CheckError(f"voltage file {path} not written")
    worst = None
    with open(path) as handle:
        rows = csv.reader(handle)
        if next(rows, [None])[0] != "Instance":
            raise CheckError(f"{path} has no header row")
        for row in rows:
            name = row[0].replace("\\", "")
            if name not in powers or powers[name][1] <= 0.0:
                continue
            drop = SUPPLY_V - float(row[5]) if rail == "VDD" else float(row[5])
            if worst is None or drop > worst[1]:
                worst = (name, drop)
    if worst is None:
        raise CheckError(f"{path} names no powered instance")
    return worst[0], powers[worst[0]][0], worst[1]


def analyse(stream, vcd, args, out, timeout):
    os.makedirs(out, exist_ok=True)
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    libs = [args.stdcell_lib] + sram_power_views(args.work)
    environment = dict(os.environ, MAX_POWER_ODB=args.odb, MAX_POWER_SPEF=args.spef, MAX_POWER_SDC=args.sdc,
                       MAX_POWER_LIBS=" ".join(libs), MAX_POWER_VCD=vcd, MAX_POWER_SCOPE=args.scope,
                       MAX_POWER_OUT=out)
    log = os.path.join(out, "openroad.log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
               os.path.join(ROOT, "scripts", "max_power.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment, cwd=out)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out after {timeout} s (log {log})")
    groups, rails, values, annotated = read_openroad_log(log)
    if result.returncode != 0:
        raise CheckError(f"openroad exited {result.returncode} (log {log})")

    vcd_pins, unannotated = read_annotation(os.path.join(out, "unannotated.txt"))
    if vcd_pins != annotated:
        raise CheckError(f"{stream}: read_vcd annotated {annotated} pins, the annotation report counts {vcd_pins}")
    if unannotated:
        raise CheckError(f"{stream}: {len(unannotated)} of {len(unannotated) + vcd_pins} pins have no activity from "
                         f"the VCD under scope {args.scope} (list in {out}/unannotated.txt)")

    if values["stranded"]:
        raise CheckError(f"{stream}: {values['stranded']} pins keep no activity in report_power although annotated "
                         f"(list in {out}/stranded.txt)")

    powers = read_instances(os.path.join(out, "instances.tsv"))
    if len(powers) != values["instances"]:
        raise CheckError(f"{stream}: instances.tsv holds {len(powers)} of {values['instances']} instances")
    table_total = sum(power for _, power in powers.values())
    if abs(table_total - groups["Total"][3]) > 1e-3 * groups["Total"][3]:
        raise CheckError(f"{stream}: instance powers sum to {table_total:.6e} W, report_power {groups['Total'][3]:.6e} W")
    for rail in ("VDD", "VSS"):
        rails[rail]["worst"] = worst_instance(os.path.join(out, f"ir_{rail}.csv"), rail, powers)
    return {"groups": groups, "rails": rails, "annotated": annotated, "unannotated": len(unannotated),
            "escaped_scopes": values["escaped_scopes"]}


# REPORT

def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_report(path, args, results, timings):
    lines = [f".. Generated by scripts/max_power.py; rerun make max-power to refresh.", "",
             "Maximum streaming power", "=======================", "",
             f"Database {args.odb}, parasitics {args.spef}, netlist {args.netlist}, constraints {args.sdc} "
             f"(func mode, propagated clocks). Liberty: {args.stdcell_lib} and the kit's typical views of both SRAMs, "
             f"each with a combinational arc from A_MEN to A_DOUT added so that the activity of the read data is used. "
             f"Activity from a gate-level simulation of {BENCH_TOP} on the netlist, traced from the first accepted "
             f"pixel to the last ink. Every figure is an estimate, because it rests on the typical corner alone.", ""]
    header = ["stream", "tables", "pixels", "window (us)", "total (mW)", "internal", "switching", "leakage",
              "IR VDD (%)", "IR VSS (%)"]
    rows = []
    for stream, result in results.items():
        total = result["groups"]["Total"]
        rows.append([stream, result["tables"], result["pixels"], f"{(result['end_ns'] - result['start_ns']) / 1e3:.2f}",
                     milliwatts(total[3]), milliwatts(total[0]), milliwatts(total[1]), milliwatts(total[2]),
                     f"{result['rails']['VDD']['Percentage drop']:.2f}",
                     f"{result['rails']['VSS']['Percentage drop']:.2f}"])
    lines += table(header, rows) + [""]
    candidates = {stream: result for stream, result in results.items() if stream != "workload"}
    if candidates:
        largest = max(candidates, key=lambda stream: candidates[stream]["groups"]["Total"][3])
        lines += [f"The largest streaming figure is {milliwatts(candidates[largest]['groups']['Total'][3])} mW, "
                  f"on the {largest} stream.", ""]

    for stream, result in results.items():
        title = f"Stream {stream}"
        lines += [title, "-" * len(title), "",
                  f"{result['pixels']} pixels on the tables of case {result['tables']}, window "
                  f"{result['start_ns']:.3f} to {result['end_ns']:.3f} ns ({result['cycles']:.0f} cycles). "
                  f"{result['annotated']} pins annotated from the VCD, {result['unannotated']} unannotated.", ""]
        rows = [[group] + [milliwatts(value) for value in result["groups"][group]] for group in GROUPS
                if group != "Pad"]
        lines += table(["group", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"], rows) + [""]
        rows = [[label, path, count, f"{count / result['pixels']:.3f}"]
                for label, (path, count) in sorted(result["reads"].items())]
        lines += table(["SRAM", "instance", "reads in window", "reads per pixel"], rows) + [""]
        rows = []
        for rail in ("VDD", "VSS"):
            figures = result["rails"][rail]
            name, cell, drop = figures["worst"]
            rows.append([rail, f"{figures['Worstcase IR drop'] * 1e3:.2f}", f"{figures['Percentage drop']:.2f}",
                         f"{figures['Average IR drop'] * 1e3:.3f}", name, cell, f"{drop * 1e3:.2f}"])
        lines += table(["rail", "worst drop (mV)", "drop (%)", "average (mV)", "worst instance", "cell",
                        "at instance (mV)"], rows) + [""]

    rows = [[step, f"{seconds:.0f}"] for step, seconds in timings]
    lines += ["Runtimes", "--------", ""] + table(["step", "seconds"], rows) + [""]
    open(path, "w").write("\n".join(lines))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--spef", default="build/flow/6_final_typ.spef")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "unimak_cse.sdc"))
    parser.add_argument("--stdcell-lib", default=STDCELL_LIB)
    parser.add_argument("--out", default="build/reports/max_power")
    parser.add_argument("--work", default="build/max_power")
    parser.add_argument("--streams", default=",".join(STREAMS))
    parser.add_argument("--pixels", type=int, default=0, help="pixels a stream, 0 for the bench's own count")
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for name in ("odb", "netlist", "spef", "sdc", "stdcell_lib", "out", "work"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    try:
        streams = args.streams.split(",")
        if not streams or any(stream not in STREAMS for stream in streams):
            raise CheckError(f"streams {args.streams}: each must be one of {', '.join(STREAMS)}")
        for path, what in ((args.odb, "database"), (args.netlist, "netlist"), (args.spef, "SPEF"),
                           (args.sdc, "constraints"), (args.stdcell_lib, "Liberty")):
            require_file(path, what)
        for macro in MACROS:
            require_file(f"{SRAM_DIR}/lib/{macro}_typ_1p20V_25C.lib", "Liberty")
        os.makedirs(args.work, exist_ok=True)
        os.makedirs(args.out, exist_ok=True)
        summary = os.path.join(args.out, "max_power.rst")
        if os.path.exists(summary):
            os.remove(summary)

        timings = []
        start = time.monotonic()
        binary, sram_count, built = build_simulator(args.netlist, args.work, args.timeout)
        timings.append(("simulator build" if built else "simulator reused", seconds_since(start)))

        results = {}
        for stream in streams:
            start = time.monotonic()
            result = simulate(binary, stream, args.pixels, args.work, args.timeout, sram_count)
            timings.append((f"{stream} simulation ({result['vcd_bytes'] / 1e6:.0f} MB VCD)", seconds_since(start)))
            start = time.monotonic()
            try:
                result.update(analyse(stream, result["vcd"], args, os.path.join(args.out, stream), args.timeout))
            finally:
                if not args.keep_vcd and os.path.exists(result["vcd"]):
                    os.remove(result["vcd"])
            timings.append((f"{stream} power and IR drop", seconds_since(start)))
            results[stream] = result
            total = result["groups"]["Total"][3]
            print(f"  {stream}: {milliwatts(total)} mW over {result['pixels']} pixels, IR drop VDD "
                  f"{result['rails']['VDD']['Percentage drop']:.2f}% VSS {result['rails']['VSS']['Percentage drop']:.2f}%")

        write_report(summary, args, results, timings)
    except CheckError as error:
        print(f"MAX POWER FAIL: {error}")
        return 1
    figures = ", ".join(f"{stream} {milliwatts(result['groups']['Total'][3])} mW" for stream, result in results.items())
    print(f"MAX POWER PASS: {figures} (report {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
