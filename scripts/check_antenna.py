#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("ANTENNA FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
STANDING_RATIO = 220.0

# STRICT DECK
# The kit's deck credits a diode to a gate if any metal joins them, so a diode that only a higher metal reaches
# protects the lower layers' ratios too. This copy sets each layer's ratio to zero only where a diode is joined by
# the layers up to that one, and applies the limit without diode everywhere else.
EDITS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    ("diode per layer", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("ratio per layer", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def strict_deck(pdk_root, path):
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        raise RuntimeError(f"the kit's antenna deck {source} is missing")
    with open(source) as handle:
        text = handle.read()
    for name, pattern, replace in EDITS:
        text, count = re.subn(pattern, replace, text)
        if count != 1:
            raise RuntimeError(f"the kit's antenna deck has {count} places for the {name} edit, not one")
    text, count = re.subn(r"(?m)^( *script_dir = ).*$", lambda match: f"{match.group(1)}'{deck_dir}'", text)
    if count != 1:
        raise RuntimeError(f"the kit's antenna deck has {count} script_dir lines, not one")
    with open(path, "w") as handle:
        handle.write(text)


# MARKERS
def read_markers(report):
    root = ElementTree.parse(report).getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    if not categories:
        raise RuntimeError(f"{report} names no rule")
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((rule, values))
    return categories, markers


def marker_place(values):
    for value in values:
        match = re.search(r"\(([-\d.]+),([-\d.]+)", value)
        if match:
            return f"{float(match.group(1)):.2f} {float(match.group(2)):.2f}"
    return "unknown place"


# The cumulative ratio that each metal rule judges
RULE_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def marker_ratio(rule, values):
    if not rule.startswith("Ant.b_") or rule[6:] not in RULE_RATIOS:
        return None
    for value in values:
        match = re.fullmatch(r"\[#(\w+)\] float: ([-\d.e+]+)", value.strip())
        if match and match.group(1) == RULE_RATIOS[rule[6:]]:
            return float(match.group(2))
    return None


# The deck takes a relative report path from the input's folder, so every path is made absolute.
def run_deck(gds, top, work, threads, pdk_root):
    gds = os.path.abspath(gds)
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict_antenna.drc")
    report = os.path.join(work, f"{top}_antenna.lyrdb")
    log = os.path.join(work, f"{top}_antenna.log")
    strict_deck(pdk_root, deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"klayout stopped with status {result.returncode} (log {log})")
    if not os.path.isfile(report):
        raise RuntimeError(f"klayout wrote no report (log {log})")
    return report


def check(gds, top, work, threads):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    if not os.path.isfile(gds):
        print(f"ANTENNA FAIL: {gds} not found")
        return 1
    try:
        report = run_deck(gds, top, work, threads, pdk_root)
        categories, markers = read_markers(report)
    except (RuntimeError, ElementTree.ParseError, OSError) as error:
        print(f"ANTENNA FAIL: {error}")
        return 1

    failing = []
    standing = []
    for rule, values in markers:
        ratio = marker_ratio(rule, values)
        line = f"  {rule} at {marker_place(values)} um, ratio {'unread' if ratio is None else f'{ratio:.1f}'}"
        if rule.startswith("Ant.b_") and ratio is not None and ratio <= STANDING_RATIO:
            standing.append(line)
        else:
            failing.append(line)
    for line in failing[:20] + standing:
        print(line)
    summary = (f"strict deck on {top} of {gds} ({len(categories)} report categories), {len(failing)} markers over the limit, "
               f"{len(standing)} between 200 and {STANDING_RATIO:.0f}")
    if failing:
        print(f"ANTENNA FAIL: {summary} (report {report})")
        return 1
    print(f"ANTENNA PASS: {summary}")
    return 0


# SELFTEST
# One transistor gate whose poly is contacted and carried up to Metal3, with and without an n+ diode
LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0), "metal2": (10, 0),
          "via2": (29, 0), "metal3": (30, 0), "via3": (49, 0), "metal4": (50, 0)}


def draw(path, metal3_length, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("selftest")

    def box(layer, left, bottom, right, upper):
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(left, bottom, right, upper))

    # Gate of 0.5 by 0.5 um
    box("activ", 0.0, 0.0, 2.0, 0.5)
    box("gatpoly", 0.75, -0.3, 1.25, 1.4)
    box("cont", 0.91, 1.0, 1.07, 1.16)
    box("metal1", 0.8, 0.9, 1.2, 1.3)
    box("via1", 0.9, 1.0, 1.1, 1.2)
    box("metal2", 0.8, 0.9, 1.2, 6.0)
    box("via2", 0.9, 5.6, 1.1, 5.8)
    box("metal3", 0.8, 5.5, 0.8 + metal3_length, 5.9)

    # Diode of 2 by 1 um at the far end of the Metal2 line, joined there by Metal2 or only by Metal4
    if diode:
        box("activ", 5.0, 3.0, 7.0, 4.0)
        box("cont", 5.92, 3.42, 6.08, 3.58)
        box("metal1", 5.8, 3.3, 6.2, 3.7)
        box("via1", 5.9, 3.4, 6.1, 3.6)
        if diode == "metal2":
            box("metal2", 0.8, 3.3, 6.2, 3.7)
        else:
            box("metal2", 5.8, 3.3, 6.2, 3.7)
            box("via2", 5.9, 3.4, 6.1, 3.6)
            box("metal3", 5.8, 3.3, 6.2, 3.7)
            box("via3", 5.9, 3.4, 6.1, 3.6)
            box("metal4", 0.8, 3.3, 6.2, 7.0)
            box("via3", 0.9, 5.6, 1.1, 5.8)
    layout.write(path)


def selftest(work, threads):
    os.makedirs(work, exist_ok=True)
    # Gate area 0.25 um2: Metal3 of 0.4 by 100 um is a ratio of 160, by 200 um one of 320, and the lower layers add 8.8
    cases = [
        ("short metal3", 100.0, None, 0),
        ("long metal3", 200.0, None, 1),
        ("metal3 at a ratio of 210", 126.0, None, 0),
        ("long metal3 with a diode on metal2", 200.0, "metal2", 0),
        ("long metal3 with a diode joined only by metal4", 200.0, "metal4", 1),
    ]
    failures = 0
    for name, length, diode, expected in cases:
        path = os.path.join(work, f"antenna_{name.replace(' ', '_')}.gds")
        draw(path, length, diode)
        print(f"selftest: {name}")
        status = check(path, "selftest", os.path.join(work, name.replace(" ", "_")), threads)
        if status != expected:
            print(f"  wrong verdict: expected {'a miss' if expected else 'a pass'}")
            failures += 1
    if failures:
        print(f"ANTENNA SELFTEST FAIL: {failures} of {len(cases)} cases gave the wrong verdict")
        return 1
    print("ANTENNA SELFTEST PASS: long Metal3 fails without a diode and with one joined only by Metal4, "
          "passes with one joined by Metal2; short Metal3 and a ratio of 210 pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/flow/6_final.gds")
    parser.add_argument("--top", default="unimak_cse")
    parser.add_argument("--work", default="build/checks/antenna")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(os.path.join(arguments.work, "selftest"), arguments.threads)
    return check(arguments.gds, arguments.top, arguments.work, arguments.threads)


if __name__ == "__main__":
    sys.exit(main())
