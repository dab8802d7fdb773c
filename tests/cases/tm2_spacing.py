#!/usr/bin/env python3
# TopMetal2 lines beside a wide strap

import sys

import klayout.db as db

# Each group is a line with one neighbour, given in um as x, width, neighbour gap, neighbour
# width and parallel run. Only the first group breaks TM2.bR.
GROUPS = [
    (0, 10.0, 4.0, 3.0, 100.0),
    (100, 10.0, 4.0, 3.0, 40.0),
    (200, 4.0, 3.0, 4.0, 200.0),
    (300, 10.0, 5.0, 3.0, 200.0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_spacing")
layer = layout.layer(134, 0)
metal1 = layout.layer(8, 0)


def box(x, y, width, height):
    top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))


for x, width, gap, neighbour, run in GROUPS:
    box(x, 0.0, width, 200.0)
    box(x + width + gap, 0.0, neighbour, run)

# Add a Metal1 rail, which every layout of a level holds
top.shapes(metal1).insert(db.DBox(0.0, -10.0, 400.0, -9.56))
layout.write(sys.argv[1])
print(f"tm2_spacing: {len(GROUPS)} line pairs written to {sys.argv[1]}")
