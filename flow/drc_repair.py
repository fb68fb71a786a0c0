#!/usr/bin/env python3
"""DRC repair stage: runs the kit's Metal and Via rules on the routed database's GDS, routes the signal nets at each
marker again, and repeats until the rules pass or the rounds run out (then it fails)."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TABLES = ["metal1", "metaln", "via1", "vian"]
HALF_WIDTH = 0.15   # um around a wire's centre line, a little over half the 0.20 um Metal2 to Metal5 width
VIA_HALF = 0.20     # um around a via's centre
NEAR = 0.10         # um added around each marker

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                     r"(?:\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\))?(?:\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+"
                     r"(-?\d+)\s+(-?\d+)\s*\))?")


class RepairError(Exception):
    pass


def marker_layers(category):
    """The routing layers that a rule's marker can be mended on."""
    rule = category.strip("'\"")
    match = re.match(r"M(\d)\.", rule)
    if match:
        return {f"Metal{match.group(1)}"}
    match = re.match(r"V(\d)\.", rule)
    if match:
        level = int(match.group(1))
        return {f"Metal{level}", f"Metal{level + 1}"}
    raise RepairError(f"no routing layer known for rule {rule}")


def read_markers(path):
    """(category, layers, box in um) for every item of a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    markers = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip()
        numbers = []
        for value in item.iter("value"):
            numbers += [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?", (value.text or "").split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise RepairError(f"{path}: marker of {category} has no readable shape")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((category, marker_layers(category), (min(xs), min(ys), max(xs), max(ys))))
    return markers


def read_shapes(def_path):
    """Signal nets' wire, via and patch boxes in um, per layer: {layer: [(box, net)]}."""
    shapes = {}
    units = None
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                net = line.split()[1]
            if units is None:
                raise RepairError(f"{def_path} has no UNITS line before its nets")
            for match in SEGMENT.finditer(line):
                layer, x1, y1, x2, y2, r1, s1, r2, s2 = match.groups()
                x1, y1 = int(x1) / units, int(y1) / units
                if r1 is not None:
                    box = (x1 + int(r1) / units, y1 + int(s1) / units, x1 + int(r2) / units, y1 + int(s2) / units)
                elif x2 is None:
                    box = (x1 - VIA_HALF, y1 - VIA_HALF, x1 + VIA_HALF, y1 + VIA_HALF)
                    # a via joins the layer above too
                    upper = f"Metal{int(layer[-1]) + 1}" if layer.startswith("Metal") else None
                    if upper:
                        shapes.setdefault(upper, []).append((box, net))
                else:
                    x2 = x1 if x2 == "*" else int(x2) / units
                    y2 = y1 if y2 == "*" else int(y2) / units
                    box = (min(x1, x2) - HALF_WIDTH, min(y1, y2) - HALF_WIDTH,
                           max(x1, x2) + HALF_WIDTH, max(y1, y2) + HALF_WIDTH)
                shapes.setdefault(layer, []).append((box, net))
    if units is None:
        raise RepairError(f"{def_path} has no UNITS line")
    return shapes


def nets_at(markers, shapes):
    nets = set()
    for category, layers, (x1, y1, x2, y2) in markers:
        found = set()
        for layer in layers:
            for (a1, b1, a2, b2), net in shapes.get(layer, []):
                if a1 <= x2 + NEAR and x1 - NEAR <= a2 and b1 <= y2 + NEAR and y1 - NEAR <= b2:
                    found.add(net)
        if not found:
            raise RepairError(f"marker {category} at ({x1:.3f}, {y1:.3f}) touches no signal net's wire")
        nets |= found
    return sorted(nets)


def run(command, env, log, allowed=(0,)):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode not in allowed:
        raise RepairError(f"{' '.join(command[:3])} ... exited {result.returncode}, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="stage name of the routed database")
    parser.add_argument("--output", required=True, help="stage name to write")
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", required=True, help="openroad command line, as one string")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    flow = os.environ["FLOW_DIR"]
    work = os.path.join(os.environ["BACKEND_DIR"], "drc")
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    python = os.environ.get("PYTHON_EXE", "python3")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    env = dict(os.environ, DRC_WORK=work)
    lines = []
    stage = args.input
    try:
        for round_number in range(1, args.rounds + 2):
            run(args.openroad.split() + ["-log", f"{work}/{stage}_stream.log", "flow/drc_repair.tcl"],
                dict(env, DRC_STEP="stream", DRC_INPUT=stage), f"{work}/{stage}_stream.out")
            run_dir = f"{work}/{stage}_rules"
            # The deck's runner exits 1 when it finds violations; the markers must then agree with that.
            code = run([python, deck, f"--path={work}/{stage}.gds", "--topcell=unimak_cse",
                        *[f"--table={t}" for t in TABLES], f"--mp={args.threads}", "--no_density",
                        "--disable_extra_rules", "--no_feol", f"--run_dir={run_dir}"],
                       env, f"{work}/{stage}_rules.log", allowed=(0, 1))
            reports = [os.path.join(run_dir, name) for name in os.listdir(run_dir) if name.endswith(".lyrdb")]
            if not reports:
                raise RepairError(f"the rule run on {stage} wrote no report in {run_dir}")
            markers = [marker for report in reports for marker in read_markers(report)]
            if (code == 1) != bool(markers):
                raise RepairError(f"the rule run on {stage} exited {code} with {len(markers)} markers in its reports")
            lines.append(f"{stage}: {len(markers)} markers of the kit's tables {', '.join(TABLES)}")
            lines += [f"  {category} at ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f})"
                      for category, _, (x1, y1, x2, y2) in markers]
            if not markers:
                for suffix in (".odb", ".sdc"):
                    if stage != args.output:
                        shutil.copyfile(f"{flow}/{stage}{suffix}", f"{flow}/{args.output}{suffix}")
                lines.append(f"DRC REPAIR PASS: {stage} is clean, written as {args.output}")
                return 0
            if round_number > args.rounds:
                raise RepairError(f"{len(markers)} markers remain after {args.rounds} rounds")
            nets = nets_at(markers, read_shapes(f"{work}/{stage}.def"))
            lines.append(f"  routed again: {' '.join(nets)}")
            with open(f"{work}/{stage}_nets.txt", "w") as handle:
                handle.write("\n".join(nets) + "\n")
            output = f"{args.output}_{round_number}"
            run(args.openroad.split() + ["-log", f"{work}/{output}_repair.log", "flow/drc_repair.tcl"],
                dict(env, DRC_STEP="repair", DRC_INPUT=stage, DRC_OUTPUT=output, DRC_NETS=f"{work}/{stage}_nets.txt"),
                f"{work}/{output}_repair.out")
            stage = output
    except (OSError, RepairError, ElementTree.ParseError, KeyError) as error:
        lines.append(f"DRC REPAIR FAIL: {error}")
        return 1
    finally:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
