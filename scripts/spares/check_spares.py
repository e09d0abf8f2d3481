#!/usr/bin/env python3
"""Spare-cell clusters of a placed or routed level, read from its DEF."""

import argparse
import math
import re
import sys

import numpy

# Content of one cluster, by cell type without the kit's suffix
CLUSTER_CONTENT = {
    "INVx1": 2, "INVx2": 1, "BUFx2": 1, "NAND2x1": 2, "NOR2x1": 2,
    "AND2x2": 2, "OR2x2": 2, "OR4x1": 2, "AND4x1": 1, "OA211x2": 1,
    "AO22x1": 2, "AOI22x1": 1, "BUFx4": 1, "SDFHx1": 2,
}
SPARE_FLAVOUR = "_ASAP7_75t_L"
TIE_TYPE = "TIELOx1"
TIE_FANOUT = 8
TIMER_KIND = "SDFHx1 tmr"
# Flop pins that belong to the design: clock, scan enable, scan input
FLOP_DESIGN_PINS = {"CLK", "SE", "SI"}
DISTANCE_LIMIT = 25.0
SHARE_MIN = 2.0
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SPARE_NAME = re.compile(r"^spare_(c\d+)_(?:(tie)_|([A-Za-z0-9]+)_(tmr_)?)(\d+)$")
# Cells that the flow puts on clock, scan-enable and chain nets
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")


class InputError(Exception):
    pass


def cell_type(master):
    return KIT_SUFFIX.sub("", master)


def spare_kind(name):
    """Cell kind of a spare from its name: type, 'tie' or the timer flop."""
    match = SPARE_NAME.match(name)
    if match.group(2):
        return "tie"
    return TIMER_KIND if match.group(4) else match.group(3)


def read_lef(path, masters):
    """Class, size and pin directions and uses of every macro in a LEF."""
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
                name = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
                    pin = None


def statements(lines):
    """DEF statements of one section, each as its words, up to ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise InputError("unterminated statement at the end of a section")


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}, "pins": {}, "supplies": {}}
    sections = {"COMPONENTS", "NETS", "PINS", "SPECIALNETS"}
    seen = set()
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] in sections:
                section = words[0]
                seen.add(section)
                expected = int(words[1])
                body = []
                for inner in lines:
                    if inner.split()[:2] == ["END", section]:
                        break
                    body.append(inner)
                else:
                    raise InputError(f"{section} has no END")
                count = 0
                for statement in statements(body):
                    if not statement or statement[0] != "-":
                        raise InputError(f"unparsed {section} statement: {' '.join(statement[:6])}")
                    count += 1
                    if section == "COMPONENTS":
                        read_component(design, statement)
                    elif section == "NETS":
                        design["nets"][statement[1]] = read_connections(statement)
                    elif section == "SPECIALNETS":
                        read_supply(design, statement)
                    else:
                        read_pin(design, statement)
                if count != expected:
                    raise InputError(f"{section} holds {count} entries, its header says {expected}")
    if design["units"] is None:
        raise InputError("no UNITS line")
    missing = sections - seen
    if missing:
        raise InputError(f"no {', '.join(sorted(missing))} section")
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    status = None
    location = None
    orient = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            status = word
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise InputError(f"unparsed placement of {name}")
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
        elif word == "UNPLACED" and words[index - 1] == "+":
            status = word
    design["components"][name] = {"master": master, "status": status,
                                  "location": location, "orient": orient}


def read_connections(words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise InputError(f"unparsed connection in net {name}")
        end = words.index(")", index)
        if end - index < 3:
            raise InputError(f"unparsed connection in net {name}")
        connections.append((words[index + 1], words[index + 2]))
        index = end + 1
    return connections


def read_supply(design, words):
    """Use and connections of a special net. The writer gives ( * PIN ) only
    when every cell with that pin is on the net, and lists them otherwise."""
    use = None
    for index, word in enumerate(words[:-1]):
        if word == "USE" and words[index - 1] == "+":
            use = words[index + 1]
    wildcard = set()
    explicit = set()
    for inst, pin in read_connections(words):
        if inst == "*":
            wildcard.add(pin)
        elif inst != "PIN":
            explicit.add((inst, pin))
    design["supplies"][words[1]] = {"use": use, "wildcard": wildcard, "explicit": explicit}


def read_pin(design, words):
    name = words[1]
    direction = None
    for index, word in enumerate(words):
        if word == "DIRECTION":
            direction = words[index + 1]
    design["pins"][name] = direction


def read_used(path):
    names = []
    with open(path) as used:
        for line in used:
            line = line.split("#")[0].strip()
            if line:
                names.append(line)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell or macro LEF, once for each file")
    parser.add_argument("--clusters", type=int, required=True,
                        help="clusters that the level must hold")
    parser.add_argument("--clock", default="clk", help="clock port of the spare flops")
    parser.add_argument("--timer-clock", help="clock port of the timer spare flops")
    parser.add_argument("--timer-flops", type=int, default=0,
                        help="timer spare flops that one cluster holds besides its content")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--placed", action="store_true",
                        help="layout before the clock tree: spare flops may still be on the clock port's net")
    parser.add_argument("--used", help="spares that a metal-only fix used, one name a line")
    parser.add_argument("--map", help="write the cluster map as a reStructuredText table here")
    parser.add_argument("--title", default="", help="heading of the map")
    parser.add_argument("--reference", help="DEF of the released layout, for the places of used spares")
    args = parser.parse_args()
    if args.timer_flops and not args.timer_clock:
        parser.error("--timer-flops needs --timer-clock")
    if args.used and not args.reference:
        parser.error("--used needs --reference")

    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        design = read_def(args.def_file)
        used = set(read_used(args.used)) if args.used else set()
        reference = read_def(args.reference)["components"] if args.reference else {}
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 1
    dbu = design["units"]
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        print(f"FAIL input: no LEF for {', '.join(unknown[:5])}")
        return 1

    # Net of every pin, and the pins of every net
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and inst not in components:
                print(f"FAIL input: net {net} names an unknown component {inst}")
                return 1
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction")

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin) == "INPUT":
                    return ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(net, source):
        return [(inst, pin) for inst, pin in design["nets"].get(net, [])
                if (inst, pin) != source and (inst == "PIN" or direction(inst, pin) != "OUTPUT")]

    def source_port(net, depth=0):
        """Input port that drives a net through buffers and inverters, with the
        number of cells passed, or the first other driver."""
        source = driver(net)
        if source is None:
            return None, depth
        inst, pin = source
        if inst == "PIN":
            return pin, depth
        if not PASS_CELL.match(cell_type(components[inst]["master"])) or depth > 64:
            return f"{inst}/{pin}", depth
        inputs = [p for p, d in masters[components[inst]["master"]]["pins"].items()
                  if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        if len(inputs) != 1 or (inst, inputs[0]) not in pin_net:
            return f"{inst}/{pin}", depth
        return source_port(pin_net[(inst, inputs[0])], depth + 1)

    def scan_endpoints(net, source, depth=0):
        """Scan inputs and scan outputs that a spare flop's output reaches
        through the flow's buffers, and every other load."""
        ends, bad = [], []
        for inst, pin in loads(net, source):
            if inst == "PIN":
                (ends if pin.startswith("scan_out") else bad).append(f"port {pin}")
                continue
            kind = cell_type(components[inst]["master"])
            if kind.startswith("SDFH") and pin == "SI":
                ends.append(f"{inst}/SI")
            elif PASS_CELL.match(kind) and not SPARE_NAME.match(inst) and depth < 16:
                outputs = [p for p, d in masters[components[inst]["master"]]["pins"].items()
                           if d["direction"] == "OUTPUT"]
                for output in outputs:
                    if (inst, output) in pin_net:
                        more_ends, more_bad = scan_endpoints(pin_net[(inst, output)], (inst, output), depth + 1)
                        ends += more_ends
                        bad += more_bad
            else:
                bad.append(f"{inst}/{pin}")
        return ends, bad

    failures = []

    def verdict(ok, text, details=()):
        print(("PASS " if ok else "FAIL ") + text + (f" ({'; '.join(details[:5])})" if details else ""))
        if not ok:
            failures.append(text)

    # Clusters by name
    clusters = {}
    for name in components:
        match = SPARE_NAME.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    expected = [f"c{index:02d}" for index in range(args.clusters)]
    tied_inputs = sum(count * sum(1 for pin, info in masters[kind + SPARE_FLAVOUR]["pins"].items()
                                  if info["direction"] == "INPUT" and info["use"] == "SIGNAL"
                                  and not (kind.startswith("SDF") and pin in FLOP_DESIGN_PINS))
                      for kind, count in CLUSTER_CONTENT.items() if kind + SPARE_FLAVOUR in masters)

    # Content by type, the timer flops in one cluster
    timer_clusters = [c for c in sorted(clusters) if any(spare_kind(n) == TIMER_KIND for n in clusters[c])]
    complete = []
    faults = []
    for cluster in expected:
        names = clusters.get(cluster, [])
        if not names:
            faults.append(f"{cluster} missing")
            continue
        want = dict(CLUSTER_CONTENT)
        if args.timer_flops and timer_clusters and cluster == timer_clusters[0]:
            want[TIMER_KIND] = args.timer_flops
        want["tie"] = math.ceil((tied_inputs + want.get(TIMER_KIND, 0)) / TIE_FANOUT)
        counts = {}
        wrong_cell = []
        for name in names:
            kind = spare_kind(name)
            counts[kind] = counts.get(kind, 0) + 1
            type_name = TIE_TYPE if kind == "tie" else kind.split()[0]
            if components[name]["master"] != type_name + SPARE_FLAVOUR:
                wrong_cell.append(f"{name} is {components[name]['master']}")
        if counts != want or wrong_cell:
            wrong = [f"{kind} {counts.get(kind, 0)}/{count}" for kind, count in want.items()
                     if counts.get(kind, 0) != count]
            wrong += [f"{kind} {count}/0" for kind, count in counts.items() if kind not in want]
            faults.append(f"{cluster} ({', '.join(wrong + wrong_cell[:2])})")
        else:
            complete.append(cluster)
    faults += [f"{cluster} beyond the {args.clusters} expected" for cluster in sorted(set(clusters) - set(expected))]
    if args.timer_flops and len(timer_clusters) != 1:
        faults.append(f"timer flops in {len(timer_clusters)} clusters, expected in one")
    if not args.timer_flops and timer_clusters:
        faults.append(f"timer flops in {', '.join(timer_clusters)}, none expected")
    verdict(not faults, f"clusters complete: {len(complete)} of {args.clusters}", faults)

    # Fixed places
    spare_cells = [name for names in clusters.values() for name in names]
    loose = [f"{name} {components[name]['status']}" for name in sorted(spare_cells)
             if components[name]["status"] != "FIXED"]
    verdict(not loose, f"spares fixed: {len(loose)} of {len(spare_cells)} spare and tie cells not FIXED", loose)

    # Supplies
    supply_nets = {"POWER": [], "GROUND": []}
    for net, supply in design["supplies"].items():
        if supply["use"] in supply_nets:
            supply_nets[supply["use"]].append(supply)
    open_supplies = []
    for name in sorted(spare_cells):
        for pin, info in masters[components[name]["master"]]["pins"].items():
            if info["use"] not in supply_nets:
                continue
            if not any(pin in s["wildcard"] or (name, pin) in s["explicit"] for s in supply_nets[info["use"]]):
                open_supplies.append(f"{name}/{pin}")
    verdict(not open_supplies and all(supply_nets.values()),
            f"spare supplies: {len(open_supplies)} supply pins of spare and tie cells off the "
            f"{' and '.join(n for n, s in design['supplies'].items() if s['use'] in supply_nets) or 'missing'} nets",
            open_supplies)

    # Used spares keep cell and place
    moved = []
    for name in sorted(used):
        match = SPARE_NAME.match(name)
        if not match or match.group(2):
            moved.append(f"{name} is not a spare")
        elif name not in components:
            moved.append(f"{name} not in the layout")
        elif name not in reference:
            moved.append(f"{name} not in the reference")
        else:
            now, before = components[name], reference[name]
            for key in ("master", "location", "orient", "status"):
                if now[key] != before[key]:
                    moved.append(f"{name} {key} {before[key]} -> {now[key]}")
    if args.used:
        verdict(not moved, f"used spares: {len(moved)} of {len(used)} changed or missing", moved)

    # Tied inputs of the unused spares
    untied = []
    foreign = []
    for name in sorted(spare_cells):
        kind = spare_kind(name)
        if kind == "tie" or name in used:
            continue
        cluster = SPARE_NAME.match(name).group(1)
        for pin, info in masters[components[name]["master"]]["pins"].items():
            if info["direction"] != "INPUT" or info["use"] != "SIGNAL":
                continue
            if kind.startswith("SDF") and pin in FLOP_DESIGN_PINS:
                continue
            net = pin_net.get((name, pin))
            source = driver(net) if net else None
            if source is None or source[0] == "PIN" or \
                    not cell_type(components[source[0]]["master"]).startswith("TIE"):
                untied.append(f"{name}/{pin}" + ("" if net else " open"))
                continue
            tie_match = SPARE_NAME.match(source[0])
            if not tie_match or not tie_match.group(2):
                foreign.append(f"{name}/{pin} on design tie {source[0]}")
            elif tie_match.group(1) != cluster:
                foreign.append(f"{name}/{pin} on {source[0]}")
    verdict(not untied, f"spare inputs tied: {len(untied)} not on a tie net", untied)
    verdict(not foreign, f"spare inputs on own ties: {len(foreign)} on a tie other than a spare tie of "
            "their own cluster", foreign)

    # Loads of the spare ties
    heavy = []
    for name in sorted(spare_cells):
        if spare_kind(name) != "tie":
            continue
        for pin, info in masters[components[name]["master"]]["pins"].items():
            if info["direction"] != "OUTPUT" or (name, pin) not in pin_net:
                continue
            tie_loads = loads(pin_net[(name, pin)], (name, pin))
            others = [f"{inst}/{load}" for inst, load in tie_loads
                      if inst == "PIN" or not SPARE_NAME.match(inst) or spare_kind(inst) == "tie"]
            if len(tie_loads) > TIE_FANOUT or others:
                heavy.append(f"{name} {len(tie_loads)} loads" + (f", {', '.join(others[:2])}" if others else ""))
    verdict(not heavy, f"spare tie loads: {len(heavy)} ties with more than {TIE_FANOUT} loads "
            "or a load other than a spare input", heavy)

    # Clock, scan enable and chain of the spare flops
    flop_clocks = {}
    bad_clocks = []
    bad_enables = []
    bad_chains = []
    loaded = []
    for name in sorted(spare_cells):
        kind = spare_kind(name)
        if kind == "tie" or name in used:
            continue
        master = components[name]["master"]
        if kind.startswith("SDF"):
            want = args.timer_clock if kind == TIMER_KIND else args.clock
            net = pin_net.get((name, "CLK"))
            port, depth = source_port(net) if net else (None, 0)
            flop_clocks[name] = port
            if port != want:
                bad_clocks.append(f"{name}/CLK from {port}, not {want}")
            elif depth == 0 and not args.placed:
                bad_clocks.append(f"{name}/CLK on the {want} port's net, off the tree")
            net = pin_net.get((name, "SE"))
            port, depth = source_port(net) if net else (None, 0)
            if port != args.scan_enable:
                bad_enables.append(f"{name}/SE from {port}")
            net = pin_net.get((name, "QN"))
            ends, bad = scan_endpoints(net, (name, "QN")) if net else ([], [])
            if len(ends) != 1 or bad:
                bad_chains.append(f"{name}/QN reaches {len(ends)} scan inputs or outputs"
                                  + (f" and {', '.join(bad[:2])}" if bad else ""))
            continue
        for pin, info in masters[master]["pins"].items():
            if info["direction"] == "OUTPUT" and (name, pin) in pin_net:
                pin_loads = loads(pin_net[(name, pin)], (name, pin))
                if pin_loads:
                    loaded.append(f"{name}/{pin} -> {', '.join(f'{i}/{p}' for i, p in pin_loads[:3])}")
    clock_text = "the clock tree" if not args.placed else "the clock net (before the tree)"
    verdict(not bad_clocks, f"spare flop clocks: {len(bad_clocks)} not on {clock_text}", bad_clocks)
    verdict(not bad_enables, f"spare flop scan enables: {len(bad_enables)} not on {args.scan_enable}", bad_enables)
    verdict(not bad_chains, f"spare flop outputs: {len(bad_chains)} not on exactly one scan input or output",
            bad_chains)
    verdict(not loaded, f"spare gate outputs free: {len(loaded)} with a load", loaded)

    # Placed standard cells
    def centre(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        return x / dbu + width / 2, y / dbu + height / 2

    placed = []
    taps = 0
    for name, component in components.items():
        lef_class = masters[component["master"]]["class"]
        if not lef_class.startswith("CORE") or lef_class == "CORE SPACER":
            continue
        if component["status"] not in ("PLACED", "FIXED") or component["location"] is None:
            continue
        placed.append(name)
        if lef_class == "CORE WELLTAP":
            taps += 1
    members = {cluster: [name for name in clusters[cluster] if name not in used] for cluster in complete}
    all_spares = [name for name in spare_cells if spare_kind(name) != "tie"]
    spares = [name for name in all_spares if name not in used]
    ties = len(spare_cells) - len(all_spares)

    # Coverage: distance of every cell to the farthest member of its best cluster
    points = numpy.array([centre(name) for name in placed])
    best = numpy.full(len(placed), numpy.inf)
    for cluster in complete:
        cells = numpy.array([centre(name) for name in members[cluster]])
        farthest = numpy.zeros(len(placed))
        for x, y in cells:
            farthest = numpy.maximum(farthest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        best = numpy.minimum(best, farthest)
    worst = int(numpy.argmax(best)) if len(placed) else None
    worst_distance = float(best[worst]) if worst is not None else math.inf
    verdict(worst_distance <= DISTANCE_LIMIT,
            f"coverage: largest distance to the farthest cell of a complete cluster {worst_distance:.1f} um"
            f" at {placed[worst] if worst is not None else 'no cell'} (at most {DISTANCE_LIMIT:.0f})")

    # Counts and share
    print(f"placed standard cells (fill and decap out; taps, ties and spares in): {len(placed)}")
    print(f"  without the spares and their ties: {len(placed) - len(spare_cells)}")
    print(f"  spares {len(all_spares)}" + (f" ({len(used)} used by a fix)" if used else "")
          + f", ties {ties}, taps {taps}")
    for name in sorted(used):
        print(f"  used by a fix: {SPARE_NAME.match(name).group(1)} {spare_kind(name)} ({name})")
    by_type = {}
    for name in all_spares:
        kind = spare_kind(name)
        by_type[kind] = by_type.get(kind, 0) + 1
    for kind in list(CLUSTER_CONTENT) + [TIMER_KIND]:
        if kind in by_type:
            print(f"  spare {kind:<10} {by_type[kind]:5d}")
    share = 100.0 * len(spares) / len(placed) if placed else 0.0
    verdict(share >= SHARE_MIN, f"share: {len(spares)} spares are {share:.2f}% of the {len(placed)} placed "
            f"standard cells (at least {SHARE_MIN:.0f}%)")

    # Cluster map
    print("cluster map (centre in um, cells, clock of each spare flop):")
    rows = []
    for cluster in sorted(clusters):
        names = clusters[cluster]
        xs, ys = zip(*(centre(name) for name in names))
        flops = " ".join(f"{n.split('_', 2)[2]}:{flop_clocks.get(n, 'used' if n in used else '-')}"
                         for n in sorted(names) if spare_kind(n).startswith("SDF"))
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        print(f"  {cluster} {x:8.2f} {y:8.2f} {len(names):3d}  {flops}")
        spare_count = sum(1 for n in names if spare_kind(n) != "tie")
        clocks = sorted({flop_clocks.get(n, "-") for n in names if spare_kind(n).startswith("SDF")})
        taken = ", ".join(spare_kind(n) for n in sorted(names) if n in used)
        rows.append((cluster, x, y, spare_count, len(names) - spare_count, ", ".join(clocks), taken))
    if args.map:
        with open(args.map, "w") as out:
            if args.title:
                out.write(f"{args.title}\n{'-' * len(args.title)}\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - Cluster\n     - Centre x (um)\n     - Centre y (um)\n"
                      "     - Spares\n     - Ties\n     - Flop clocks\n" + ("     - Taken by a fix\n" if used else ""))
            for cluster, x, y, spare_count, tie_count, clocks, taken in rows:
                out.write(f"   * - ``{cluster}``\n     - {x:.2f}\n     - {y:.2f}\n"
                          f"     - {spare_count}\n     - {tie_count}\n     - {clocks}\n")
                if used:
                    out.write(f"     - {taken or '-'}\n")
            out.write("\n")

    if failures:
        print(f"check_spares: {len(failures)} failed")
        return 1
    print("check_spares: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
