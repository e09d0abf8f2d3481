#!/usr/bin/env python3
"""Wiring of a metal-only change: cut, stubs and splice, on DEF text.

scratch: from the patched DEF and the pin list of the netlist edits, cut the
wiring of each touched net back to the pins that it keeps and write the
scratch DEF in which only the new wiring is routed: a new net or one left
with a single pin is routed whole, a net that gains a pin gets a stub from
it to the nearest kept pin, and the kept wiring stands as a net of its own
(NAME__held) beside it. splice: join the kept wiring and the scratch
session's new wiring into the patched DEF.
"""

import argparse
import json
import re
import sys

HELD_SUFFIX = "__held"
# Kept wiring within this distance of a stub's end pin is lifted out of the
# scratch session, so that the stub can reach the pin, and put back after.
LIFT_NM = 200
VIA_NAME = re.compile(r"^VIA(\d)(\d)$")


class PlanError(Exception):
    pass


def read_pins(path):
    nets = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            current = nets.setdefault(words[1], [])
        elif words[0] == "pin" and current is not None:
            inst, pin, state = words[1:4]
            box = tuple(int(value) for value in words[4:8])
            current.append({"inst": inst, "pin": pin, "state": state, "box": box})
        else:
            raise PlanError(f"{path}: unread line: {line.strip()}")
    return nets


def def_name(name):
    """A name as the DEF writes it, with brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def split_nets(text):
    """Positions of the NETS section and of each net's statement in it."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"\n\s*- (\S+) (.*?);(?=\n)", text[start:end], re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end())
    return start, end, entries


def parse_entry(body):
    """Pins, other options and routing elements of one net statement."""
    body = body.strip()
    if body.endswith(";"):
        body = body[:-1]
    head, _, rest = body.partition("+ ROUTED")
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
    options = "+" + head.split("+", 1)[1] if "+" in head else ""
    elements = [part.strip() for part in re.split(r"\n\s*NEW ", rest)] if rest else []
    return pins, options.strip(), [element for element in elements if element]


def element_items(element):
    """Boxes of an element by layer, as (layer, x1, y1, x2, y2), and its kind."""
    tokens = re.findall(r"\(|\)|[^\s()]+", element)
    layer = tokens[0]
    items = []
    kind = "wire"
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            if point is not None and values[:1] and len(values) >= 2 and kind != "rect-pending":
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                items.append((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
                point = (x, y)
            elif kind == "rect-pending":
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                items.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                items.append((layer, point[0], point[1], point[0], point[1]))
                kind = "rect"
            else:
                point = (int(values[0]), int(values[1]))
        elif token == "RECT":
            kind = "rect-pending"
        elif VIA_NAME.match(token):
            bottom, top = VIA_NAME.match(token).groups()
            for level in (bottom, top):
                items.append((f"M{level}", point[0], point[1], point[0], point[1]))
            layer = f"M{top}" if layer == f"M{bottom}" else f"M{bottom}"
            kind = "via" if kind == "wire" else kind
        elif token in ("TAPER", "VIRTUAL", "MASK", "STYLE"):
            raise PlanError(f"unsupported routing keyword {token} in: {element}")
        else:
            raise PlanError(f"unread routing token {token} in: {element}")
        index += 1
    if point is not None and not items:
        items.append((layer, point[0], point[1], point[0], point[1]))
    return kind, items


def touch(first, second, grow=0):
    return (first[0] == second[0] and first[1] - grow <= second[3] and second[1] - grow <= first[3]
            and first[2] - grow <= second[4] and second[2] - grow <= first[4])


def on_pin(items, box, grow=0):
    pin = ("M1",) + box
    return any(touch(item, pin, grow) for item in items if item[0] == "M1")


def cut(name, elements, pins):
    """Indices of the elements kept once the wiring to lost pins is cut."""
    parsed = [element_items(element) for element in elements]
    kept_pins = [pin for pin in pins if pin["state"] == "kept"]
    lost_pins = [pin for pin in pins if pin["state"] == "lost"]
    alive = set(range(len(elements)))
    for index, (kind, items) in enumerate(parsed):
        if any(on_pin(items, pin["box"]) for pin in lost_pins):
            if any(on_pin(items, pin["box"]) for pin in kept_pins):
                raise PlanError(f"{name}: element {elements[index]!r} touches a kept and a lost pin")
            alive.discard(index)
    wires = {index for index, (kind, _) in enumerate(parsed) if kind != "rect"}

    def ends(items):
        for position, item in enumerate(items):
            layer, x1, y1, x2, y2 = item
            yield position, (layer, x1, y1, x1, y1)
            if (x1, y1) != (x2, y2):
                yield position, (layer, x2, y2, x2, y2)

    def dangling(index):
        """An element with an end that touches nothing else is cut back."""
        items = parsed[index][1]
        for position, end in ends(items):
            if any(touch(end, item) for other, item in enumerate(items) if other != position):
                continue
            if any(touch(end, item) for other in alive & wires if other != index for item in parsed[other][1]):
                continue
            if end[0] == "M1" and any(on_pin([end], pin["box"]) for pin in kept_pins):
                continue
            return True
        return False

    def neighbours(index):
        return [other for other in alive & wires if other != index
                and any(touch(a, b) for a in parsed[index][1] for b in parsed[other][1])]

    changed = True
    while changed:
        changed = False
        for index in sorted(alive & wires):
            if dangling(index):
                alive.discard(index)
                changed = True
    for index in sorted(alive - wires):
        if not any(touch(a, b) for other in alive & wires for a in parsed[index][1] for b in parsed[other][1]):
            alive.discard(index)

    if not lost_pins and len(alive) != len(elements):
        raise PlanError(f"{name}: loses no pin, yet {len(elements) - len(alive)} elements would be cut")

    # What is kept must join every kept pin
    remaining = sorted(alive & wires)
    if remaining:
        group = {remaining[0]}
        frontier = [remaining[0]]
        while frontier:
            index = frontier.pop()
            for other in neighbours(index):
                if other not in group:
                    group.add(other)
                    frontier.append(other)
        if group != set(remaining):
            raise PlanError(f"{name}: the kept wiring falls apart into pieces")
        for pin in kept_pins:
            if not any(on_pin(parsed[index][1], pin["box"]) for index in remaining):
                raise PlanError(f"{name}: kept pin {pin['inst']}/{pin['pin']} has no wiring left")
    elif len(kept_pins) > 1:
        raise PlanError(f"{name}: no wiring left for {len(kept_pins)} kept pins")
    return sorted(alive), parsed


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def plan_nets(text, pins_by_net):
    _, _, entries = split_nets(text)
    plan = {}
    for name, pins in sorted(pins_by_net.items()):
        key = def_name(name)
        kept_pins = [pin for pin in pins if pin["state"] == "kept"]
        gained = [pin for pin in pins if pin["state"] == "gained"]
        if key not in entries:
            raise PlanError(f"{name}: not in the patched DEF")
        start, end = entries[key]
        _, _, elements = parse_entry(text[start:end].split(key, 1)[1])
        kept, parsed = cut(name, elements, pins) if elements else ([], [])
        entry = {"elements": elements, "kept": kept, "pins": pins}
        if len(kept_pins) <= 1:
            # A net left with one pin is routed whole
            entry.update(mode="whole", kept=[], route_pins=[(pin["inst"], pin["pin"]) for pin in kept_pins + gained])
        elif gained:
            ends = []
            lifted = set()
            for pin in gained:
                x, y = centre(pin["box"])
                nearest = min(kept_pins, key=lambda other: abs(centre(other["box"])[0] - x) + abs(centre(other["box"])[1] - y))
                ends.append(nearest)
                lifted |= {index for index in kept if on_pin(parsed[index][1], nearest["box"], LIFT_NM)
                           or any(touch(item, (item[0],) + nearest["box"], LIFT_NM) for item in parsed[index][1]
                                  if item[0] == "M2")}
            route = [(pin["inst"], pin["pin"]) for pin in gained]
            route += sorted({(pin["inst"], pin["pin"]) for pin in ends})
            entry.update(mode="stub", route_pins=route, lifted=sorted(lifted))
        else:
            entry.update(mode="cut", route_pins=[])
        plan[name] = entry
    return plan


def net_statement(name, pins, options, elements):
    text = f"\n    - {def_name(name)}"
    for inst, pin in pins:
        text += f" ( {def_name(inst)} {pin} )"
    text += f" {options}" if options else " + USE SIGNAL"
    if elements:
        text += "\n      + ROUTED " + "\n      NEW ".join(elements)
    return text + " ;"


def replace_nets(text, statements):
    """The DEF with the named nets' statements replaced and new ones appended."""
    start, end, entries = split_nets(text)
    pieces = []
    position = start
    for name, (first, last) in sorted(entries.items(), key=lambda item: item[1][0]):
        if name in statements:
            pieces.append(text[position:first])
            pieces.append(statements.pop(name))
            position = last
    pieces.append(text[position:end])
    added = list(statements.values())
    pieces.extend(added)
    body = "".join(pieces)
    count = len(entries) + len(added)
    header = re.match(r"\nNETS (\d+) ;", body)
    body = body[:header.start()] + f"\nNETS {count} ;" + body[header.end():]
    return text[:start] + body + text[end:]


def options_of(text, name):
    _, _, entries = split_nets(text)
    start, end = entries[def_name(name)]
    _, options, _ = parse_entry(text[start:end].split(def_name(name), 1)[1])
    return options


def scratch(args):
    text = open(args.patched).read()
    plan = plan_nets(text, read_pins(args.pins))
    statements = {}
    for name, entry in plan.items():
        pins = [(pin["inst"], pin["pin"]) for pin in entry["pins"] if pin["state"] != "lost"]
        options = options_of(text, name)
        if entry["mode"] == "cut":
            kept = [entry["elements"][index] for index in entry["kept"]]
            statements[def_name(name)] = net_statement(name, pins, options, kept)
        else:
            statements[def_name(name)] = net_statement(name, entry["route_pins"], options, [])
        if entry["mode"] == "stub":
            held = [entry["elements"][index] for index in entry["kept"] if index not in entry["lifted"]]
            statements[def_name(name + HELD_SUFFIX)] = net_statement(name + HELD_SUFFIX, [], "+ USE SIGNAL", held)
    open(args.scratch_def, "w").write(replace_nets(text, statements))
    json.dump(plan, open(args.plan, "w"), indent=1)
    with open(args.route_list, "w") as out:
        for name, entry in sorted(plan.items()):
            if entry["mode"] != "cut":
                out.write(f"{name}\n")
    for name, entry in sorted(plan.items()):
        lifted = len(entry.get("lifted", []))
        print(f"{entry['mode']:5} {name}: {len(entry['elements'])} elements, {len(entry['kept'])} kept"
              + (f", {lifted} lifted" if entry["mode"] == "stub" else "")
              + (f", routes {' '.join(inst + '/' + pin for inst, pin in entry['route_pins'])}" if entry["route_pins"] else ""))
    return 0


def splice(args):
    text = open(args.patched).read()
    routed = open(args.routed).read()
    plan = json.load(open(args.plan))
    _, _, routed_entries = split_nets(routed)
    statements = {}
    for name, entry in plan.items():
        pins = [(pin["inst"], pin["pin"]) for pin in entry["pins"] if pin["state"] != "lost"]
        elements = [entry["elements"][index] for index in entry["kept"]]
        if entry["mode"] != "cut":
            key = def_name(name)
            if key not in routed_entries:
                raise PlanError(f"{name}: not in the routed scratch DEF")
            start, end = routed_entries[key]
            _, _, new = parse_entry(routed[start:end].split(key, 1)[1])
            if not new:
                raise PlanError(f"{name}: the scratch session left it unrouted")
            for element in new:
                element_items(element)
            elements += new
        statements[def_name(name)] = net_statement(name, pins, options_of(text, name), elements)
    count = len(statements)
    open(args.final_def, "w").write(replace_nets(text, statements))
    print(f"splice: {count} nets joined into {args.final_def}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch")
    first.add_argument("--patched", required=True)
    first.add_argument("--pins", required=True)
    first.add_argument("--scratch-def", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--route-list", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--final-def", required=True)
    args = parser.parse_args()
    try:
        return scratch(args) if args.command == "scratch" else splice(args)
    except (PlanError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
