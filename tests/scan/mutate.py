# ============================================================================
# mutate.py : netlist copy with one scan fault
# ============================================================================

import argparse
import pathlib
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if match is None:
        sys.exit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    body = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    found = pattern.search(body)
    if found is None:
        sys.exit(f"pin {pin} of {name} not found")
    changed = body[:found.start()] + f".{pin}({value})" + body[found.end():]
    return text[:start] + changed + text[end:], found.group(1)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one scan fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-si", metavar="FLOP", help="leave the flop's SI unconnected")
    fault.add_argument("--tie-se", metavar="CELL", help="tie the cell's SE low")
    fault.add_argument("--swap-si", nargs=2, metavar="FLOP", help="exchange the SI nets of two flops")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    if args.cut_si:
        text, old = set_pin(text, args.cut_si, "SI", "")
        print(f"{args.cut_si}: SI {old} cut")
    elif args.tie_se:
        text, old = set_pin(text, args.tie_se, "SE", "1'b0")
        print(f"{args.tie_se}: SE {old} tied low")
    else:
        first, second = args.swap_si
        text, first_net = set_pin(text, first, "SI", "@swap@")
        text, second_net = set_pin(text, second, "SI", first_net)
        text = text.replace(".SI(@swap@)", f".SI({second_net})")
        print(f"{first}: SI {first_net} -> {second_net}, {second}: SI {second_net} -> {first_net}")
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
