#!/usr/bin/env python3
"""Windows of a die that sign-off's sampled DRC runs have checked, together.

Each run leaves its clipped windows as drc/windowN.gds beside a log that must
end with DECK FINISHED. A window is named by the 10 um tile under its centre.
"""

import argparse
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as kdb

TILE_UM = 10.0


def window_centre(gds):
    """Median centre of the layers that stay near the window. The clip keeps
    the die's outline and whole rails, but cells, vias and most wires stay
    within a cell's width of the window's edges."""
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 2 * TILE_UM and box.height() < 2 * TILE_UM:
            xs.append(box.center().x)
            ys.append(box.center().y)
    if len(xs) < 3:
        raise SystemExit(f"{gds}: too few layers stay within the window")
    return statistics.median(xs), statistics.median(ys)


def run_windows(run_dir):
    drc = run_dir / "drc"
    report = json.loads((run_dir / "report.json").read_text())
    check = report.get("checks", {}).get("drc")
    if check is None or check.get("status") != "pass":
        raise SystemExit(f"{run_dir}: the drc check did not pass")
    tiles = set()
    files = sorted(drc.glob("window*.gds"))
    if not files:
        raise SystemExit(f"{drc}: no windows")
    for gds in files:
        log = gds.with_suffix(".log")
        if not log.exists() or "DECK FINISHED" not in log.read_text():
            raise SystemExit(f"{log}: the deck did not finish")
        x, y = window_centre(gds)
        tiles.add((int(x // TILE_UM), int(y // TILE_UM)))
    if len(tiles) != len(files):
        raise SystemExit(f"{drc}: {len(files)} windows fell on {len(tiles)} tiles")
    return tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off output folders")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("W", "H"), help="die in um")
    parser.add_argument("--share", type=float, default=50.0, help="percent of windows that must be covered")
    args = parser.parse_args()

    total = math.ceil(args.die[0] / TILE_UM) * math.ceil(args.die[1] / TILE_UM)
    union = set()
    for run in args.runs:
        tiles = run_windows(run)
        union |= tiles
        print(f"{run}: {len(tiles)} windows, {len(union)} of {total} together")
    share = 100.0 * len(union) / total
    verdict = "pass" if share > args.share else "FAIL"
    print(f"{verdict}: {len(union)} of {total} windows checked ({share:.1f}%, more than {args.share:g}% needed)")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
