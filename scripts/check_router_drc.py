#!/usr/bin/env python3
"""Hold a level's final layout to the router's own design rule check (the final stage's check_only pass)."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--log", type=pathlib.Path, help="this final stage log in place of the level's")
    args = parser.parse_args()
    log = args.log or pathlib.Path("build") / args.level / "logs" / "6_final.log"
    if not log.exists():
        print(f"FAIL no final stage log {log}")
        return 1
    text = log.read_text(errors="replace")
    # The check_only pass is the last detailed route of the final stage.
    counts = re.findall(r"Number of violations = (\d+)\.", text)
    if not counts:
        print(f"FAIL {log}: no router check found")
        return 1
    violations = int(counts[-1])
    report = log.parent.parent / "reports" / "6_final_drc.rpt"
    markers = len(re.findall(r"violation type", report.read_text())) if report.exists() else None
    print(f"router drc {args.level}: {violations} violations in {log}, report {report}: "
          f"{'missing' if markers is None else markers} markers")
    if markers is None or violations or markers:
        print("router drc check failed")
        return 1
    print("router drc check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
