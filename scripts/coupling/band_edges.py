#!/usr/bin/env python3
"""Coupling across the edges of the slice's reserved M6 bands, which neither level's extraction sees."""

import argparse
import bisect
import json
import os
import re
import statistics
import sys
from collections import defaultdict

LAYER = "M6"


def unescape(name):
    return name.replace("\\", "")


def tech_layer(lef_path, layer):
    text = open(lef_path).read()
    block = re.search(r"^LAYER %s\b(.*?)^END %s\b" % (layer, layer), text, re.S | re.M)
    if not block:
        sys.exit("no layer %s in %s" % (layer, lef_path))
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", block.group(1), re.M).group(1))
    pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", block.group(1), re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING\s+([\d.]+)", block.group(1), re.M).group(1))
    return width, pitch, spacing


def abstract_bands(lef_path, layer):
    """Open stretches of the layer between the abstract's obstructions, as (y low, y high)."""
    text = open(lef_path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.S | re.M)
    if not obs:
        sys.exit("no OBS in %s" % lef_path)
    rects = []
    current = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            x0, y0, x1, y1 = map(float, words[1:5])
            rects.append((y0, y1, x0, x1))
    if not rects:
        sys.exit("no %s obstructions in %s" % (layer, lef_path))
    rects.sort()
    bands = []
    covered = 0.0
    for y0, y1, x0, x1 in rects:
        if x0 > 0.0 or x1 < width:
            sys.exit("%s obstruction at y %.3f does not span the slice" % (layer, y0))
        if y0 > covered + 1e-6:
            bands.append((covered, y0))
        covered = max(covered, y1)
    if covered < height - 1e-6:
        bands.append((covered, height))
    return (width, height), bands


def read_def(path, layers=None):
    """Routed wire segments of regular nets, and components, from a DEF file."""
    units = 1000.0
    components = {}
    segments = []
    section = None
    net = None
    statement = []

    def flush():
        if not statement:
            return
        words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
        statement.clear()
        index = 0
        current = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                current = words[index + 1]
                points = []
                gaps = set()
                index += 2
                while index < len(words) and words[index] not in ("NEW", "+", ";"):
                    if words[index] == "(":
                        close = words.index(")", index)
                        coords = words[index + 1:close]
                        x = points[-1][0] if coords[0] == "*" else float(coords[0]) / units
                        y = points[-1][1] if coords[1] == "*" else float(coords[1]) / units
                        points.append((x, y))
                        index = close + 1
                    elif words[index] == "RECT":
                        # a patch at the last point, not a wire
                        index = words.index(")", index) + 1
                    elif words[index] == "VIRTUAL":
                        # no wire up to the next point
                        gaps.add(len(points))
                        index += 1
                    else:
                        index += 1
                if layers is None or current in layers:
                    for number in range(1, len(points)):
                        if number not in gaps:
                            segments.append((net, current, points[number - 1], points[number]))
            else:
                index += 1

    with open(path) as file:
        for raw in file:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                flush()
                section = None
            elif section == "components" and line.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[unescape(name)] = (master, float(x) / units, float(y) / units, orient)
            elif section == "nets":
                if line.startswith("- "):
                    flush()
                    net = unescape(line.split()[1])
                    statement.append(line[len(line.split()[0]) + len(line.split()[1]) + 2:])
                else:
                    statement.append(line)
                if line.endswith(";"):
                    flush()
    return components, segments


def horizontal(segments, layer):
    """Horizontal wires on one layer as (net, y, x low, x high)."""
    wires = []
    for net, name, (x0, y0), (x1, y1) in segments:
        if name == layer and abs(y0 - y1) < 1e-9 and abs(x1 - x0) > 1e-9:
            wires.append((net, y0, min(x0, x1), max(x0, x1)))
    return wires


def to_slice(point_x, point_y, placement, size):
    _, origin_x, origin_y, orient = placement
    width, height = size
    x = point_x - origin_x
    y = point_y - origin_y
    if orient == "N":
        return x, y
    if orient == "FS":
        return x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "S":
        return width - x, height - y
    sys.exit("orientation %s not handled" % orient)


def rules_tables(path, layer_number):
    """Coupling tables of one layer in the extraction rules, by context, in fF per um against spacing."""
    context = None
    table = None
    tables = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["Metal"]:
                context = " ".join(words[2:]) if words[1] == str(layer_number) and len(words) > 3 else None
                table = None
            elif words[:1] == ["DIST"] and context and not context.startswith(("RESOVER", "DIAG")):
                table = []
            elif words[:2] == ["END", "DIST"]:
                if table:
                    # pF per um in the rules
                    tables.append((context, sorted((spacing, value * 1000.0) for spacing, value in table)))
                table = None
            elif table is not None and len(words) == 4:
                table.append(tuple(map(float, words[:2])))
    if not tables:
        sys.exit("no Metal %d tables in %s" % (layer_number, path))
    return tables


def rules_coupling(tables, spacing):
    """Largest coupling per um over every context, at one spacing."""
    best = (0.0, "none")
    for context, table in tables:
        for (d0, c0), (d1, c1) in zip(table, table[1:]):
            if d0 <= spacing <= d1:
                value = c0 + (c1 - c0) * (spacing - d0) / (d1 - d0)
                best = max(best, (value, context))
                break
    return best


def spef_pairs(path):
    """Coupling capacitance between pairs of nets, in fF, from a SPEF file."""
    names = {}
    nets = set()
    pairs = defaultdict(float)
    owner = None
    in_caps = False
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                owner = line.split()[1]
                nets.add(owner)
                in_caps = False
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_caps = False
            elif in_caps:
                words = line.split()
                if len(words) == 4:
                    for node in words[1:3]:
                        prefix = node.split(":")[0]
                        if prefix != owner:
                            pairs[(owner, prefix)] += float(words[3]) * 1000.0
            elif owner is None and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = unescape(name.strip())
    return {(names.get(a, a), names.get(b, b)): value for (a, b), value in pairs.items() if b in nets}


def overlap(a_low, a_high, b_low, b_high):
    return max(0.0, min(a_high, b_high) - max(a_low, b_low))


def adjacent_overlaps(wires, pitch):
    """Parallel run of wires on neighbouring tracks, summed by pair of nets."""
    # quarter-pitch keys, since the tracks sit half a pitch off the origin
    by_track = defaultdict(list)
    for net, y, low, high in wires:
        by_track[round(y * 4 / pitch)].append((low, high, net))
    runs = defaultdict(float)
    for track, lower in by_track.items():
        upper = sorted(by_track.get(track + 4, []))
        starts = [wire[0] for wire in upper]
        for low, high, net in lower:
            for other_low, other_high, other in upper[:bisect.bisect_left(starts, high)]:
                run = overlap(low, high, other_low, other_high)
                if run > 0 and other != net:
                    runs[tuple(sorted((net, other)))] += run
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--abstract", required=True, help="slice LEF abstract with the bands open")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--master", default="spp_slice")
    parser.add_argument("--min-run", type=float, default=1.0,
                        help="um of a top net's wiring inside a slice outline that puts it over the slice")
    parser.add_argument("--slice-tracks", type=int, default=2,
                        help="slice tracks outside a band edge that count as beside it")
    parser.add_argument("--top-tracks", type=int, default=3,
                        help="top tracks inside a band edge that count as beside it")
    parser.add_argument("--out", required=True, help="folder for the cap lists and the summary")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    width, pitch, spacing = tech_layer(options.tech_lef, LAYER)
    size, bands = abstract_bands(options.abstract, LAYER)
    tables = rules_tables(options.rules, int(LAYER[1:]))
    per_um, context = rules_coupling(tables, spacing)
    summary = {
        "layer": LAYER, "width_um": width, "pitch_um": pitch, "min_spacing_um": spacing,
        "bands": len(bands), "band_tracks": [round((high - low) / pitch) for low, high in bands],
        "rules_ff_per_um": round(per_um, 4), "rules_context": context,
    }

    # Slice wires next to each band edge
    reach = options.slice_tracks * pitch
    _, slice_segments = read_def(options.slice_def, {LAYER})
    slice_wires = horizontal(slice_segments, LAYER)
    edge_wires = []
    for net, y, low, high in slice_wires:
        for band_low, band_high in bands:
            below = band_low - reach <= y < band_low
            above = band_high < y <= band_high + reach
            if below or above:
                edge_wires.append((net, y, low, high, band_low if below else band_high))
    possible = defaultdict(float)
    for net, y, low, high, edge in edge_wires:
        possible[net] += (high - low) * per_um
    summary["slice_m6_wires"] = len(slice_wires)
    summary["slice_edge_wires"] = len(edge_wires)
    summary["slice_edge_nets"] = len(possible)
    summary["slice_edge_length_um"] = round(sum(high - low for _, _, low, high, _ in edge_wires), 1)
    gaps = sorted({round(abs(y - edge) - width / 2, 3) for _, y, _, _, edge in edge_wires})
    summary["slice_edge_gap_to_band_um"] = gaps

    # Check of the rules value against the slice's own extraction
    runs = adjacent_overlaps(slice_wires, pitch)
    couplings = spef_pairs(options.slice_spef)
    ratios = []
    for (first, second), run in runs.items():
        if run >= 10.0:
            total = couplings.get((first, second), 0.0) or couplings.get((second, first), 0.0)
            ratios.append(total / run)
    if ratios:
        ratios.sort()
        summary["spef_check_pairs"] = len(ratios)
        summary["spef_ff_per_um_median"] = round(statistics.median(ratios), 4)
        summary["spef_ff_per_um_p90"] = round(ratios[int(0.9 * (len(ratios) - 1))], 4)
        summary["spef_ff_per_um_max"] = round(ratios[-1], 4)

    with open(options.out + "/slice_possible.caps", "w") as file:
        for net in sorted(possible):
            file.write("%s %.4f\n" % (net, possible[net]))

    # Top wires on the band's outer tracks, against the slice wires across the edge
    if options.top_def:
        components, top_segments = read_def(options.top_def)
        slices = {name: placement for name, placement in components.items() if placement[0] == options.master}
        if not slices:
            sys.exit("no %s instances in %s" % (options.master, options.top_def))
        instance_caps = {name: defaultdict(float) for name in slices}
        top_caps = defaultdict(float)
        pairs = []
        bus_nets = defaultdict(lambda: defaultdict(float))
        top_reach = options.top_tracks * pitch
        edge_by_band = defaultdict(list)
        for net, y, low, high, edge in edge_wires:
            edge_by_band[edge].append((low, high, y, net))
        for top_net, layer, (x0, y0), (x1, y1) in top_segments:
            for name, placement in slices.items():
                sx0, sy0 = to_slice(x0, y0, placement, size)
                sx1, sy1 = to_slice(x1, y1, placement, size)
                inside_x = overlap(min(sx0, sx1), max(sx0, sx1), 0.0, size[0])
                inside_y = overlap(min(sy0, sy1), max(sy0, sy1), 0.0, size[1])
                horizontal_run = abs(sy1 - sy0) < 1e-9 and 0.0 < sy0 < size[1] and inside_x > 0.0
                vertical_run = abs(sx1 - sx0) < 1e-9 and 0.0 < sx0 < size[0] and inside_y > 0.0
                if horizontal_run or vertical_run:
                    bus_nets[top_net][(name, layer)] += inside_x if horizontal_run else inside_y
                if layer != LAYER or not horizontal_run:
                    continue
                low, high, y = max(min(sx0, sx1), 0.0), min(max(sx0, sx1), size[0]), sy0
                for band_low, band_high in bands:
                    if band_low <= y < band_low + top_reach:
                        edge = band_low
                    elif band_high - top_reach < y <= band_high:
                        edge = band_high
                    else:
                        continue
                    for slice_low, slice_high, slice_y, slice_net in edge_by_band[edge]:
                        run = overlap(low, high, slice_low, slice_high)
                        if run <= 0.0:
                            continue
                        cap = run * per_um
                        gap = abs(y - slice_y) - width
                        instance_caps[name][slice_net] += cap
                        top_caps[top_net] += cap
                        at_gap = run * rules_coupling(tables, gap)[0]
                        pairs.append((name, slice_net, top_net, run, gap, cap, at_gap))
        for name in slices:
            with open("%s/%s.caps" % (options.out, name), "w") as file:
                for net in sorted(instance_caps[name]):
                    file.write("%s %.4f\n" % (net, instance_caps[name][net]))
        with open(options.out + "/top.caps", "w") as file:
            for net in sorted(top_caps):
                file.write("%s %.4f\n" % (net, top_caps[net]))
        # Wires that only reach a pin on the slice edge do not count.
        bus_nets = {net: runs for net, runs in bus_nets.items() if sum(runs.values()) >= options.min_run}
        with open(options.out + "/bus_nets.txt", "w") as file:
            for net in sorted(bus_nets):
                runs = ["%s:%s:%.1f" % (name, layer, run) for (name, layer), run in sorted(bus_nets[net].items())]
                file.write("%s %s\n" % (net, " ".join(runs)))
        with open(options.out + "/pairs.txt", "w") as file:
            file.write("# instance slice_net top_net run_um gap_um cap_at_min_spacing_fF cap_at_gap_fF\n")
            for row in sorted(pairs, key=lambda row: -row[5]):
                file.write("%s %s %s %.2f %.3f %.4f %.4f\n" % row)
        summary["slices"] = {name: placement[3] for name, placement in sorted(slices.items())}
        summary["bus_nets"] = len(bus_nets)
        by_layer = defaultdict(float)
        for runs in bus_nets.values():
            for (name, layer), run in runs.items():
                by_layer[layer] += run
        summary["top_wiring_over_slices_um"] = {layer: round(run, 1) for layer, run in sorted(by_layer.items())}
        summary["edge_pairs"] = len(pairs)
        summary["edge_run_um"] = round(sum(row[3] for row in pairs), 1)
        summary["edge_gap_um"] = sorted({round(row[4], 3) for row in pairs})
        summary["edge_cap_at_min_spacing_ff"] = round(sum(row[5] for row in pairs), 2)
        summary["edge_cap_at_gap_ff"] = round(sum(row[6] for row in pairs), 2)
        summary["top_edge_nets"] = len(top_caps)
        summary["slice_edge_nets_by_instance"] = {name: len(caps) for name, caps in instance_caps.items()}
        summary["largest_top_cap_ff"] = round(max(top_caps.values(), default=0.0), 3)
        largest = max(max(caps.values(), default=0.0) for caps in instance_caps.values())
        summary["largest_slice_cap_ff"] = round(largest, 3)

    with open(options.out + "/band_edges.json", "w") as file:
        json.dump(summary, file, indent=1)
    json.dump(summary, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
