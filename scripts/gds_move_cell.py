#!/usr/bin/env python3
# ==============================================================================
# gds_move_cell.py   Copy of a layout with one cell moved
# ==============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Move one standard-cell instance of a GDS")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", default="sccd")
    parser.add_argument("--master", default="sg13g2_nand2_1", help="glob on the cell name")
    parser.add_argument("--dx", type=float, default=3.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        print("FAIL no cell %s in %s" % (args.top, args.gds_in))
        return 1

    # Instance nearest the middle of the block
    middle = top.bbox().center()
    candidates = [instance for instance in top.each_inst()
                  if fnmatch.fnmatchcase(instance.cell.name, args.master)
                  and not instance.is_regular_array()]
    if not candidates:
        print("FAIL no single instance of %s in %s" % (args.master, args.top))
        return 1
    chosen = min(candidates, key=lambda instance: (instance.bbox().center() - middle).length())

    # Move and write
    before = chosen.bbox()
    chosen.transform(db.Trans(db.Vector(round(args.dx / layout.dbu), round(args.dy / layout.dbu))))
    after = chosen.bbox()
    layout.write(args.gds_out)

    span = (before + after).to_dtype(layout.dbu)
    old = before.to_dtype(layout.dbu)
    print("MOVED %s at (%.3f, %.3f; %.3f, %.3f) by (%.3f, %.3f) um" % (
        chosen.cell.name, old.left, old.bottom, old.right, old.top, args.dx, args.dy))
    print("AREA %.3f %.3f %.3f %.3f" % (span.left, span.bottom, span.right, span.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
