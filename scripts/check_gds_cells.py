#!/usr/bin/env python3
"""Checks that a level's GDS holds its blocks as cells with their own layout, placed the expected number of times."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True, help="block that the top must hold")
    parser.add_argument("--count", type=int, required=True, help="placements of the block in the top")
    parser.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="block outline in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []
    top = layout.cell(args.top)
    block = layout.cell(args.cell)
    if top is None or block is None:
        failures.append("%s has no cell %s" % (args.gds, args.top if top is None else args.cell))
    else:
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
        shapes = sum(1 for _ in block.begin_shapes_rec(layout.layer(8, 0)))
        box = block.dbbox()
        print("check_gds_cells: %s holds %d of %s, %.2f x %.2f um, %d Metal1 shapes inside"
              % (args.top, placed, args.cell, box.width(), box.height(), shapes))
        if placed != args.count:
            failures.append("%s placed %d times, expected %d" % (args.cell, placed, args.count))
        if shapes == 0:
            failures.append("%s has no layout of its own" % args.cell)
        if args.size and (abs(box.width() - args.size[0]) > 0.01 or abs(box.height() - args.size[1]) > 0.01):
            failures.append("%s is %.2f x %.2f um, its outline %.2f x %.2f um"
                            % (args.cell, box.width(), box.height(), *args.size))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("check_gds_cells: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
