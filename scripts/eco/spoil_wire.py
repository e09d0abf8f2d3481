#!/usr/bin/env python3
"""A copy of a DEF with the first wire segment of one net moved by three tracks, for the checks' bad cases."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spoil_wire.py DEF NET")
path, net = sys.argv[1:]
text = open(path).read()
start = text.index(f"\n    - {net} ")
end = text.index(";", start)
entry = text[start:end]
match = re.search(r"(NEW|ROUTED) (M\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", entry)
if not match:
    sys.exit(f"spoil_wire.py: no wire segment in {net}")
keyword, layer, x, y, x2, y2 = match.groups()
shift = 108
moved = f"{keyword} {layer} ( {int(x) + shift} {y} ) ( {x2 if x2 == '*' else int(x2) + shift} {y2} )"
sys.stdout.write(text[:start] + entry[:match.start()] + moved + entry[match.end():] + text[end:])
