#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets (a lane macro turned to MX fails it: runs/rfc_lane_01_floorplan.rst)."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# floorplan and scan targets by level
TARGETS = {
    "rfc_lane": {
        "utilization": (0.60, 0.73),
        "orientations": {"N", "FN"},
        "pin_sides": {"south"},
        "pin_layers": {"M5"},
        "top_layer": 6,
        "top_supply_layer": 6,
        "halo_um": 2.0,
        "chains": 2,
        "spread": 1,
        "blocks": (),
        "block_chains": 0,
    },
    "rfc_top": {
        "utilization": None,
        "orientations": {"N", "FS"},
        "pin_sides": {"west", "south"},
        "pin_layers": None,
        "top_layer": 7,
        "top_supply_layer": 9,
        "halo_um": 0.0,
        "chains": 16,
        "spread": None,
        "blocks": ("rfc_lane",),
        "block_chains": 2,
    },
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        return handle.read()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def parse_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = [(float(x) / units, float(y) / units, int(nx), float(sx) / units)
            for x, y, nx, sx in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+\s*)?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\w+)",
            section(text, "COMPONENTS"), re.M):
        components[name] = (master, status, float(x) / units, float(y) / units, orient)

    pins = {}
    for block in section(text, "PINS").split(";\n"):
        name = re.search(r"- (\S+)", block)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        pins[name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        }

    nets = {}
    for block in re.split(r";\s*\n", section(text, "NETS")):
        name = re.search(r"^\s*- (\S+)", block)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
    layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
    return die, rows, components, pins, nets, layers, supply_layers


def check(def_path, lef_paths, target):
    failures = []
    die, rows, components, pins, nets, layers, supply_layers = parse_def(def_path)
    sizes = lef_sizes(lef_paths)

    # utilization over the core (the rows' extent)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    macros = {}
    for name, (master, _, x, y, orient) in components.items():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (master, x, y, x + width, y + height, orient)
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += width * height
    utilization = used / core_area
    print(f"utilization {100 * utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    window = target["utilization"]
    if window and not window[0] <= utilization <= window[1]:
        failures.append(f"utilization {100 * utilization:.1f}% outside {window[0]:.0%} to {window[1]:.0%}")

    # macro orientations and keep-outs
    for name, (master, x0, y0, x1, y1, orient) in sorted(macros.items()):
        if orient not in target["orientations"]:
            failures.append(f"macro {name} ({master}) is {orient}, not one of {sorted(target['orientations'])}")
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            failures.append(f"macro {name} leaves the core")
    print(f"macros {len(macros)}, orientations {dict(Counter(m[5] for m in macros.values()))}")
    intruders = 0
    halo = target["halo_um"]
    for name, (master, _, x, y, _) in components.items():
        width, height, kind = sizes.get(master, (0, 0, ""))
        if kind == "BLOCK" or not kind.startswith("CORE") or master.startswith("TAPCELL"):
            continue
        for mname, (_, x0, y0, x1, y1, _) in macros.items():
            if (x < x1 + halo - 1e-3 and x + width > x0 - halo + 1e-3
                    and y < y1 + halo - 1e-3 and y + height > y0 - halo + 1e-3):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"cell {name} lies within {halo} um of macro {mname}")
    if intruders > 5:
        failures.append(f"{intruders} cells in macro halos in all")

    # pins on their edges and layers
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    sides = Counter()
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        side = "south" if abs(y - die[1]) < 0.2 else "north" if abs(y - die[3]) < 0.2 else \
            "west" if abs(x - die[0]) < 0.2 else "east" if abs(x - die[2]) < 0.2 else "inside"
        sides[side] += 1
        if side not in target["pin_sides"]:
            failures.append(f"pin {name} is on the {side} edge")
        if target["pin_layers"] and pin["layer"] not in target["pin_layers"]:
            failures.append(f"pin {name} is on {pin['layer']}")
    print(f"signal pins {len(signal_pins)}: {dict(sides)}")

    # routing layers
    print(f"layers in use: signal {sorted(layers) or 'none yet'}, supply {sorted(supply_layers)}")
    top = max([int(layer[1:]) for layer in layers] or [0])
    if top > target["top_layer"]:
        failures.append(f"signal wires on M{top}, above M{target['top_layer']}")
    top = max([int(layer[1:]) for layer in supply_layers] or [0])
    if top > target["top_supply_layer"]:
        failures.append(f"supply wires on M{top}, above M{target['top_supply_layer']}")

    # scan chains: scan_in[c] through the SI pins of scan flops to scan_out[c]
    flops = {n for n, c in components.items() if c[0].startswith("SDF")}
    pins_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pins_of.setdefault(inst, {})[pin] = net

    def port_net(name):
        return next((net for net, terms in nets.items() if ("PIN", name) in terms), None)

    def past_buffers(net, upright=False):
        """The nets that a net reaches through buffers and inverters alone, itself first; with
        upright, only those behind an even number of inverters."""
        reached = {net: 0}
        order = [net]
        for current in order:
            for inst, pin in nets.get(current, []):
                master = components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKBUF", "CKINV")):
                    output = pins_of[inst].get("Y")
                    inverted = reached[current] ^ master.startswith(("INV", "CKINV"))
                    if output is not None and output not in reached:
                        reached[output] = inverted
                        order.append(output)
        return [n for n in order if not (upright and reached[n])]

    # A chain may pass a hardened block: in at its scan_in[c] pin, out at its scan_out[c] pin.
    blocks = {n for n, c in components.items() if c[0] in target.get("blocks", ())}
    lengths = []
    passes = []
    seen = set()
    for chain in range(target["chains"]):
        net, length, blocks_passed = port_net(f"scan_in[{chain}]"), 0, 0
        while net is not None:
            reached = [(inst, pin) for r in past_buffers(net) for inst, pin in nets.get(r, [])]
            step = [inst for inst, pin in reached if pin == "SI" and inst in flops]
            block_step = [(inst, pin) for inst, pin in reached if inst in blocks and pin.startswith("scan_in")]
            if len(step) + len(block_step) != 1:
                break
            if block_step:
                inst, pin = block_step[0]
                if (inst, pin) in seen:
                    break
                seen.add((inst, pin))
                blocks_passed += 1
                net = pins_of[inst].get(pin.replace("scan_in", "scan_out"))
                continue
            if step[0] in seen:
                break
            seen.add(step[0])
            length += 1
            net = pins_of[step[0]].get("QN")
        end_port = ("PIN", f"scan_out[{chain}]")
        ends = net is not None and any(end_port in nets.get(reached, []) for reached in past_buffers(net))
        if not ends:
            failures.append(f"chain {chain} does not reach scan_out[{chain}] ({length} flops)")
        lengths.append(length)
        passes.append(blocks_passed)
    print(f"scan chains {len(lengths)}: {lengths} flops of {len(flops)}, block chains passed {passes}")
    if len(flops) != sum(lengths):
        failures.append(f"{len(flops) - sum(lengths)} scan flops are in no chain")
    if target["spread"] is not None and lengths and max(lengths) - min(lengths) > target["spread"]:
        failures.append(f"chain lengths {lengths} differ by more than {target['spread']}")
    if blocks and sum(passes) != target["block_chains"] * len(blocks):
        failures.append(f"chains pass {sum(passes)} block chains of {target['block_chains'] * len(blocks)}")

    # Scan enable: every scan flop's and clock gate's SE and every block's scan_en hangs on the
    # scan_en port through buffers and pairs of inverters alone, so with scan_en at 0 no SI pin or block scan_in pin is
    # selected. This is the proof behind the functional mode's false paths on the chains.
    enable_nets = set(past_buffers(port_net("scan_en"), upright=True)) if port_net("scan_en") else set()
    loose = []
    for inst, (master, *_rest) in components.items():
        pin = "SE" if master.startswith(("SDF", "ICG")) else "scan_en" if inst in blocks else None
        if pin and pins_of.get(inst, {}).get(pin) not in enable_nets:
            loose.append(f"{inst}/{pin}")
    print(f"scan enable: {len(loose)} SE or scan_en pins off the scan_en tree")
    if not enable_nets:
        failures.append("no net on port scan_en")
    if loose:
        failures.append(f"{len(loose)} pins off the scan_en tree, such as {loose[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="rfc_lane or rfc_top; the latest of its DEFs in build/ is read")
    parser.add_argument("--def", dest="def_file", help="this DEF in place of the latest")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (hardened blocks)")
    args = parser.parse_args()
    target = TARGETS[args.level]
    def_file = args.def_file
    if def_file is None:
        stages = ["6_final.def", "5_2_route.def", "3_place.def"]
        found = [os.path.join("build", args.level, s) for s in stages if os.path.exists(os.path.join("build", args.level, s))]
        if not found:
            print(f"FAIL no placed DEF of {args.level} in build/")
            return 1
        # The latest stage in flow order: a stage that ran again later rewrites its file
        # with the same content, so the file's date does not tell.
        def_file = found[0]
    if args.level == "rfc_top" and os.path.exists("build/rfc_lane/views/rfc_lane.lef"):
        args.lef.append("build/rfc_lane/views/rfc_lane.lef")
    print(f"{args.level}: {def_file}")
    lefs = [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(KIT, "lef", f"{name}.lef") for name in
             ("fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x256")]
    failures = check(def_file, lefs + args.lef, target)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
