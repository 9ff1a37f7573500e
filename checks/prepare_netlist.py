#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"prepare_netlist: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"prepare_netlist: {top} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Keep the nets of the port as plain wires
    declaration = r"(\n\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;"
    text, count = re.subn(declaration, r"\1wire\g<2>" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"prepare_netlist: no output declaration of {port}")
    return text


def swap_bits(text, bus):
    pattern = re.compile(r"(?<![\w.$\\])" + re.escape(bus) + r"\[([01])\]")
    swapped, count = pattern.subn(lambda bit: f"{bus}[{1 - int(bit.group(1))}]", text)
    if count < 2:
        sys.exit(f"prepare_netlist: bits 0 and 1 of {bus} are not driven")
    return swapped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("top")
    parser.add_argument("--drop", action="append", default=[], help="output port to take off")
    parser.add_argument("--swap", help="output bus whose bits 0 and 1 are exchanged, to spoil the copy")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    for port in args.drop:
        text = drop_port(text, args.top, port)
    if args.swap:
        text = swap_bits(text, args.swap)
    with open(args.target, "w") as target:
        target.write(text)

    print(f"prepare_netlist: {args.target} from {args.source}"
          + (f", without {' '.join(args.drop)}" if args.drop else "")
          + (f", bits 0 and 1 of {args.swap} exchanged" if args.swap else ""))


if __name__ == "__main__":
    main()
