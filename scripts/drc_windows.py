#!/usr/bin/env python3
"""Windows of a die that sign-off's sampled DRC runs have checked, together.

Each run leaves its clipped windows as drc/windowN.gds beside a log that must
end with DECK FINISHED. The die is cut into whole windows of about 10 um, and
a window is named by the one under its centre.
"""

import argparse
import json
import math
import sys
from pathlib import Path

import klayout.db as kdb

TILE_UM = 10.0


# Via layers of the kit's GDS map (V1 to V8). Vias are cut at the window's
# edges, while whole cells and long rails of the clip reach beyond them.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_centre(gds):
    """Centre of the union of the via layers' extents in a clipped window."""
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    union = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 2 * TILE_UM or box.height() > 2 * TILE_UM:
            continue
        union = box if union is None else union + box
    if union is None:
        raise SystemExit(f"{gds}: no vias within the window")
    return union.center().x, union.center().y


def run_windows(run_dir, columns, rows, die):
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
        tiles.add((min(int(x / (die[0] / columns)), columns - 1), min(int(y / (die[1] / rows)), rows - 1)))
    if len(tiles) != len(files):
        raise SystemExit(f"{drc}: {len(files)} windows fell on {len(tiles)} tiles")
    return tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off output folders")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("W", "H"), help="die in um")
    parser.add_argument("--share", type=float, default=50.0, help="percent of windows that must be covered")
    parser.add_argument("--listed", type=Path,
                        help="windows that must all be checked, one 'column row' a line; the share is then not asked")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / TILE_UM)
    rows = math.ceil(args.die[1] / TILE_UM)
    total = columns * rows
    union = set()
    for run in args.runs:
        tiles = run_windows(run, columns, rows, args.die)
        union |= tiles
        print(f"{run}: {len(tiles)} windows, {len(union)} of {total} together")
    if args.listed:
        listed = set()
        for line in args.listed.read_text().splitlines():
            words = line.split("#")[0].split()
            if words:
                listed.add((int(words[0]), int(words[1])))
        if not listed:
            raise SystemExit(f"{args.listed}: no windows")
        missing = sorted(listed - union)
        for column, row in missing:
            print(f"unchecked: window {column} {row}")
        verdict = "pass" if not missing else "FAIL"
        print(f"{verdict}: {len(listed) - len(missing)} of {len(listed)} listed windows checked")
        sys.exit(0 if verdict == "pass" else 1)
    share = 100.0 * len(union) / total
    verdict = "pass" if share > args.share else "FAIL"
    print(f"{verdict}: {len(union)} of {total} windows checked ({share:.1f}%, more than {args.share:g}% needed)")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
