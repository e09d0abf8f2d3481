#!/usr/bin/env python3
"""Two GDS files hold the same cells and shapes, whatever their time stamps."""

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_equal.py A.gds B.gds")
layouts = []
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Verbose)
print(f"{'PASS equal' if same else 'FAIL different'}: {sys.argv[1]} {sys.argv[2]}")
sys.exit(0 if same else 1)
