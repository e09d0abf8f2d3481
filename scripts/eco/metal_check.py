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
    text = open(prefix if prefix.endswith(".rpt") else f"{prefix}_drc.rpt").read()
    found = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?) on Layer (\S+)", text)
    if text.count("violation type:") != len(found):
        raise ValueError(f"{prefix}_drc.rpt: {text.count('violation type:')} violations, {len(found)} read")
    return [(kind, " ".join(sorted(sources.split())), box, layer) for kind, sources, box, layer in found]


NDR_WARNING = re.compile(r"DRT-9801\] Metal lies inside the spacing of a non-default rule at (\d+) place")


def ndr_places(path):
    """Places where metal lies inside a non-default rule's spacing, from a check's log."""
    text = open(path).read()
    if "drt::check_drc" not in text and "check_drc" not in text:
        raise ValueError(f"{path}: no rule check in the log")
    return sum(int(count) for count in NDR_WARNING.findall(text))


def scratch_faults(report, routed):
    """Violations of the scratch session that involve a routed net."""
    faults = []
    for kind, sources, box, layer in read_violations(report):
        nets = {source[4:] for source in sources.split() if source.startswith("net:")}
        if nets & routed:
            faults.append(f"{kind} on {layer} at {box} ({sources})")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="prefix of the released layout's check files")
    parser.add_argument("--changed", required=True, help="prefix of the changed layout's check files")
    parser.add_argument("--released-log", required=True, help="log of the released layout's check")
    parser.add_argument("--changed-log", required=True, help="log of the changed layout's check")
    parser.add_argument("--scratch", help="prefix of the scratch session's rule report (PREFIX_drc.rpt)")
    parser.add_argument("--routed", help="file of the nets routed in the scratch session")
    args = parser.parse_args()
    try:
        released, changed = read_summary(args.released), read_summary(args.changed)
        old, new = read_violations(args.released), read_violations(args.changed)
        old_ndr, new_ndr = ndr_places(args.released_log), ndr_places(args.changed_log)
        scratch = []
        if args.scratch:
            routed = {line.strip() for line in open(args.routed) if line.strip()}
            scratch = scratch_faults(args.scratch, routed)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    failed = False
    print(f"metal inside a non-default rule's spacing: released {old_ndr}, changed {new_ndr} places")
    if new_ndr > old_ndr:
        print("FAIL the change puts metal inside a non-default rule's spacing")
        failed = True
    if args.scratch:
        print(f"scratch session: {len(scratch)} violations on the routed nets")
        for fault in scratch:
            print(f"FAIL scratch violation of a routed net: {fault}")
            failed = True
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
