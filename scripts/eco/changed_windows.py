#!/usr/bin/env python3
"""DRC windows of a die that hold a change between two GDS files, and their neighbours.

Reads the boxes that gds_layers.py wrote and names each window as
drc_windows.py does, by column and row of about 10 um.
"""

import argparse
import math
import sys

TILE_UM = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes", help="file of gds_layers.py --boxes")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("W", "H"))
    parser.add_argument("--out", required=True, help="file of the listed windows")
    args = parser.parse_args()
    columns = math.ceil(args.die[0] / TILE_UM)
    rows = math.ceil(args.die[1] / TILE_UM)
    width, height = args.die[0] / columns, args.die[1] / rows

    changed = set()
    count = 0
    for line in open(args.boxes):
        words = line.split()
        if not words:
            continue
        values = [float(value) for value in words[-4:]]
        if len(words) not in (5, 6):
            print(f"FAIL unread line: {line.strip()}")
            return 1
        count += 1
        x1, y1, x2, y2 = values
        for column in range(int(x1 / width), min(int(x2 / width), columns - 1) + 1):
            for row in range(int(y1 / height), min(int(y2 / height), rows - 1) + 1):
                changed.add((column, row))
    if not count:
        print(f"FAIL {args.boxes}: no changed shapes")
        return 1
    neighbours = set()
    for column, row in changed:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                other = (column + dx, row + dy)
                if 0 <= other[0] < columns and 0 <= other[1] < rows and other not in changed:
                    neighbours.add(other)
    with open(args.out, "w") as out:
        out.write(f"# windows of {width:.3f} x {height:.3f} um: {len(changed)} with changed shapes, "
                  f"{len(neighbours)} beside them\n")
        for column, row in sorted(changed):
            out.write(f"{column} {row}  # changed\n")
        for column, row in sorted(neighbours):
            out.write(f"{column} {row}  # beside\n")
    print(f"{count} changed shapes in {len(changed)} windows; {len(neighbours)} windows beside them; "
          f"{columns * rows - len(changed) - len(neighbours)} of {columns * rows} windows hold no change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
