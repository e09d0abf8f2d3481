#!/usr/bin/env python3
"""Changed logic cones of a level: a released netlist against a resynthesised one.

Both netlists are simulated on the same random register states, ports and
macro outputs, matched by name, and every comparison point (register data and
enable inputs, clock-gate enables, macro and block inputs, output ports) is
compared. With --trace, the gates that drive a net are listed down to
registers and ports.
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import re
import sys

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram", "spp_slice")
PHYSICAL = ("TAPCELL", "DECAP", "FILLER", "FILLCELL")
STATE_OUTPUTS = {"Q", "QN", "GCLK"}
# Inputs held in functional mode
HELD = {"scan_en": 0, "test_mode": 0}
SKIPPED_PINS = {"CLK", "SE", "SI", "clk", "SE_i"}
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class InputError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        raise InputError(f"{path}: no module")
    module = text[start:]
    header = re.match(r"module\s+(\S+)\s*\((.*?)\);", module, re.S)
    ports = {"input": [], "output": []}
    for kind in ports:
        for match in re.finditer(rf"^\s*{kind}\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", module, re.M):
            rng, name = match.groups()
            if rng:
                high, low = map(int, re.findall(r"\d+", rng))
                ports[kind] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports[kind].append(name)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", module, re.M):
        target, source = match.groups()
        assigns[target.lstrip("\\")] = source.lstrip("\\")
    if not cells:
        raise InputError(f"{path}: no cells")
    return header.group(1) if header else "?", ports, cells, assigns


def read_functions(lib_dir, masters):
    functions = {}
    for path in sorted(glob.glob(f"{lib_dir}/*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            master = match.group(1)
            if master not in masters or master in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{((?:(?!\bpin\s*\().)*)", body, re.S):
                block = pin.group(2)
                if re.search(r"direction\s*:\s*\"?output", block):
                    function = re.search(r"function\s*:\s*\"([^\"]+)\"", block)
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions[master] = outputs
    return functions


def seeded(name, width, salt):
    """Random bits of a named source, the same in both netlists."""
    digest = hashlib.shake_256(f"{salt}/{name}".encode()).digest(width // 8)
    return int.from_bytes(digest, "little")


class Netlist:
    def __init__(self, path, lib_dir, width, salt):
        self.path = path
        self.top, self.ports, self.cells, self.assigns = read_netlist(path)
        masters = {master for master, _ in self.cells.values()}
        self.functions = read_functions(lib_dir, masters)
        self.width = width
        self.mask = (1 << width) - 1
        self.salt = salt
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith(PHYSICAL):
                continue
            outputs = set(self.functions.get(master, {})) if not master.startswith(SEQUENTIAL) else set()
            if master.startswith(SEQUENTIAL):
                outputs = {pin for pin in pins if pin in STATE_OUTPUTS or self.is_box_output(master, pin)}
            for pin in outputs:
                if pin in pins and pins[pin]:
                    self.drivers[pins[pin]] = (name, pin)
        self.values = {}

    def is_box_output(self, master, pin):
        known = self.functions.get(master)
        if known is not None and pin in known:
            return True
        return master.startswith(("fakeram", "spp_slice")) and pin in self.box_outputs.get(master, set())

    box_outputs = {}

    def register_name(self, cell):
        return re.sub(r"\$_[A-Z_]+_$", "", cell)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, waiting = self.evaluate(current)
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = result & self.mask
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return self.mask, []
        if net in self.assigns:
            source = self.assigns[net]
            if source not in self.values:
                return 0, [source]
            return self.values[source], []
        if net in self.drivers:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if master.startswith(SEQUENTIAL):
                if master.startswith("ICG"):
                    return seeded(f"gclk:{self.register_name(name)}", self.width, self.salt), []
                if pin in ("Q", "QN"):
                    state = seeded(f"reg:{self.register_name(name)}", self.width, self.salt)
                    return (~state if pin == "QN" else state), []
                return seeded(f"box:{name}/{pin}", self.width, self.salt), []
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise InputError(f"{self.path}: no function for {master}/{pin}")
            outputs = set(self.functions[master])
            inputs = {p: n for p, n in pins.items() if p not in outputs}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                return 0, waiting
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
            expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope.update(MASK=self.mask, ZERO=0)
            return eval(expression, {}, scope), []
        port = net
        if port in HELD:
            return (self.mask if HELD[port] else 0), []
        return seeded(f"port:{port}", self.width, self.salt), []

    def points(self):
        """Comparison points: name -> net."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if not master.startswith(SEQUENTIAL) or name.startswith("spare_"):
                continue
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in ("scan_in", "scan_out"):
                    continue
                if not net or pin in SKIPPED_PINS or pin in STATE_OUTPUTS:
                    continue
                if self.is_box_output(master, pin):
                    continue
                if master.startswith(("SDF", "DFF")) and pin != "D":
                    continue
                if master.startswith("ICG") and pin != "ENA":
                    continue
                key = self.register_name(name) if master.startswith(("SDF", "DFF")) else f"{name}/{pin}"
                result[key] = net
        for port in self.ports["output"]:
            if not port.startswith("scan_out"):
                result[f"port:{port}"] = port
        return result

    def trace(self, net, depth, indent=0, seen=None):
        seen = set() if seen is None else seen
        pad = "  " * indent
        if net in self.assigns:
            print(f"{pad}{net} = {self.assigns[net]}")
            self.trace(self.assigns[net], depth, indent + 1, seen)
            return
        if net not in self.drivers:
            print(f"{pad}{net} <- port")
            return
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if master.startswith(SEQUENTIAL):
            print(f"{pad}{net} <- {name}/{pin} [{KIT_SUFFIX.sub('', master)}]")
            return
        function = self.functions.get(master, {}).get(pin)
        inputs = {p: n for p, n in pins.items() if p not in self.functions.get(master, {})}
        joined = " ".join(f"{p}={n}" for p, n in sorted(inputs.items()))
        again = " (above)" if name in seen else ""
        print(f"{pad}{net} <- {name} {KIT_SUFFIX.sub('', master)} {pin}={function} {joined}{again}")
        if name in seen or depth <= 0:
            return
        seen.add(name)
        for p, n in sorted(inputs.items()):
            self.trace(n, depth - 1, indent + 1, seen)


def read_box_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--new", help="netlist synthesised from the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or block, for its outputs")
    parser.add_argument("--vectors", type=int, default=1 << 16)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--trace", action="append", default=[], help="net of the released netlist to trace")
    parser.add_argument("--trace-new", action="append", default=[], help="net of the new netlist to trace")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--loads", action="append", default=[], help="net of the released netlist whose loads are listed")
    parser.add_argument("--expect", help="file of the groups of points that must differ, one pattern a line")
    parser.add_argument("--equal", action="store_true", help="no point may differ")
    args = parser.parse_args()

    try:
        Netlist.box_outputs = read_box_pins(args.lef)
        released = Netlist(args.released, args.liberty, args.vectors, "seed0")
        for net in args.trace:
            released.trace(net, args.depth)
        for net in args.loads:
            for name, (master, pins) in sorted(released.cells.items()):
                for pin, other in pins.items():
                    if other == net and released.drivers.get(net) != (name, pin):
                        print(f"{net} -> {name}/{pin} {KIT_SUFFIX.sub('', master)}")
        if not args.new:
            return 0
        new = Netlist(args.new, args.liberty, args.vectors, "seed0")
        for net in args.trace_new:
            new.trace(net, args.depth)
        old_points, new_points = released.points(), new.points()
        only_old = sorted(set(old_points) - set(new_points))
        only_new = sorted(set(new_points) - set(old_points))
        for point in only_old:
            print(f"only in released: {point}")
        for point in only_new:
            print(f"only in new: {point}")
        differ = {}
        for seed in range(args.seeds):
            for netlist in (released, new):
                netlist.salt = f"seed{seed}"
                netlist.values = {}
            for point in sorted(set(old_points) & set(new_points)):
                change = released.value(old_points[point]) ^ new.value(new_points[point])
                if change:
                    differ[point] = differ.get(point, 0) + bin(change).count("1")
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    compared = len(set(old_points) & set(new_points))
    print(f"points compared: {compared}, {args.seeds} x {args.vectors} vectors")
    for point, count in sorted(differ.items()):
        print(f"differs: {point} ({count} vectors)")
    print(f"points that differ: {len(differ)}")
    if only_old or only_new:
        print("FAIL the two netlists do not have the same comparison points")
        return 1
    if args.equal:
        if differ:
            print(f"FAIL {len(differ)} points differ where none may")
            return 1
        print("PASS no point differs")
    if args.expect:
        patterns = [line.split("#")[0].strip() for line in open(args.expect)]
        patterns = [pattern for pattern in patterns if pattern]
        unmatched = [pattern for pattern in patterns if not any(fnmatch.fnmatchcase(point, pattern) for point in differ)]
        extra = sorted(point for point in differ if not any(fnmatch.fnmatchcase(point, pattern) for pattern in patterns))
        for pattern in unmatched:
            print(f"FAIL expected to differ, equal: {pattern}")
        for point in extra:
            print(f"FAIL differs, not expected: {point}")
        if unmatched or extra:
            return 1
        print(f"PASS the points that differ are exactly those of the {len(patterns)} expected groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
