#!/usr/bin/env python3
# ============================================================================
# reset_registers.py : registers with a reset value, from the elaborated RTL
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr"}
PASS_TYPES = {"$buf", "$pos"}
INVERT_TYPES = {"$not", "$logic_not"}


# ----------------------------------------------------------------------------
# Source copy for elaboration
# ----------------------------------------------------------------------------

# The elaborating front end takes no concurrent assertion whose disable
# condition uses a case inequality, so the copy drops every concurrent
# assertion and keeps the line count for its messages.
def strip_assertions(text):
    pattern = re.compile(r"\bassert\s+property\s*\(")
    parts = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            parts.append(text[position:])
            return "".join(parts)
        parts.append(text[position:match.start()])
        index = match.end()
        depth = 1
        while depth:
            if index >= len(text):
                raise SystemExit(f"unbalanced assertion at offset {match.start()}")
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        end = text.index(";", index) + 1
        parts.append("\n" * text.count("\n", match.start(), end))
        position = end


def copy_sources(out_dir, files):
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    for name in files:
        source = pathlib.Path(name)
        (out / source.name).write_text(strip_assertions(source.read_text()))


# ----------------------------------------------------------------------------
# Three-valued evaluation of the flat netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.fixed = {}
        self.cache = {}

    def parameter(self, cell, name, default=0):
        value = cell["parameters"].get(name, default)
        return int(value, 2) if isinstance(value, str) else int(value)

    def bit(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        if not isinstance(bit, int):
            return None
        if bit in self.fixed:
            return self.fixed[bit]
        if bit not in self.driver:
            return None
        name, port = self.driver[bit]
        outputs = self.cell_outputs(name)
        if outputs is None or port not in outputs:
            return None
        index = self.cells[name]["connections"][port].index(bit)
        return outputs[port][index]

    def vector(self, bits):
        return [self.bit(bit) for bit in bits]

    def extend(self, cell, port, width):
        values = self.vector(cell["connections"][port])
        signed = self.parameter(cell, f"{port}_SIGNED")
        fill = values[-1] if signed and values else 0
        return (values + [fill] * width)[:width]

    # Registers, memories, library cells and operators not handled here give
    # unknown outputs, so a register is listed only where its reset value
    # follows from the reset pins alone.
    def cell_outputs(self, name):
        if name in self.cache:
            return self.cache[name]
        self.cache[name] = None
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        result = None
        if kind in FLOP_TYPES or not kind.startswith("$") or kind.startswith("$mem"):
            result = None
        elif kind in PASS_TYPES:
            result = {"Y": self.extend(cell, "A", len(connections["Y"]))}
        elif kind == "$not":
            result = {"Y": [None if v is None else 1 - v for v in self.extend(cell, "A", len(connections["Y"]))]}
        elif kind in ("$and", "$or", "$xor", "$xnor"):
            width = len(connections["Y"])
            result = {"Y": [bitwise(kind, a, b) for a, b in
                            zip(self.extend(cell, "A", width), self.extend(cell, "B", width))]}
        elif kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not"):
            value = reduce(kind, self.vector(connections["A"]))
            result = {"Y": [value] + [0] * (len(connections["Y"]) - 1)}
        elif kind in ("$logic_and", "$logic_or"):
            a = reduce("$reduce_bool", self.vector(connections["A"]))
            b = reduce("$reduce_bool", self.vector(connections["B"]))
            value = bitwise("$and" if kind == "$logic_and" else "$or", a, b)
            result = {"Y": [value] + [0] * (len(connections["Y"]) - 1)}
        elif kind in ("$eq", "$ne", "$eqx", "$nex"):
            width = max(len(connections["A"]), len(connections["B"]))
            pairs = list(zip(self.extend(cell, "A", width), self.extend(cell, "B", width)))
            if any(a is not None and b is not None and a != b for a, b in pairs):
                equal = 0
            elif all(a is not None and b is not None for a, b in pairs):
                equal = 1
            else:
                equal = None
            value = equal if kind in ("$eq", "$eqx") or equal is None else 1 - equal
            result = {"Y": [value] + [0] * (len(connections["Y"]) - 1)}
        elif kind == "$mux":
            select = self.bit(connections["S"][0])
            a = self.vector(connections["A"])
            b = self.vector(connections["B"])
            result = {"Y": a if select == 0 else b if select == 1 else merge([a, b])}
        elif kind == "$bwmux":
            a = self.vector(connections["A"])
            b = self.vector(connections["B"])
            s = self.vector(connections["S"])
            result = {"Y": [x if v == 0 else y if v == 1 else merge([[x], [y]])[0]
                            for x, y, v in zip(a, b, s)]}
        elif kind == "$pmux":
            width = len(connections["A"])
            a = self.vector(connections["A"])
            b = self.vector(connections["B"])
            cases = [b[i * width:(i + 1) * width] for i in range(len(connections["S"]))]
            selects = self.vector(connections["S"])
            if all(v == 0 for v in selects):
                result = {"Y": a}
            elif selects.count(1) == 1 and all(v is not None for v in selects):
                result = {"Y": cases[selects.index(1)]}
            elif 1 in selects:
                result = {"Y": [None] * width}
            else:
                result = {"Y": merge([a] + [c for c, v in zip(cases, selects) if v is None])}
        self.cache[name] = result
        return result


def bitwise(kind, a, b):
    if kind == "$and":
        if a == 0 or b == 0:
            return 0
        return 1 if a == 1 and b == 1 else None
    if kind == "$or":
        if a == 1 or b == 1:
            return 1
        return 0 if a == 0 and b == 0 else None
    if a is None or b is None:
        return None
    value = a ^ b
    return value if kind == "$xor" else 1 - value


def reduce(kind, values):
    if kind == "$reduce_and":
        if 0 in values:
            return 0
        return 1 if all(v == 1 for v in values) else None
    if 1 in values:
        found = 1
    elif all(v == 0 for v in values):
        found = 0
    else:
        found = None
    if kind == "$logic_not":
        return None if found is None else 1 - found
    return found


def merge(candidates):
    merged = []
    for values in zip(*candidates):
        first = values[0]
        merged.append(first if first is not None and all(v == first for v in values) else None)
    return merged


# ----------------------------------------------------------------------------
# Reset network and register list
# ----------------------------------------------------------------------------

# The reset network is each reset pin held at its asserted level, carried
# through buffers, inverters and plain register stages such as the
# synchronizers. Its registers hold their reset only by sampling it.
def reset_network(netlist, pins):
    for pin, level in pins:
        if pin not in netlist.ports:
            raise SystemExit(f"no reset port {pin} at the top")
        for bit in netlist.ports[pin]["bits"]:
            netlist.fixed[bit] = level
    network_flops = set()
    changed = True
    while changed:
        changed = False
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in PASS_TYPES | INVERT_TYPES:
                inputs, outputs = connections["A"], connections["Y"]
            elif kind == "$dff":
                inputs, outputs = connections["D"], connections["Q"]
            else:
                continue
            if any(isinstance(b, int) and b in netlist.fixed for b in outputs):
                continue
            if not all(isinstance(b, int) and b in netlist.fixed for b in inputs):
                continue
            values = [netlist.fixed[b] for b in inputs]
            if kind == "$not":
                values = [1 - v for v in values]
            elif kind == "$logic_not":
                values = [0 if any(values) else 1] + [0] * (len(outputs) - 1)
            values = (values + [0] * len(outputs))[:len(outputs)]
            for bit, value in zip(outputs, values):
                if isinstance(bit, int):
                    netlist.fixed[bit] = value
            if kind == "$dff":
                network_flops.add(name)
            changed = True
    netlist.cache.clear()
    return network_flops


def register_name(netlist, name, bits):
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    for candidate, net in netlist.netnames.items():
        if not net["hide_name"] and bits[0] in net["bits"]:
            return candidate
    raise SystemExit(f"register cell {name} has no named output")


def next_values(netlist, pins):
    netlist.fixed = {}
    netlist.cache = {}
    network_flops = reset_network(netlist, pins)
    values = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in FLOP_TYPES or name in network_flops:
            continue
        if kind != "$dff":
            raise SystemExit(f"register {name} is a {kind}; the list reads plain registers only")
        values[name] = netlist.vector(cell["connections"]["D"])
    return values


# A register bit has a reset value where the asserted resets decide its next
# value and the released ones do not. Bits that are constant either way are
# left out.
def list_registers(netlist, pins):
    asserted = next_values(netlist, pins)
    released = next_values(netlist, [(pin, 1 - level) for pin, level in pins])
    registers = {}
    for name, d_values in asserted.items():
        cell = netlist.cells[name]
        q_bits = cell["connections"]["Q"]
        reset_bits = [bit for bit, value, free in zip(q_bits, d_values, released.get(name, []))
                      if value is not None and value != free and isinstance(bit, int)]
        if not reset_bits:
            continue
        path = register_name(netlist, name, q_bits)
        if "$" in path:
            raise SystemExit(f"register {path} has no name that a testbench can reach")

        # A member or element of a packed variable is checked within the
        # whole variable.
        while path not in netlist.netnames and re.search(r"(\.\w+|\[\d+(:\d+)?\])$", path):
            path = re.sub(r"(\.\w+|\[\d+(:\d+)?\])$", "", path)
        net = netlist.netnames.get(path)
        if net is None or not all(bit in net["bits"] for bit in reset_bits):
            raise SystemExit(f"register cell {name} has no named signal that holds its bits")
        positions = registers.setdefault(path, (len(net["bits"]), set()))[1]
        for bit in reset_bits:
            positions.add(net["bits"].index(bit))
    return registers


def write_outputs(registers, list_path, checks_path, scope):
    with open(list_path, "w") as listing:
        for path in sorted(registers):
            width, positions = registers[path]
            mask = sum(1 << p for p in positions)
            listing.write(f"{path:70s} {width:5d} {len(positions):5d} {mask:x}\n")
    with open(checks_path, "w") as checks:
        for path in sorted(registers):
            width, positions = registers[path]
            signal = f"{scope}.{path}"
            if len(positions) == width:
                value = f"$isunknown({signal})"
            else:
                mask = sum(1 << p for p in positions)
                value = f"$isunknown({signal} & {width}'h{mask:x})"
            checks.write(f'check_register("{path}", {value}, when);\n')


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="registers with a reset value")
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("copy", help="copy sources for elaboration")
    copy.add_argument("out_dir")
    copy.add_argument("files", nargs="+")
    listing = commands.add_parser("list", help="list registers from a flat netlist")
    listing.add_argument("netlist", help="flat design written as JSON")
    listing.add_argument("--top", required=True)
    listing.add_argument("--reset", action="append", required=True,
                         help="reset pin and asserted level, as name:0 or name:1")
    listing.add_argument("--scope", default="dut")
    listing.add_argument("--list", required=True)
    listing.add_argument("--checks", required=True)
    args = parser.parse_args()

    if args.command == "copy":
        copy_sources(args.out_dir, args.files)
        return 0

    design = json.load(open(args.netlist))
    if args.top not in design["modules"]:
        raise SystemExit(f"no module {args.top} in {args.netlist}")
    netlist = Netlist(design["modules"][args.top])
    sys.setrecursionlimit(200000)
    pins = []
    for entry in args.reset:
        pin, _, level = entry.partition(":")
        pins.append((pin, int(level)))
    registers = list_registers(netlist, pins)
    if not registers:
        raise SystemExit("no register with a reset value found")
    write_outputs(registers, args.list, args.checks, args.scope)
    bits = sum(len(p) for _, p in registers.values())
    print(f"{len(registers)} registers, {bits} bits with a reset value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
