#!/usr/bin/env python3
"""Hand-off views of a level against each other: abstract, timing models, netlist and outline."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
SUPPLIES = {"VDD", "VSS"}


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def lef_pins(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path}: no MACRO or SIZE line")
    pins = {}
    shapes = {}
    for match in re.finditer(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no DIRECTION")
        pins[name] = direction.group(1).lower()
        shapes[name] = len(re.findall(r"^\s*(RECT|POLYGON)\b", body, re.M))
    if not pins:
        raise ValueError(f"{path}: no pin read")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, shapes


def lib_pins(path, cell):
    text = path.read_text()
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        high = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        low = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if high and low:
            types[match.group(1)] = (int(high.group(1)), int(low.group(1)))
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        raise ValueError(f"{path}: no cell {cell}")
    body = text[start.end():]
    pins = {}
    # every bus and pin group at the cell's first level, with its direction
    depth = 0
    position = body.index("{") + 1
    depth = 1
    token = re.compile(r'\b(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{|\{|\}')
    while depth > 0:
        match = token.search(body, position)
        if not match:
            raise ValueError(f"{path}: cell {cell} is not closed")
        position = match.end()
        if match.group(1) and depth == 1:
            kind, name = match.group(1), match.group(2)
            group_start = position
            inner = 1
            while inner > 0:
                brace = re.compile(r"[{}]").search(body, position)
                if not brace:
                    raise ValueError(f"{path}: {kind} {name} is not closed")
                inner += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            group = body[group_start:position]
            head = group.split("pin", 1)[0] if kind == "bus" else group
            direction = re.search(r"direction\s*:\s*(\w+)", head)
            if not direction:
                direction = re.search(r"direction\s*:\s*(\w+)", group)
            if not direction:
                raise ValueError(f"{path}: {kind} {name} has no direction")
            if kind == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", group)
                if not bus_type or bus_type.group(1) not in types:
                    raise ValueError(f"{path}: bus {name} has no known bus_type")
                for bit in bits(name, *types[bus_type.group(1)]):
                    pins[bit] = direction.group(1)
            else:
                pins[name] = direction.group(1)
        elif match.group(0).endswith("{"):
            depth += 1
        else:
            depth -= 1
    return pins


def netlist_ports(path, module):
    text = path.read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(text, start.end(), end):
        for name in (n.strip() for n in match.group(4).split(",")):
            if match.group(2) is not None:
                for bit in bits(name, int(match.group(2)), int(match.group(3))):
                    ports[bit] = match.group(1)
            else:
                ports[name] = match.group(1)
    if not ports:
        raise ValueError(f"{path}: module {module} has no port")
    return ports


def die_size(path):
    with path.open() as handle:
        units = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                points = [int(v) for v in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
    raise ValueError(f"{path}: no DIEAREA")


def compare(label, reference, other, problems):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing:
        problems.append(f"{label}: {len(missing)} ports missing, such as {missing[0]}")
    if extra:
        problems.append(f"{label}: {len(extra)} ports extra, such as {extra[0]}")
    turned = sorted(p for p in set(reference) & set(other) if reference[p] != other[p])
    if turned:
        problems.append(f"{label}: {len(turned)} ports of another direction, such as {turned[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--views", help="views folder (default build/LEVEL/views)")
    parser.add_argument("--def", dest="def_file", help="final DEF (default build/LEVEL/6_final.def)")
    args = parser.parse_args()
    views = Path(args.views or f"build/{args.level}/views")
    def_file = Path(args.def_file or f"build/{args.level}/6_final.def")
    problems = []
    try:
        ports = netlist_ports(views / f"{args.level}.v", args.level)
        macro, size, pins, shapes = lef_pins(views / f"{args.level}.lef")
        die = die_size(def_file)
        if macro != args.level:
            problems.append(f"abstract: macro {macro}, not {args.level}")
        signal_pins = {p: d for p, d in pins.items() if p not in SUPPLIES}
        for supply in sorted(SUPPLIES):
            if supply not in pins:
                problems.append(f"abstract: no supply pin {supply}")
        compare("abstract against netlist", ports, signal_pins, problems)
        bare = sorted(p for p, count in shapes.items() if count == 0)
        if bare:
            problems.append(f"abstract: {len(bare)} pins without a shape, such as {bare[0]}")
        if any(abs(a - b) > 0.0015 for a, b in zip(size, die)):
            problems.append(f"abstract: size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
        print(f"views {args.level}: netlist {len(ports)} ports, abstract {len(signal_pins)} signal pins, "
              f"size {size[0]} x {size[1]} um against die {die[0]} x {die[1]} um")
        for corner in CORNERS:
            lib = lib_pins(views / f"{args.level}_{corner}.lib", args.level)
            compare(f"{corner} model against netlist", ports, lib, problems)
            print(f"views {args.level}: {corner} model {len(lib)} pins")
    except (OSError, ValueError) as error:
        print(f"views {args.level}: FAIL, {error}")
        return 1
    for problem in problems:
        print(f"views {args.level}: {problem}")
    if problems:
        print(f"views {args.level}: FAIL, {len(problems)} problems")
        return 1
    print(f"views {args.level}: PASS, abstract, three timing models and netlist agree port by port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
