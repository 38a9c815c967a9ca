#!/usr/bin/env python3
"""Share of SLVT cells in a level's layout or netlist (make check-vt-LEVEL)."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

# the specification's Vt mix: SLVT at most 28% of cells
SLVT_LIMIT = 0.28

# A later stage may be left over from an earlier run, so the newest file is taken.
STAGE_FILES = ["6_final.def", "5_2_route.def", "3_place.def", "2_floorplan.def", "1_synth.v"]

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        yield from handle


def def_masters(path):
    inside = False
    for line in read_lines(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)


def verilog_masters(path, top):
    children = {}
    module = None
    for line in read_lines(path):
        words = line.split()
        if words and words[0] == "module":
            module = words[1].split("(")[0]
            children[module] = []
            continue
        match = VERILOG_INSTANCE.match(line)
        if module and match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            children[module].append(match.group(1))

    # A kept module counts once for every instance of it.
    def expand(name):
        for child in children[name]:
            if child in children:
                yield from expand(child)
            else:
                yield child

    if top not in children:
        raise SystemExit(f"vt mix {top}: FAIL, no module {top} in {path}")
    yield from expand(top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="rfc_lane or rfc_top")
    parser.add_argument("--file", help="DEF or Verilog netlist; default the level's latest stage in flow order")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    path = args.file
    if path is None:
        found = [os.path.join(args.build, args.level, name) for name in STAGE_FILES]
        found = [name for name in found if os.path.exists(name)]
        if not found:
            print(f"vt mix {args.level}: FAIL, no layout or netlist in {args.build}/{args.level}")
            return 1
        # The latest stage in flow order: a stage that ran again later rewrites its file
        # with the same content, so the file's date does not tell.
        path = found[0]

    is_def = path.endswith(".def") or path.endswith(".def.gz")
    masters = def_masters(path) if is_def else verilog_masters(path, args.level)

    # Only kit standard cells count: macros, fill, taps and decaps carry no Vt of their own.
    counts = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"vt mix {args.level}: FAIL, no standard cells in {path}")
        return 1

    share = counts["SL"] / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"vt mix {args.level}: {path}")
    print(f"  cells {total}, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    print(f"FIGURE slvt_share {share:.4f}")
    print(f"vt mix {args.level}: {verdict}, SLVT {100 * share:.1f}% against at most {100 * SLVT_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
