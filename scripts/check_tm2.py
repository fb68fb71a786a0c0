#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("TM2 FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

TOPMETAL2 = 134  # TopMetal2 in the kit's layer map, every datatype
IND = (27, 0)  # inductor marker, where the kit does not apply TM2.bR
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def measure(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if top is None:
        raise RuntimeError(f"{gds_path} has no single top cell")
    metal = db.Region()
    shapes = 0
    for info in layout.layer_infos():
        if info.layer != TOPMETAL2:
            continue
        index = layout.layer(info)
        region = db.Region(top.begin_shapes_rec(index))
        shapes += region.count()
        if info.datatype in (0, 2):
            metal += region
    inductor = db.Region()
    if layout.find_layer(*IND) is not None:
        inductor = db.Region(top.begin_shapes_rec(layout.find_layer(*IND)))
    if shapes == 0:
        return top.name, 0, None, layout.dbu
    metal.merge()

    # TM2.bR as the kit's recommended deck forms it: the wide parts survive an opening by half the width,
    # and a pair is checked where their facing edges project onto each other for more than the run length.
    dbu = layout.dbu
    lines = metal - inductor
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = lines.sized(-half).sized(half)
    markers = metal.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                                     None, int(round((RUN_UM + 0.001) / dbu)), None)
    return top.name, shapes, markers, dbu


def check(gds_path):
    if not os.path.isfile(gds_path):
        print(f"TM2 FAIL: {gds_path} not found")
        return 1
    try:
        top, shapes, markers, dbu = measure(gds_path)
    except RuntimeError as error:
        print(f"TM2 FAIL: {error}")
        return 1
    if shapes == 0:
        print(f"TM2 PASS: no shape on TopMetal2 (layer {TOPMETAL2}) in {top} of {gds_path}")
        return 0
    count = markers.count()
    for edge_pair in list(markers.each())[:5]:
        box = edge_pair.bbox().to_dtype(dbu)
        print(f"  TM2.bR at {box.left:.2f} {box.bottom:.2f} to {box.right:.2f} {box.top:.2f} um, "
              f"space {edge_pair.distance() * dbu:.2f} um")
    if count:
        print(f"TM2 FAIL: {shapes} TopMetal2 shapes in {top}, {count} TM2.bR violations "
              f"(space {SPACE_UM} um beside lines wider than {WIDTH_UM} um over {RUN_UM} um)")
        return 1
    print(f"TM2 PASS: {shapes} TopMetal2 shapes in {top}, no TM2.bR violation "
          f"(space {SPACE_UM} um beside lines wider than {WIDTH_UM} um over {RUN_UM} um)")
    return 0


# SELFTEST

def draw(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("selftest")
    metal = layout.layer(TOPMETAL2, 0)
    for left, bottom, right, top_edge in boxes:
        top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


def selftest(work):
    os.makedirs(work, exist_ok=True)
    cases = [
        ("empty", [], 0),
        ("spaced", [(0, 0, 10, 100), (16, 0, 18, 100)], 0),
        ("short run", [(0, 0, 10, 100), (13, 0, 15, 40)], 0),
        ("close", [(0, 0, 10, 100), (13, 0, 15, 80)], 1),
    ]
    failures = 0
    for name, boxes, expected in cases:
        path = os.path.join(work, f"tm2_{name.replace(' ', '_')}.gds")
        draw(path, boxes)
        print(f"selftest: {name}")
        status = check(path)
        if status != expected:
            failures += 1
    if failures:
        print(f"TM2 SELFTEST FAIL: {failures} of {len(cases)} cases gave the wrong verdict")
        return 1
    print("TM2 SELFTEST PASS: the wide line 3 um from a neighbour over 80 um fails, the other cases pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/flow/6_final.gds")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default="build/checks/tm2")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.work)
    return check(arguments.gds)


if __name__ == "__main__":
    sys.exit(main())
