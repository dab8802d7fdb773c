#!/usr/bin/env python3
# Gates with long Metal1 and a diode joined early, late or not at all

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

# Each gate is 0.2 um2 under a 100 um2 Metal1 plate, a ratio of 500. The first has no diode, the
# second a diode on the plate itself, and the third a diode that only Metal2 joins to the plate.
# Only the second meets the limit when each layer is counted as it is built.
CASES = [("none", 0.0), ("metal1", 20.0), ("metal2", 40.0)]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_late_diode")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


for name, x in CASES:
    # Transistor and poly pad with its contact
    box(ACTIV, x, 0.0, x + 2.0, 1.0)
    box(GATPOLY, x + 0.9, -0.5, x + 1.1, 2.5)
    box(GATPOLY, x + 0.5, 1.5, x + 1.5, 2.5)
    box(CONT, x + 0.92, 1.92, x + 1.08, 2.08)

    # Metal1 plate of 100 um2 on the gate
    box(METAL1, x + 0.5, 1.5, x + 1.5, 101.5)

    # Diode of 1 um2 with its own contact
    if name != "none":
        box(ACTIV, x + 4.0, 0.0, x + 5.0, 1.0)
        box(CONT, x + 4.42, 0.42, x + 4.58, 0.58)
    if name == "metal1":
        box(METAL1, x + 1.5, 0.3, x + 4.7, 0.7)
        box(METAL1, x + 1.0, 0.3, x + 1.5, 1.5)
    elif name == "metal2":
        box(METAL1, x + 4.2, 0.2, x + 4.8, 3.0)
        box(VIA1, x + 4.42, 2.42, x + 4.58, 2.58)
        box(VIA1, x + 0.92, 2.92, x + 1.08, 3.08)
        box(METAL2, x + 0.8, 2.3, x + 4.8, 3.2)

layout.write(sys.argv[1])
print(f"antenna_late_diode: wrote {sys.argv[1]}")
