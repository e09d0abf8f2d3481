#!/usr/bin/env python3
"""A copy of a GDS with one M1 shape (19/0) of one standard cell removed, for the GDS comparison's bad case."""

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: spoil_gds.py IN.gds OUT.gds CELL")
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[3])
if cell is None:
    sys.exit(f"spoil_gds.py: no cell {sys.argv[3]}")
index = layout.find_layer(19, 0)
shapes = cell.shapes(index) if index is not None else None
if shapes is None or shapes.is_empty():
    sys.exit(f"spoil_gds.py: {sys.argv[3]} has no M1 shape")
# The kit's cells hold some shapes twice, so every copy of the chosen one goes
largest = max(shapes.each(), key=lambda shape: shape.bbox().area()).bbox()
for shape in [shape for shape in shapes.each() if shape.bbox() == largest]:
    shapes.erase(shape)
layout.write(sys.argv[2])
