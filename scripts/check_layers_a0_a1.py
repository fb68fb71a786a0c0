#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("LAYERS FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

# BASE LAYERS
# Every layer of the kit's layer table (sg13g2.lyp) that is drawn below Metal1: wells, diffusion, poly,
# implants and blocks, with Cont, the contact cut to Metal1, because a metal-only respin keeps the contact
# mask too. The cell and SRAM marker layers move with their cells, so they are compared as well.
# Every datatype of each layer number is compared, fill included.
BASE_LAYERS = {
    1: "Activ",
    5: "GatPoly",
    6: "Cont",
    7: "nSD",
    13: "BasPoly",
    14: "pSD",
    15: "NLDB",
    16: "DigiBnd",
    25: "SRAM",
    28: "SalBlock",
    31: "NWell",
    32: "nBuLay",
    40: "Substrate",
    44: "ThickGateOx",
    45: "PLDB",
    46: "PWell",
    99: "Recog",
    111: "EXTBlock",
    128: "PolyRes",
    131: "nBuLayCut",
}

# Metal1 and above, which a metal-only change may touch
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
    9: "Passiv", 36: "MIM", 129: "Vmim", 160: "NoMetFiller",
}

# Neither mask nor device: cell outlines, text and extraction markers
OTHER_LAYERS = {63: "TEXT", 148: "NoRCX", 189: "prBoundary", 235: "SRAM boundary"}


def layer_regions(layout):
    top = layout.top_cell()
    if top is None:
        raise RuntimeError("the layout has no single top cell")
    regions = {}
    for info in layout.layer_infos():
        regions[(info.layer, info.datatype)] = db.Region(top.begin_shapes_rec(layout.layer(info)))
    return top.name, regions


def check(first_path, second_path):
    for path in (first_path, second_path):
        if not os.path.isfile(path):
            print(f"LAYERS FAIL: {path} not found")
            return 1
    layouts = []
    for path in (first_path, second_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        print(f"LAYERS FAIL: database units differ ({layouts[0].dbu} and {layouts[1].dbu})")
        return 1
    dbu = layouts[0].dbu
    try:
        (first_top, first), (second_top, second) = layer_regions(layouts[0]), layer_regions(layouts[1])
    except RuntimeError as error:
        print(f"LAYERS FAIL: {error}")
        return 1

    present = sorted(set(first) | set(second))
    unknown = [key for key in present if key[0] not in BASE_LAYERS and key[0] not in METAL_LAYERS
               and key[0] not in OTHER_LAYERS]
    if unknown:
        names = ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown)
        print(f"LAYERS FAIL: layers {names} are in no list of this check, so their change cannot be judged")
        return 1

    differences = []
    compared = 0
    metal_changed = []
    for key in present:
        a = first.get(key, db.Region())
        b = second.get(key, db.Region())
        if key[0] in BASE_LAYERS:
            compared += 1
            difference = a ^ b
            if not difference.is_empty():
                differences.append((key, difference))
        elif key[0] in METAL_LAYERS and not (a ^ b).is_empty():
            metal_changed.append(f"{METAL_LAYERS[key[0]]} {key[0]}/{key[1]}")

    for (layer, datatype), difference in differences:
        box = difference.bbox().to_dtype(dbu)
        print(f"  {BASE_LAYERS[layer]} {layer}/{datatype}: {difference.count()} polygons differ, "
              f"{difference.area() * dbu * dbu:.3f} um2, within {box.left:.2f} {box.bottom:.2f} "
              f"to {box.right:.2f} {box.top:.2f} um")
    changed = ", ".join(metal_changed) if metal_changed else "none"
    if compared == 0:
        print(f"LAYERS FAIL: no base layer found in {first_path} or {second_path}")
        return 1
    if differences:
        print(f"LAYERS FAIL: {len(differences)} of {compared} base layers differ between {first_top} "
              f"({first_path}) and {second_top} ({second_path}); metal layers changed: {changed}")
        return 1
    print(f"LAYERS PASS: {compared} base layers identical (XOR empty) between {first_path} and {second_path}; "
          f"metal layers changed: {changed}")
    return 0


# SELFTEST

def build(path, cells, extra_wire=False):
    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    top = layout.create_cell("selftest")
    for name, x, y in cells:
        cell = layout.cell(name)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))
    if extra_wire:
        top.shapes(layout.layer(10, 0)).insert(db.DBox(0.0, 1.0, 20.0, 1.2))
    for index in [c.cell_index() for c in layout.each_cell() if c.is_top() and c.name != "selftest"]:
        layout.delete_cell_rec(index)
    layout.write(path)


def selftest(work):
    os.makedirs(work, exist_ok=True)
    cells = [("sg13g2_nand2_1", 0.0, 0.0), ("sg13g2_inv_1", 4.8, 0.0), ("sg13g2_dfrbp_1", 9.6, 0.0),
             ("sg13g2_nor2_1", 0.0, 3.78)]
    moved = list(cells)
    moved[1] = ("sg13g2_inv_1", 5.28, 0.0)
    a0 = os.path.join(work, "a0.gds")
    metal_only = os.path.join(work, "a1_metal_only.gds")
    moved_cell = os.path.join(work, "a1_moved_cell.gds")
    build(a0, cells)
    build(metal_only, cells, extra_wire=True)
    build(moved_cell, moved, extra_wire=True)
    print("selftest: a Metal2 wire added")
    good = check(a0, metal_only)
    print("selftest: one inverter moved by 0.48 um")
    bad = check(a0, moved_cell)
    if good == 0 and bad != 0:
        print("LAYERS SELFTEST PASS: the metal-only change passes and the moved cell fails")
        return 0
    print(f"LAYERS SELFTEST FAIL: metal-only exit {good}, moved-cell exit {bad}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", nargs="?", default="build/flow/6_final.gds")
    parser.add_argument("second", nargs="?", default="build/flow_a1/6_final.gds")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default="build/checks/layers")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.work)
    return check(arguments.first, arguments.second)


if __name__ == "__main__":
    sys.exit(main())
