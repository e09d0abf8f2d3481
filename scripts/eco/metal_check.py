#!/usr/bin/env python3
"""Wiring faults and rule violations of a changed layout against the released one, in the same area."""

import argparse
import re
import sys


def read_summary(prefix):
    values = {}
    for line in open(f"{prefix}_summary.txt"):
        words = line.split()
        if words[:2] == ["wiring", "faults"]:
            values["wiring"] = int(words[2])
        elif words[:1] == ["area"]:
            values["area"] = " ".join(words[1:])
        else:
            raise ValueError(f"{prefix}_summary.txt: unread line: {line.strip()}")
    if set(values) != {"wiring", "area"}:
        raise ValueError(f"{prefix}_summary.txt: incomplete")
    return values


def read_violations(prefix):
    text = open(f"{prefix}_drc.rpt").read()
    found = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?) on Layer (\S+)", text)
    if text.count("violation type:") != len(found):
        raise ValueError(f"{prefix}_drc.rpt: {text.count('violation type:')} violations, {len(found)} read")
    return [(kind, " ".join(sorted(sources.split())), box, layer) for kind, sources, box, layer in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="prefix of the released layout's check files")
    parser.add_argument("--changed", required=True, help="prefix of the changed layout's check files")
    args = parser.parse_args()
    try:
        released, changed = read_summary(args.released), read_summary(args.changed)
        old, new = read_violations(args.released), read_violations(args.changed)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    failed = False
    if released["area"] != changed["area"]:
        print(f"FAIL the two checks cover other areas: {released['area']} and {changed['area']}")
        failed = True
    print(f"area of the change: {changed['area']} (dbu)")
    print(f"wiring faults: released {released['wiring']}, changed {changed['wiring']}")
    if changed["wiring"] > released["wiring"]:
        print("FAIL the change adds wiring faults")
        failed = True
    added = [violation for violation in new if violation not in old]
    print(f"rule violations in the area: released {len(old)}, changed {len(new)}, new {len(added)}")
    for kind, sources, box, layer in added:
        print(f"FAIL new violation: {kind} on {layer} at {box} ({sources})")
        failed = True
    if not failed:
        print("PASS no wiring fault or rule violation is added in the area of the change")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
