#!/usr/bin/env python3
"""Copy of a flat netlist with output ports turned into inner wires (make equiv-LEVEL)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True, help="output bus or bit to take off")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        print(f"drop output: no module header in {args.netlist}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            print(f"drop output: no port {port} in {args.netlist}")
            return 1
        ports.remove(port)

        # The declaration stays as a wire, so the cells that drove the port keep their net.
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            print(f"drop output: {port} is not declared once as an output")
            return 1

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
