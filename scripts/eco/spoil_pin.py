#!/usr/bin/env python3
"""A copy of a netlist with one instance pin moved to another net, for the cone comparison's bad case."""

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: spoil_pin.py NETLIST INSTANCE PIN NET")
path, inst, pin, net = sys.argv[1:]
text = open(path).read()
match = re.search(rf"\s{re.escape(inst)}\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"spoil_pin.py: no instance {inst}")
body = match.group(1)
changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body)
if count != 1 or changed == body:
    sys.exit(f"spoil_pin.py: {inst}/{pin} not found once, or already on {net}")
sys.stdout.write(text[:match.start(1)] + changed + text[match.end(1):])
