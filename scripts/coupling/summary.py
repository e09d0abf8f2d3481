#!/usr/bin/env python3
"""Table of the coupling sessions; exits 1 unless every session ran and no slack with coupling is negative."""

import sys


def main():
    failed = False
    worst = []
    split = []
    ends = {}
    endpoints = {}
    nets = {}
    notes = []
    for path in sys.argv[1:]:
        try:
            lines = open(path).read().split("\n")
        except OSError:
            print("missing %s" % path)
            failed = True
            continue
        lines = [line for line in lines if line.strip()]
        if not lines or lines[-1] != "PASS":
            failed = True
            print("%s: %s" % (path, lines[-1] if lines else "empty"))
        for line in lines:
            words = line.split()
            kind, tag = words[0], tuple(words[1:5])
            if kind == "worst":
                worst.append((tag, words[5:]))
            elif kind == "coupled_end":
                ends[tag] = words[5:]
            elif kind == "split":
                split.append((tag, words[5:]))
            elif kind == "endpoint":
                endpoints.setdefault(tag, []).append((words[5], words[6:9]))
            elif kind == "net":
                nets.setdefault(tag, []).append((words[5], words[6:9]))
            elif kind in ("unannotated", "reread", "probe"):
                notes.append(line)

    # Worst slack of each session, in ps
    print("%-6s %-8s %-5s %-6s %10s %10s %8s %10s  %s" % (
        "level", "mode", "corner", "check", "extracted", "coupled", "change", "split", "worst path with coupling"))
    splits = {tag: values for tag, values in split}
    for tag, values in worst:
        level, mode, corner, check = tag
        base, coupled, change = values[:3]
        path = " -> ".join(values[3:5])
        bound = splits.get(tag, ["-", "-"])[1]
        mark = " FAIL" if coupled == "none" or float(coupled) < 0 else ""
        print("%-6s %-8s %-5s %-6s %10s %10s %8s %10s  %s%s" % (
            level, mode, corner, check, base, coupled, change, bound, path, mark))
        if tag in ends:
            print("%35s that endpoint as extracted %s" % ("", ends[tag][1]))

    # Endpoints that were worst as extracted, by change
    for tag, rows in endpoints.items():
        if tag[1] != "func":
            continue
        print("\n%s: worst endpoints as extracted" % " ".join(tag))
        for name, (base, coupled, change) in rows[:5]:
            print("  %8s %8s %7s  %s" % (base, coupled, change, name))
        largest = min(rows, key=lambda row: float(row[1][2]))
        print("  largest change among them: %s ps at %s" % (largest[1][2], largest[0]))

    # Nets over the slices or beside the bands
    for tag, rows in nets.items():
        if tag[1] != "func":
            continue
        timed = [row for row in rows if row[1][2] != "-"]
        print("\n%s: %d nets, %d timed" % (" ".join(tag), len(rows), len(timed)))
        if not timed:
            continue
        for name, (base, coupled, change) in sorted(timed, key=lambda row: float(row[1][1]))[:5]:
            print("  %8s %8s %7s  %s" % (base, coupled, change, name))
        largest = min(timed, key=lambda row: float(row[1][2]))
        print("  largest change: %s ps on %s" % (largest[1][2], largest[0]))
        negative = [row for row in timed if float(row[1][1]) < 0]
        if negative:
            failed = True
            print("  %d nets with negative slack with coupling FAIL" % len(negative))

    print()
    for note in notes:
        print(note)
    print("\ncoupling: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
