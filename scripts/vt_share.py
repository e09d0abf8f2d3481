#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, against a ceiling."""
import argparse
import re
import sys

# ASAP7 cell names end in _ASAP7_75t_ and a Vt letter: L (LVT), R (RVT), SL (SLVT), SRAM.
CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM))\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.IGNORECASE)
# Spare cells and their ties are left out of the share.
SPARE = re.compile(r"^\\?spare_")


def count(path):
    counts = {}
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("COMPONENTS")
        end = text.find("END COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"{path}: no COMPONENTS section")
        text = text[start:end]
        pattern = re.compile(r"^\s*-\s+(?P<inst>\S+)\s+(?P<cell>\S+)", re.MULTILINE)
    else:
        pattern = re.compile(r"^\s*(?P<cell>[A-Za-z0-9_]+)\s+(?:#\(.*?\)\s*)?(?P<inst>[\\A-Za-z_][^\s(]*)\s*\(",
                             re.MULTILINE)
    spares = 0
    for match in pattern.finditer(text):
        name = match.group("cell")
        cell = CELL.fullmatch(name)
        if not cell or PHYSICAL.match(name):
            continue
        if SPARE.match(match.group("inst")):
            spares += 1
            continue
        counts[cell.group(2)] = counts.get(cell.group(2), 0) + 1
    return counts, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--max", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts, spares = count(args.design)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {args.design}: no ASAP7 standard cells found")
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    flavours = " ".join(f"{key}={value}" for key, value in sorted(counts.items()))
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} {args.design}: SLVT {share:.1f}% of {total} cells (at most {args.max:g}%), {flavours}, {spares} spare cells left out")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
