#!/usr/bin/env python3
"""Nets of the routed slice that the atomic-length ECO connects to."""

import argparse
import glob
import gzip
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram", "TAPCELL", "DECAP", "FILLER")


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
    return cells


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
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)[^{]*\{((?:(?!pin\s*\().)*?)function\s*:\s*\"([^\"]+)\"",
                                   body, re.S):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs[pin.group(1)] = pin.group(3)
            functions[master] = outputs
    return functions


def simulate(cells, functions, seed, ties):
    """Random values on every register, port and macro output, and each net's value over WIDTH vectors.

    Each register in ties takes the value of another register with a few bits
    flipped, so that wide comparisons come out equal now and then.
    """
    rng = random.Random(seed)
    state = {name: rng.getrandbits(WIDTH) for name, (master, _) in cells.items() if master.startswith(SEQUENTIAL)}
    for name, source in ties.items():
        flips = MASK
        for _ in range(6):
            flips &= rng.getrandbits(WIDTH)
        state[name] = state[source] ^ flips
    drivers, outputs_of = {}, {}
    for name, (master, pins) in cells.items():
        outputs = set(functions.get(master, {}))
        if master.startswith(SEQUENTIAL):
            outputs |= {pin for pin in pins if pin in ("Q", "QN", "GCLK") or pin.startswith("rd_out")}
        outputs_of[name] = outputs
        for pin in outputs:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    value = {"1'b0": 0, "1'b1": MASK}
    for net in list(drivers):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current not in drivers:
                value[current] = rng.getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = cells[name]
            function = functions.get(master, {}).get(pin)
            if master.startswith(SEQUENTIAL) or function is None:
                state.setdefault(name, rng.getrandbits(WIDTH))
                value[current] = ~state[name] & MASK if pin == "QN" else state[name]
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in outputs_of[name]}
            waiting = [n for n in inputs.values() if n not in value]
            if waiting:
                stack.extend(waiting)
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            value[current] = eval(expression, {}, {p: value[n] for p, n in inputs.items()}) & MASK
            stack.pop()
    return state, value


def buffer_driven(cells, net):
    for master, pins in cells.values():
        if master.startswith("BUF") and pins.get("Y") == net:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    functions = read_functions(args.liberty, {master for master, _ in cells.values()})
    # The slots' check bits and domains mostly equal the returned entry's
    ties = {}
    for index in range(8):
        for bit in range(3):
            ties[f"\\u_completion.g_slot[{index}].check_q[{bit}]$_DFF_P_"] = f"\\key_rsp_upper_q[{60 + bit}]$_DFF_P_"
        for bit in range(24):
            ties[f"\\u_completion.g_slot[{index}].domain_q[{bit}]$_DFF_P_"] = f"\\key_rsp_upper_q[{32 + bit}]$_DFF_P_"
    missing = [name for name in list(ties) + list(ties.values()) if name not in cells]
    if missing:
        sys.exit(f"FAIL registers not in {args.netlist}: {' '.join(missing[:5])}")
    state, value = simulate(cells, functions, args.seed, ties)

    def register(name):
        key = f"\\{name}$_DFF_P_"
        if key not in state:
            sys.exit(f"FAIL register {name} is not in {args.netlist}")
        return state[key]

    # Slot fields selected by the returning result's slot
    slot = [register(f"key_rsp_slot_q[{bit}]") for bit in range(3)]

    def selected(field, bit):
        out = 0
        for index in range(8):
            match = MASK
            for select in range(3):
                match &= slot[select] if (index >> select) & 1 else ~slot[select] & MASK
            out |= match & register(f"u_completion.g_slot[{index}].{field}[{bit}]")
        return out

    def selected_bit(field):
        out = 0
        for index in range(8):
            match = MASK
            for select in range(3):
                match &= slot[select] if (index >> select) & 1 else ~slot[select] & MASK
            out |= match & register(f"u_completion.g_slot[{index}].{field}")
        return out

    length = [selected("length_q", bit) for bit in range(32)]
    opcode = [selected("opcode_q", bit) for bit in range(2)]

    # Release 1.1's key fault, from the returned entry and the selected slot
    upper = [register(f"key_rsp_upper_q[{bit}]") for bit in range(64)]
    check_equal, domain_equal = MASK, MASK
    for bit in range(3):
        check_equal &= ~(upper[60 + bit] ^ selected("check_q", bit)) & MASK
    for bit in range(24):
        domain_equal &= ~(upper[32 + bit] ^ selected("domain_q", bit)) & MASK
    right = 0
    for code in range(4):
        match = (opcode[0] if code & 1 else ~opcode[0]) & (opcode[1] if code & 2 else ~opcode[1]) & MASK
        right |= match & upper[56 + code]
    longer, equal = 0, MASK
    for bit in reversed(range(32)):
        longer |= equal & length[bit] & ~upper[bit] & MASK
        equal &= ~(length[bit] ^ upper[bit]) & MASK
    key_pass = upper[63] & check_equal & domain_equal & right & selected_bit("access_q") & ~longer & MASK
    fault = ~key_pass & MASK
    passes = bin(key_pass).count("1")
    print(f"key check passes in {passes} of {WIDTH} vectors")
    if passes < WIDTH // 64:
        sys.exit("FAIL too few passing vectors to tell the key fault apart")

    nets_by_value = {}
    for net, bits in value.items():
        nets_by_value.setdefault(bits, []).append(net)

    def only(label, bits):
        nets = nets_by_value.get(bits, [])
        if len(nets) != 1:
            sys.exit(f"FAIL {label}: {len(nets)} nets match ({' '.join(nets[:5])})")
        print(f"found {label}: {nets[0]}")
        return nets[0]

    length_nets = [only(f"length[{bit}]", length[bit]) for bit in range(32)]
    opcode_nets = [only(f"opcode[{bit}]", opcode[bit]) for bit in range(2)]
    # The fault reaches the slots through a buffer: take the net ahead of it
    roots = [net for net in nets_by_value.get(fault, []) if not buffer_driven(cells, net)]
    nets_by_value[fault] = roots
    fault_net = only("key fault", fault)

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco/atomic_nets.py from {args.netlist}\n")
        out.write("set atomic_length_nets {%s}\n" % " ".join(length_nets))
        out.write("set atomic_opcode_nets {%s}\n" % " ".join(opcode_nets))
        out.write(f"set atomic_fault_net {fault_net}\n")


if __name__ == "__main__":
    main()
