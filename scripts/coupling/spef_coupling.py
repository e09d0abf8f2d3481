#!/usr/bin/env python3
"""SPEF with every coupling capacitor grounded at a Miller factor, and extra coupling added by net."""

import argparse
import json
import sys


def unescape(name):
    return name.replace("\\", "")


def read_caps(path):
    caps = {}
    if path:
        with open(path) as file:
            for line in file:
                words = line.split()
                if words and not words[0].startswith("#"):
                    caps[words[0]] = caps.get(words[0], 0.0) + float(words[1])
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--caps", help="extra coupling by net, in fF, scaled by the factor like the rest")
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    extra = read_caps(options.caps)
    names = {}
    stats = {"nets": 0, "couplings": 0, "coupling_ff": 0.0,
             "extra_nets": 0, "extra_ff": 0.0, "unowned": 0}
    cap_unit = None

    out = open(options.out, "w")
    net = None
    body = []

    def finish():
        """Writes one D_NET with its couplings grounded on its own nodes."""
        header, lines = body[0], body[1:]
        owner = header.split()[1]
        own_pins = set()
        loads = []
        section = None
        ground = 0.0
        rewritten = []
        last_id = 0
        for line in lines:
            words = line.split()
            if words[:1] and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
                if words[0] == "*RES":
                    name = unescape(names.get(owner, owner))
                    if name in extra:
                        value = extra.pop(name) * options.factor
                        targets = loads or sorted(own_pins)[:1]
                        for target in targets:
                            last_id += 1
                            rewritten.append("%d %s %g\n" % (last_id, target, value / len(targets) / cap_unit))
                        ground += value / cap_unit
                        stats["extra_nets"] += 1
                        stats["extra_ff"] += value
                rewritten.append(line)
                continue
            if section == "*CONN" and words[:1] in (["*P"], ["*I"]):
                own_pins.add(words[1])
                # a load: an instance input or an output port
                if (words[0] == "*I" and words[2] == "I") or (words[0] == "*P" and words[2] == "O"):
                    loads.append(words[1])
            elif section == "*CAP" and len(words) == 3:
                last_id = max(last_id, int(words[0]))
                ground += float(words[2])
            elif section == "*CAP" and len(words) == 4:
                last_id = max(last_id, int(words[0]))
                value = float(words[3])
                stats["couplings"] += 1
                stats["coupling_ff"] += value * cap_unit
                mine = [node for node in words[1:3] if node.split(":")[0] == owner or node in own_pins]
                if len(mine) != 1:
                    stats["unowned"] += 1
                    continue
                if options.factor:
                    rewritten.append("%s %s %g\n" % (words[0], mine[0], value * options.factor))
                ground += value * options.factor
                continue
            rewritten.append(line)
        stats["nets"] += 1
        out.write("*D_NET %s %g\n" % (owner, ground))
        out.writelines(rewritten)
        body.clear()

    with open(options.spef) as file:
        for line in file:
            if line.startswith("*D_NET"):
                if body:
                    finish()
                body.append(line)
            elif body:
                body.append(line)
                if line.startswith("*END"):
                    finish()
            else:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    # fF in every figure here
                    cap_unit = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                elif line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                out.write(line)
    out.close()

    for key in ("coupling_ff", "extra_ff"):
        stats[key] = round(stats[key], 3)
    stats["factor"] = options.factor
    stats["missing_nets"] = sorted(extra)
    with open(options.summary, "w") as file:
        json.dump(stats, file, indent=1)
    if cap_unit is None or stats["nets"] == 0:
        sys.exit("%s: no capacitance unit or no nets" % options.spef)
    if extra:
        sys.exit("%s: %d nets of %s not found, first %s" % (options.spef, len(extra), options.caps, sorted(extra)[0]))
    if stats["unowned"]:
        sys.exit("%s: %d coupling capacitors with no node on their own net" % (options.spef, stats["unowned"]))


if __name__ == "__main__":
    main()
