#!/usr/bin/env python3
"""Copy of a DEF with its spare cells spoiled in one way, for the check's fault cases."""

import argparse
import re
import sys

SPARE_CELL = re.compile(r"^spare_(c\d+)_")
SPARE_GATE = re.compile(r"^spare_c\d+_(?!tie_)[A-Za-z0-9]+_\d+$")
TIE_NET = re.compile(r"^spare_c\d+_low_\d+$")
# Cells that the share leaves out: fill, decap and macros
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)|^fakeram|^spp_slice$")
SHARE_MIN = 2.0


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def connections(words):
    """Index pairs of the ( inst pin ) groups ahead of the first '+'."""
    groups = []
    index = 2
    while index < len(words) and words[index] != "+":
        end = words.index(")", index)
        groups.append((index, end))
        index = end + 1
    return groups


def read_sections(path):
    """Lines outside COMPONENTS and NETS, and the statements of those two."""
    parts = []
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "NETS"):
                parts.append(line)
                continue
            body = []
            for inner in lines:
                if inner.split()[:2] == ["END", words[0]]:
                    break
                body.append(inner)
            parts.append((words[0], list(statements(body))))
    return parts


def write_sections(path, parts):
    with open(path, "w") as out:
        for part in parts:
            if isinstance(part, str):
                out.write(part)
                continue
            section, kept = part
            out.write(f"{section} {len(kept)} ;\n")
            for statement in kept:
                out.write("    " + " ".join(statement) + " ;\n")
            out.write(f"END {section}\n")


def remove_clusters(components, nets, clusters):
    removed = {s[1] for s in components if SPARE_CELL.match(s[1]) and SPARE_CELL.match(s[1]).group(1) in clusters}
    components[:] = [s for s in components if s[1] not in removed]
    kept = []
    for statement in nets:
        drop = [(start, end) for start, end in connections(statement) if statement[start + 1] in removed]
        for start, end in reversed(drop):
            del statement[start:end + 1]
        if not drop or connections(statement):
            kept.append(statement)
    nets[:] = kept
    return removed


def first_tied_input(nets):
    """Net statement and group of the first spare gate input on a spare tie."""
    for statement in nets:
        if TIE_NET.match(statement[1]):
            for start, end in connections(statement):
                if SPARE_GATE.match(statement[start + 1]):
                    return statement, start, end
    return None, None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    spoil = parser.add_mutually_exclusive_group(required=True)
    spoil.add_argument("--remove-cluster", metavar="CLUSTER", help="for example c00")
    spoil.add_argument("--open-input", action="store_true",
                       help="take the first spare gate input off its tie net")
    spoil.add_argument("--share-below", action="store_true",
                       help="remove clusters from the last one on until the spares are under 2%%")
    spoil.add_argument("--design-tie", action="store_true",
                       help="move the first spare gate input onto a tie net of the design")
    spoil.add_argument("--overload-tie", action="store_true",
                       help="move a spare input onto another tie of its cluster, which then has 9 loads")
    spoil.add_argument("--unfix", action="store_true", help="mark the first spare cell PLACED")
    args = parser.parse_args()

    parts = read_sections(args.def_in)
    sections = {part[0]: part[1] for part in parts if not isinstance(part, str)}
    if set(sections) != {"COMPONENTS", "NETS"}:
        print(f"no COMPONENTS or NETS in {args.def_in}")
        return 1
    components = sections["COMPONENTS"]
    nets = sections["NETS"]
    masters = {s[1]: s[2] for s in components}

    if args.remove_cluster:
        removed = remove_clusters(components, nets, {args.remove_cluster})
        if not removed:
            print(f"no cells of cluster {args.remove_cluster} in {args.def_in}")
            return 1
        result = f"{len(removed)} cells of {args.remove_cluster} removed"

    elif args.share_below:
        # Spares by name; the count leaves out fill, decap and macros as the
        # check does, and ties count as cells, not spares.
        cluster_names = sorted({SPARE_CELL.match(n).group(1) for n in masters if SPARE_CELL.match(n)})
        taken = []
        while True:
            cells = [n for n, m in masters.items() if not NOT_COUNTED.match(m)]
            spares = [n for n in cells if SPARE_CELL.match(n) and "_tie_" not in n]
            if cells and 100.0 * len(spares) / len(cells) < SHARE_MIN:
                break
            if not cluster_names:
                print(f"no spare clusters left to remove in {args.def_in}")
                return 1
            cluster = cluster_names.pop()
            taken.append(cluster)
            for name in [n for n in masters if SPARE_CELL.match(n) and SPARE_CELL.match(n).group(1) == cluster]:
                del masters[name]
        remove_clusters(components, nets, set(taken))
        result = f"{len(taken)} clusters removed ({', '.join(sorted(taken))}), " \
                 f"{100.0 * len(spares) / len(cells):.2f}% of {len(cells)} cells left as spares"

    elif args.open_input or args.design_tie or args.overload_tie:
        statement, start, end = first_tied_input(nets)
        if statement is None:
            print(f"no spare gate input on a tie net in {args.def_in}")
            return 1
        group = statement[start:end + 1]
        moved = f"{group[1]}/{group[2]}"
        del statement[start:end + 1]
        if args.open_input:
            result = f"{moved} left open"
        else:
            target = None
            for other in nets:
                drivers = [other[s + 1] for s, e in connections(other)
                           if masters.get(other[s + 1], "").startswith("TIELO")]
                if not drivers or other is statement:
                    continue
                if args.design_tie and not any(SPARE_CELL.match(d) for d in drivers) \
                        and len(connections(other)) > 1:
                    target = other
                    break
                cluster = SPARE_CELL.match(statement[1]).group(1)
                if args.overload_tie and TIE_NET.match(other[1]) and other[1].startswith(f"spare_{cluster}_") \
                        and len(connections(other)) == 9:
                    target = other
                    break
            if target is None:
                print(f"no tie net to move {moved} onto in {args.def_in}")
                return 1
            target[2:2] = group
            result = f"{moved} moved onto {target[1]}, now {len(connections(target)) - 1} loads"

    else:
        for statement in components:
            if SPARE_CELL.match(statement[1]) and "FIXED" in statement:
                statement[statement.index("FIXED")] = "PLACED"
                result = f"{statement[1]} PLACED"
                break
        else:
            print(f"no FIXED spare cell in {args.def_in}")
            return 1

    write_sections(args.def_out, parts)
    print(f"{args.def_out}: {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
