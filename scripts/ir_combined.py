#!/usr/bin/env python3
"""Drop of both levels together at each slice, against the per-rail budget.

The top's run gives the drop at each slice's supply terminal, and the
slice's own run its worst drop inside; the two add.
"""

import argparse
import csv
import re
import sys
from pathlib import Path


def read_rail(path, supply, ground):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                           drop / supply * 100.0))
    if not points:
        raise SystemExit(f"{path}: no points")
    return points


def slice_outlines(def_path, master, width, height):
    """Placed copies of the slice from the top's DEF, as (name, x0, y0, x1, y1) in um."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outlines = []
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) +
                         r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for name, x, y, orient in pattern.findall(text):
        x0, y0 = int(x) / units, int(y) / units
        turned = orient in ("E", "W", "FE", "FW")
        dx, dy = (height, width) if turned else (width, height)
        outlines.append((name.replace("\\", ""), x0, y0, x0 + dx, y0 + dy))
    return outlines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", type=Path, required=True, help="the top run's ir/ folder")
    parser.add_argument("--slice-ir", type=Path, required=True, help="the slice run's ir/ folder")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the top's final DEF")
    parser.add_argument("--master", default="spp_slice")
    parser.add_argument("--size", type=float, nargs=2, default=(139.536, 88.02), metavar=("W", "H"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25, help="load factor on the runs' power")
    parser.add_argument("--limit", type=float, default=3.0, help="per-rail budget in percent")
    parser.add_argument("--out", type=Path, required=True, help="table, reStructuredText")
    args = parser.parse_args()

    outlines = slice_outlines(args.def_path, args.master, *args.size)
    if len(outlines) != 4:
        raise SystemExit(f"{args.def_path}: found {len(outlines)} placed {args.master}, expected 4")

    rows = []
    failed = False
    for rail, ground in (("VDD", False), ("VSS", True)):
        slice_points = read_rail(args.slice_ir / f"{rail}.voltage.csv", args.supply, ground)
        slice_worst = max(drop for _, _, _, drop in slice_points)
        top_points = read_rail(args.top_ir / f"{rail}.voltage.csv", args.supply, ground)
        for name, x0, y0, x1, y1 in outlines:
            # The slice's own supply terminal, which must lie on its outline
            pins = [(x, y, drop) for instance, x, y, drop in top_points if instance == name]
            if not pins:
                raise SystemExit(f"no {rail} terminal of {name} in the top's run")
            if not all(x0 <= x <= x1 and y0 <= y <= y1 for x, y, _ in pins):
                raise SystemExit(f"{rail} terminal of {name} lies outside its placed outline")
            top_worst = max(drop for _, _, drop in pins)
            total = (top_worst + slice_worst) * args.scale
            verdict = "pass" if total <= args.limit else "FAIL"
            failed |= total > args.limit
            rows.append((rail, name, top_worst * args.scale, slice_worst * args.scale, total, verdict))

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Slice",
        f"     - Top at the slice ({args.scale:g}x)",
        f"     - Slice's own worst ({args.scale:g}x)",
        "     - Together",
        f"     - Budget {args.limit:g}%",
    ]
    for rail, name, top, own, total, verdict in rows:
        lines += [f"   * - {rail}", f"     - ``{name}``", f"     - {top:.3f}%", f"     - {own:.3f}%",
                  f"     - {total:.3f}%", f"     - {verdict}"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    for rail, name, top, own, total, verdict in rows:
        print(f"{verdict} {rail} {name}: top {top:.3f}% + slice {own:.3f}% = {total:.3f}% "
              f"(at most {args.limit:g}%)")
    worst = max(rows, key=lambda row: row[4])
    print(f"worst together at {args.scale:g}x: {worst[4]:.3f}% on {worst[0]} at {worst[1]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
