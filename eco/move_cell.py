#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", default="sg13g2_inv_1")
    parser.add_argument("--shift", type=float, default=0.48, help="move in x, um (one placement site)")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name == arguments.cell:
            before = instance.dcplx_trans.disp
            instance.transform(db.DTrans(db.DVector(arguments.shift, 0.0)))
            print(f"moved one {arguments.cell} from {before.x:.2f} {before.y:.2f} um by {arguments.shift} um in x")
            layout.update()
            layout.write(arguments.target)
            return 0
    print(f"no {arguments.cell} instance in the top cell of {arguments.source}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
