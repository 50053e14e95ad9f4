#!/usr/bin/env python3
"""Write the small layouts on which scripts/antenna_gds.py must fail or pass.

Each holds one transistor gate of 0.2 um2 whose poly a contact joins to a Metal1 plate of 0.8 um height:
  bare.gds       a plate of 48 um2 (ratio 240) and no diode: fails on Ant.b
  standing.gds   a plate of 42 um2 (ratio 210) and no diode: over the limit of 200, within 220, passes
  protected.gds  the plate of bare.gds with a 0.8 um2 diffusion that a contact joins to the plate: passes
  late.gds       the same diffusion joined only through Via1 and Metal2: Metal1 counts in full, fails
Usage: antenna_gates.py OUT_DIR
"""

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write(path, plate, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.9, -0.3, 1.1, 1.6)
    box(GATPOLY, 0.7, 1.5, 1.3, 2.1)
    box(CONT, 0.92, 1.72, 1.08, 1.88)
    box(METAL1, 0.5, 1.5, 0.5 + plate, 2.3)
    if diode:
        x = 0.5 + plate + 5.0
        box(ACTIV, x, 1.5, x + 1.0, 2.3)
        box(CONT, x + 0.42, 1.82, x + 0.58, 1.98)
        if diode == "contact":
            box(METAL1, 0.5 + plate - 0.1, 1.5, x + 1.0, 2.3)
        else:
            box(METAL1, x, 1.5, x + 1.0, 2.3)
            box(VIA1, 0.5 + plate - 0.6, 1.82, 0.5 + plate - 0.41, 2.01)
            box(VIA1, x + 0.6, 1.82, x + 0.79, 2.01)
            box(METAL2, 0.5 + plate - 0.7, 1.72, x + 0.9, 2.11)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bare.gds"), 60.0, None)
    write(os.path.join(out, "standing.gds"), 52.5, None)
    write(os.path.join(out, "protected.gds"), 60.0, "contact")
    write(os.path.join(out, "late.gds"), 60.0, "metal2")


if __name__ == "__main__":
    main()
