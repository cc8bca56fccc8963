#!/usr/bin/env python3
"""Minimum-area check of one layer in a window of a GDS, on the merged layout of every cell below
the top one: each merged polygon that touches the window must have at least the given area.

Usage: min_area_window.py GDS LAYER DATATYPE X0 Y0 X1 Y1 MIN_AREA_UM2

It stands in for one rule of sign-off's DRC at one place (signoff/pending names it). It exits 1 on
a polygon under the area, and 2 when it finds no polygon in the window or cannot read its input.
"""
import sys

try:
    import klayout.db as db
except ImportError:
    print("min_area: the klayout module is missing")
    sys.exit(2)


def main(argv):
    if len(argv) != 9:
        print(__doc__)
        return 2
    path = argv[1]
    layer, datatype = int(argv[2]), int(argv[3])
    x0, y0, x1, y1 = (float(value) for value in argv[4:8])
    limit = float(argv[8])
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"min_area: {path} does not read: {error}")
        return 2
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"min_area: {path} has no layer {layer}/{datatype}")
        return 2
    top = layout.top_cell()
    window = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    # Shapes that reach well beyond the window are taken whole, so that a wire which ends in the
    # window merges with its full length.
    region = db.Region(top.begin_shapes_rec_touching(index, window)).merged()
    touching = [polygon for polygon in region.each() if polygon.touches(window)]
    if not touching:
        print(f"min_area: no {layer}/{datatype} polygon touches the window in {path}")
        return 2
    failed = 0
    for polygon in touching:
        area = polygon.area() * layout.dbu * layout.dbu
        box = polygon.bbox().to_dtype(layout.dbu)
        verdict = "PASS" if area >= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"min_area: {verdict} {layer}/{datatype} polygon {box}, area {area:.4f} um2 (limit {limit})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
