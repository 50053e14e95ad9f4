#!/usr/bin/env python3
# Stepping GDS with a base layer damaged

import sys

import klayout.db as db

source, damaged = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Add one Activ box (1/0) and one TopMetal1 box (126/0) near the die's centre
box = top.bbox().center()
for layer in ((1, 0), (126, 0)):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.Box(box.x, box.y, box.x + 1000, box.y + 1000))
layout.write(damaged)
print(f"layers_fault: wrote {damaged} with an Activ and a TopMetal1 box added")
