# ============================================================================
# engine_flops.py : engine probe bind for a flat netlist of the top
# ============================================================================

import argparse
import pathlib
import re
import sys

ENGINES   = 4
DATA_BITS = 256

# Rising-edge flops of the kit with an inverted output alone
FLOP_CELL = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE  = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\(\S+)\s")
REGISTER  = re.compile(r"^(.*)\$_[A-Z0-9_]+$")


def register_bits():
    bits = {"slot": [f"u_xbar.slot[{b}]" for b in range(2)]}
    for e in range(ENGINES):
        engine = f"g_engine[{e}].u_engine"
        issue = f"{engine}.u_read_issue"
        bits[f"read_req{e}"]  = [f"{issue}.read_req"]
        bits[f"read_peak{e}"] = [f"{issue}.read_peak"]
        bits[f"read_user{e}"] = [f"{issue}.read_user[{b}]" for b in range(4)]
        bits[f"read_tap{e}"]  = [f"{issue}.read_tap[{b}]" for b in range(6)]
        bits[f"data_word{e}"] = [f"{engine}.data_inverse[{b}]" for b in range(DATA_BITS)]
    return bits


def netlist_flops(path):
    flops = {}
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, instance = match.groups()
            register = REGISTER.match(instance)
            if register:
                flops.setdefault(register.group(1), []).append((cell, instance))
    return flops


# Bits go most significant first, as a concatenation wants them. The request
# fields are read through an inverter from QN. The data register holds the
# complement of the returned word, so its QN is the word itself.
def expression(names, flops, inverted):
    terms = []
    for name in reversed(names):
        instance = flops[name][0][1]
        terms.append(f"{'~' if inverted else ''}\\{instance} .QN")
    if len(terms) == 1:
        return terms[0]
    return "{" + ",\n      ".join(terms) + "}"


def main():
    parser = argparse.ArgumentParser(description="engine probe bind for a flat netlist of the top")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    flops = netlist_flops(netlist)
    bits = register_bits()

    # every bit exactly once, on a flop of known polarity
    problems = []
    for names in bits.values():
        for name in names:
            found = flops.get(name, [])
            if len(found) != 1:
                problems.append(f"{name}: {len(found)} flops")
            elif not FLOP_CELL.match(found[0][0]):
                problems.append(f"{name}: cell {found[0][0]}")
    if problems:
        for problem in problems[:20]:
            print(f"missing or unusable register {problem}")
        print(f"{len(problems)} of {sum(len(n) for n in bits.values())} register bits not found in {netlist}")
        sys.exit(1)

    def group(field):
        return "{" + ",\n     ".join(expression(bits[f"{field}{e}"], flops, field != "data_word")
                                   for e in reversed(range(ENGINES))) + "}"

    lines = [
        "// " + "=" * 76,
        f"// {pathlib.Path(args.out).name} : written by engine_flops.py from {netlist.name}",
        "// " + "=" * 76,
        "",
        "bind srse_top tap_engine_probe u_engine_probe (",
        "  .clk       (core_clk),",
        f"  .slot      ({expression(bits['slot'], flops, True)}),",
        f"  .read_req  ({group('read_req')}),",
        f"  .read_peak ({group('read_peak')}),",
        f"  .read_user ({group('read_user')}),",
        f"  .read_tap  ({group('read_tap')}),",
        f"  .data_word ({group('data_word')})",
        ");",
    ]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{sum(len(n) for n in bits.values())} register bits of the engines and crossbar bound")


if __name__ == "__main__":
    main()
