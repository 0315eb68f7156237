# ============================================================================
# chains.py : scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import pathlib
import re
import sys
from dataclasses import dataclass, field

# pass-through cells on a scan path, by master name prefix
BUFFER_PREFIXES   = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
CLOCK_GATE_PREFIX = "ICG"
SCAN_FLOP_PREFIX  = "SDF"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_][A-Za-z0-9_]*)")


# ============================================================================
# Netlist model
# ============================================================================

@dataclass
class Instance:
    name:   str
    master: str
    pins:   dict = field(default_factory=dict)


@dataclass
class Module:
    name:      str
    ports:     dict = field(default_factory=dict)
    vectors:   dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases:   list = field(default_factory=list)


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Cell and macro pin directions
# ----------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            header, _, body = match.group(2).partition(";")
            for declaration in ANSI_PORT.finditer(header):
                pins[declaration.group(5)] = declaration.group(1)
            if pins:
                continue
            for declaration in PORT_DECLARATION.finditer(body):
                for name in declaration.group(5).split(","):
                    if re.fullmatch(r"[A-Za-z_]\w*", name.strip()):
                        pins[name.strip()] = declaration.group(1)
    return directions


# ----------------------------------------------------------------------------
# Structural netlist parser
# ----------------------------------------------------------------------------

class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            if self.position > len(self.tokens):
                raise SyntaxError("end of file inside a statement")

    def identifier(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range_bits(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # one expression as a list of bit nets, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.peek()
        if re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+", token):
            self.take()
            width, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
            return [f"1'b{digit}" for digit in digits.rjust(int(width), "0")[-int(width):]]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return bits_of(name, index, low)
            self.take("]")
            return [f"{name}[{index}]"]
        if name in module.vectors:
            return bits_of(name, *module.vectors[name])
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.skip_statement()
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range_bits()
                while True:
                    name = self.identifier()
                    if span:
                        module.vectors[name] = span
                    if token != "wire":
                        for bit in (bits_of(name, *span) if span else [name]):
                            module.ports[bit] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += list(zip(left, right))
            else:
                master = self.identifier()
                instance = Instance(self.identifier(), master)
                self.take("(")
                while self.peek() == ".":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek():
            if self.peek() == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


# ============================================================================
# Connectivity
# ============================================================================

class Netlist:
    def __init__(self, module, directions, modules):
        self.module = module
        self.directions = directions
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.instance_pins = {}
        for instance in module.instances:
            for pin, bit_net in self.pin_bits(instance).items():
                net = self.find(bit_net)
                self.instance_pins[(instance.name, pin)] = net
                if self.direction(instance.master, pin) == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.output_ports = {}
        self.input_ports = {}
        for port, kind in module.ports.items():
            ports = self.output_ports if kind == "output" else self.input_ports
            ports.setdefault(self.find(port), []).append(port)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return self.directions.get(master, {}).get(base, "input")

    # pin bits of an instance, keyed by pin bit name
    def pin_bits(self, instance):
        result = {}
        submodule = self.modules.get(instance.master)
        for pin, nets in instance.pins.items():
            if submodule is not None and pin in submodule.vectors:
                for bit, net in zip(bits_of(pin, *submodule.vectors[pin]), nets):
                    result[bit] = net
            elif len(nets) == 1:
                result[pin] = nets[0]
            elif len(nets) > 1:
                width = len(nets)
                for bit, net in zip(bits_of(pin, width - 1, 0), nets):
                    result[bit] = net
        return result

    def net_of(self, instance, pin):
        return self.instance_pins.get((instance.name, pin))

    def port_loads(self, net):
        return self.output_ports.get(net, [])

    # the input port behind a clock pin, through buffers, inverters and gates
    def clock_root(self, net):
        for _ in range(256):
            if net is None:
                return None
            if net in self.input_ports:
                return self.input_ports[net][0]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, _ = driver
            if instance.master.startswith(CLOCK_GATE_PREFIX):
                net = self.net_of(instance, "CLK")
            elif instance.master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                net = self.net_of(instance, "A")
            else:
                return None
        return None


# ============================================================================
# Chain tracing
# ============================================================================

@dataclass
class Chain:
    scan_in:  str
    scan_out: str  = ""
    stages:   int  = 0
    inverted: int  = 0
    clocks:   set  = field(default_factory=set)
    error:    str  = ""
    flops:    list = field(default_factory=list)
    blocks:   list = field(default_factory=list)
    path:     list = field(default_factory=list)


class Tracer:
    def __init__(self, netlist, summaries):
        self.netlist = netlist
        self.summaries = summaries

    # scan sinks reachable from a net through buffers and inverters
    def sinks(self, net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port in self.netlist.port_loads(net):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for instance, pin in self.netlist.loads.get(net, []):
            master = instance.master
            if master.startswith(SCAN_FLOP_PREFIX) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif master in self.summaries and pin in self.summaries[master]:
                found.append(("block", (instance, pin), inverted))
            elif master.startswith(BUFFER_PREFIXES) and pin == "A":
                found += self.sinks(self.netlist.net_of(instance, "Y"), inverted, seen)
            elif master.startswith(INVERTER_PREFIXES) and pin == "A":
                found += self.sinks(self.netlist.net_of(instance, "Y"), inverted ^ 1, seen)
        return found

    def trace(self, port):
        chain = Chain(port)
        net = self.netlist.find(port)
        inverted = 0
        visited = set()
        while True:
            sinks = self.sinks(net, inverted, set())
            if len(sinks) != 1:
                where = f"after {chain.stages} stages" if chain.stages else "at the input"
                what = "no scan load" if not sinks else f"{len(sinks)} scan loads"
                chain.error = f"{what} {where}"
                return chain
            kind, target, inverted = sinks[0]
            if kind == "port":
                chain.scan_out = target
                chain.inverted = inverted
                return chain
            if kind == "flop":
                if target.name in visited:
                    chain.error = f"loop at {target.name}"
                    return chain
                visited.add(target.name)
                chain.stages += 1
                chain.flops.append(target.name)
                chain.path.append((target.name, 1))
                chain.clocks.add(self.netlist.clock_root(self.netlist.net_of(target, "CLK")))
                if "QN" in target.pins:
                    inverted ^= 1
                    net = self.netlist.net_of(target, "QN")
                else:
                    net = self.netlist.net_of(target, "Q")
                continue
            instance, pin = target
            inner = self.summaries[instance.master][pin]
            if inner.error:
                chain.error = f"inside {instance.name}: {inner.error}"
                return chain
            chain.stages += inner.stages
            chain.blocks.append(instance.name)
            chain.path.append((f"{instance.name}.{inner.scan_in}", inner.stages))
            inverted ^= inner.inverted
            for clock in inner.clocks:
                chain.clocks.add(self.netlist.clock_root(self.netlist.net_of(instance, clock)))
            net = self.netlist.net_of(instance, inner.scan_out)


def scan_inputs(module):
    return sorted((port for port in module.ports if port.startswith("scan_in[")),
                  key=lambda port: int(port[8:-1]))


def summarize(module, directions, modules, summaries):
    netlist = Netlist(module, directions, modules)
    tracer = Tracer(netlist, summaries)
    chains = {port: tracer.trace(port) for port in scan_inputs(module)}
    scan_flops = {instance.name for instance in module.instances
                  if instance.master.startswith(SCAN_FLOP_PREFIX)}
    return chains, scan_flops


# ============================================================================
# Report
# ============================================================================

# The flow gives each clock's chains an equal share of its flops, so chains
# of one clock and kind differ by one stage at most.
def balance_problems(rows):
    groups = {}
    for row in rows:
        if row["stages"] >= 0:
            key = (row["clock"], "block" if row["block_only"] else "own")
            groups.setdefault(key, []).append(row["stages"])
    problems = []
    for (clock, kind), lengths in groups.items():
        if max(lengths) - min(lengths) > 1:
            problems.append(f"{kind} chains on {clock} range from {min(lengths)} to {max(lengths)} stages")
    return problems


def report(chains, scan_flops, clock_names, table, order):
    rows = []
    failures = 0
    print(f"{'chain':<14} {'scan_out':<14} {'clock':<10} {'stages':>7} {'inverted':>9}  netlist")
    for port, chain in chains.items():
        bit = int(port[8:-1])
        out_bit = int(chain.scan_out[9:-1]) if chain.scan_out else bit
        clocks = sorted(clock or "none" for clock in chain.clocks)
        clock = clocks[0] if clocks else clock_names[0]
        problems = []
        if chain.error:
            problems.append(chain.error)
        if len(clocks) > 1:
            problems.append("clocks " + " ".join(clocks))
        if clock not in clock_names:
            problems.append(f"clock {clock} not driven by the bench")
        if chain.scan_out and out_bit != bit:
            problems.append(f"ends on {chain.scan_out}")
        failures += bool(problems)
        verdict = "; ".join(problems) if problems else "traced"
        print(f"{port:<14} {chain.scan_out or '-':<14} {clock:<10} {chain.stages:>7} {chain.inverted:>9}  {verdict}")
        rows.append({"bit": bit, "clock": clock,
                     "index": clock_names.index(clock) if clock in clock_names else 0,
                     "stages": -1 if problems else chain.stages, "inverted": chain.inverted,
                     "block_only": bool(chain.blocks) and not chain.flops})

    for problem in balance_problems(rows):
        print(f"unbalanced: {problem}")
        failures += 1

    on_chains = [flop for chain in chains.values() for flop in chain.flops]
    repeated = len(on_chains) - len(set(on_chains))
    missing = len(scan_flops - set(on_chains))
    print(f"scan flops {len(scan_flops)}, off every chain {missing}, on two chains {repeated}")
    failures += bool(missing or repeated)

    lines = [f"{row['bit']} {row['index']} {row['stages']} {row['inverted']} {clock_names[row['index']]}"
             for row in rows]
    pathlib.Path(table).write_text("\n".join(lines) + "\n")
    if order:
        with open(order, "w") as stream:
            for port, chain in chains.items():
                stage = 0
                for name, count in chain.path:
                    stage += count
                    stream.write(f"{port} {stage} {name}\n")
    return failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("--top", required=True, help="module whose chains are listed")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, blocks first")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro models")
    parser.add_argument("--clocks", default="core_clk,apb_pclk", help="clock ports in bench order")
    parser.add_argument("--table", required=True, help="chain table for the bench")
    parser.add_argument("--order", help="flops of each chain in shift order")
    args = parser.parse_args()

    directions = read_directions(args.cells)
    modules = {}
    for path in args.netlist:
        modules.update(Parser(pathlib.Path(path).read_text()).modules())
    for name, module in modules.items():
        directions[name] = {re.sub(r"\[\d+\]$", "", port): kind for port, kind in module.ports.items()}
    if args.top not in modules:
        sys.exit(f"module {args.top} not found in {' '.join(args.netlist)}")

    # blocks before the top, so that each level sees its blocks' chains
    summaries = {}
    for name in [name for name in modules if name != args.top]:
        summaries[name], _ = summarize(modules[name], directions, modules, summaries)
    chains, scan_flops = summarize(modules[args.top], directions, modules, summaries)
    failures = report(chains, scan_flops, args.clocks.split(","), args.table, args.order)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
