#!/usr/bin/env python3
"""TopMetal2 wide-line spacing"""

import sys

import klayout.db as db

# The kit's TM2.bR: 5 um between lines where one is wider than 5 um and the run exceeds 50 um
LAYER = (134, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) != 3:
        print("usage: check_topmetal2.py GDS TOPCELL")
        print("TOPMETAL2 SPACING FAIL")
        return 2
    path, top_name = sys.argv[1:]

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"cannot read {path}: {error}")
        print("TOPMETAL2 SPACING FAIL")
        return 1
    top = layout.cell(top_name)
    if top is None:
        print(f"{path} has no cell {top_name}")
        print("TOPMETAL2 SPACING FAIL")
        return 1
    dbu = layout.dbu
    index = layout.find_layer(*LAYER)
    if index is None:
        shapes = db.Region()
    else:
        shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    print(f"{path}: {shapes.count()} merged TopMetal2 shapes in {top_name}, area {shapes.area() * dbu * dbu:.1f} um2")

    # Wide parts, then their spacing to every line over a long run
    half = round(WIDTH_UM / 2 / dbu)
    wide = shapes.sized(-half).sized(half)
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    pairs = shapes.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None)
    print(f"{wide.count()} wide parts, {pairs.count()} spacing markers")
    for pair in list(pairs.each())[:20]:
        box = pair.bbox()
        print(f"  marker at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}),"
              f" {pair.distance() * dbu:.2f} um apart")
    if pairs.count():
        print("TOPMETAL2 SPACING FAIL")
        return 1
    print("TOPMETAL2 SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
