"""Small layouts that the strict antenna check must judge: written at run time, never committed.

Each case is an sg13g2_inv_1 of the kit whose input A is joined through Via1 and Via2 to a long
Metal3 wire (0.2 um by 400 um, 80 um2 over the inverter's 0.2418 um2 of gate: a ratio of about 330
against the limit of 200):

  bare        no diode                                         -> a fault on Metal3
  late_diode  an sg13g2_antennanp that only Metal4 joins        -> a fault on Metal3 (the kit's own
              to the wire                                         deck counts that diode and passes)
  diode       the same diode joined to A on Metal1             -> no fault

Usage: antenna_cases.py OUT_DIR   (writes OUT_DIR/CASE.gds for each case)
"""

import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """A via stack from Metal1 at (x, y) up to the named top layer, 0.19 um cuts in 0.4 um pads."""
    layers = [METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4]
    for layer in layers[: layers.index(top) + 1]:
        half = 0.095 if layer in (VIA1, VIA2, VIA3) else 0.2
        box(cell, layout, layer, x - half, y - half, x + half, y + half)


def write_case(name, out_dir):
    layout = db.Layout()
    layout.read(CELLS)
    layout.dbu = 0.001
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    # Input A of sg13g2_inv_1 is the Metal1 rectangle (0.31, 1.52) to (0.625, 1.85).
    ax, ay = 0.47, 1.685
    stack(top, layout, ax, ay, METAL3)
    box(top, layout, METAL3, ax - 0.1, ay - 0.1, ax + 400.0, ay + 0.1)
    if name != "bare":
        # sg13g2_antennanp beside the inverter: its pin A covers (0.38, 1.13) to (0.63, 2.68).
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(2.88, 0.0)))
        dx, dy = 2.88 + 0.505, 1.685
        if name == "diode":
            box(top, layout, METAL1, ax - 0.1, ay - 0.1, dx + 0.1, ay + 0.1)
        else:
            # Joined only on Metal4: a stack from the diode and one from the far end of the wire.
            stack(top, layout, dx, dy - 1.0, METAL4)
            box(top, layout, METAL1, dx - 0.1, dy - 1.0, dx + 0.1, dy)
            stack(top, layout, ax + 399.0, ay, METAL4)
            box(top, layout, METAL4, dx - 0.2, dy - 1.2, ax + 399.2, dy - 0.8)
            box(top, layout, METAL4, ax + 398.8, dy - 1.2, ax + 399.2, ay + 0.2)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out_dir, name + ".gds"), options)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    os.makedirs(sys.argv[1], exist_ok=True)
    for name in ("bare", "late_diode", "diode"):
        write_case(name, sys.argv[1])


if __name__ == "__main__":
    main()
