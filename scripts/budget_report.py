#!/usr/bin/env python3
"""Budgeted against flat slack per lane port group and instance: make budget-report (after make flat)."""

import argparse
import csv
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("SS", "FF")
FIELDS = ["level", "corner", "mode", "parasitics", "context", "instance", "group",
          "setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing"]
LANE_MASTER = "rfc_lane"
LANES_ACCEPTED = range(5, 9)


class ReportError(Exception):
    pass


def port_groups(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    groups = []
    for row in rows:
        if row.get("direction") not in ("clock", "input", "output") or not row.get("group"):
            raise ReportError(f"{path}: unparsed row {row}")
        if row["direction"] != "clock":
            groups.append((row["group"], row["direction"]))
    return groups


def lane_instances(netlist):
    """Lane instance names in the top netlist, found by master name and sorted by index."""
    pattern = re.compile(rf"^\s*{LANE_MASTER}\s+(\\\S+|\S+)\s*\(")
    names = []
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found:
                names.append(found.group(1).lstrip("\\"))
    if not names:
        raise ReportError(f"{netlist}: no instance of {LANE_MASTER}")

    def index(name):
        digits = re.search(r"(\d+)", name)
        if not digits:
            raise ReportError(f"{netlist}: no index in lane instance {name}")
        return int(digits.group(1))

    return sorted(names, key=index)


def slack(value, where):
    if value == "":
        return None
    try:
        return float(value)
    except ValueError:
        raise ReportError(f"{where}: unparsed slack {value!r}") from None


def read_table(path, level, corner, mode):
    """{(context, instance, group): (setup, hold)} and the parasitics of one flat timing table."""
    if not path.exists():
        raise ReportError(f"missing flat timing table {path} (run make flat)")
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != FIELDS:
            raise ReportError(f"{path}: unparsed header {header}")
        slacks = {}
        parasitics = set()
        for number, row in enumerate(reader, start=2):
            where = f"{path}:{number}"
            if len(row) != len(FIELDS):
                raise ReportError(f"{where}: unparsed row {row}")
            entry = dict(zip(FIELDS, row))
            if (entry["level"], entry["corner"], entry["mode"]) != (level, corner, mode):
                raise ReportError(f"{where}: row of {entry['level']} {entry['corner']} {entry['mode']}")
            parasitics.add(entry["parasitics"])
            key = (entry["context"], entry["instance"], entry["group"])
            slacks[key] = (slack(entry["setup_wns_ps"], where), slack(entry["hold_wns_ps"], where))
    if len(parasitics) != 1:
        raise ReportError(f"{path}: parasitics {sorted(parasitics)}")
    return slacks, parasitics.pop()


def read_digests(path):
    """{role: sha1} of the inputs that a flat timing session read."""
    if not path.exists():
        raise ReportError(f"missing input record {path} (run make flat)")
    digests = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        digests[fields[0]] = fields[1]
    return digests


def cell(value):
    return "no path" if value is None else f"{value:.1f}"


def difference(flat, budgeted):
    if flat is None or budgeted is None:
        return "" if flat is None and budgeted is None else "unmatched"
    return f"{flat - budgeted:+.1f}"


def rst_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def build_report(args):
    groups = port_groups(args.budget)
    instances = lane_instances(args.netlist)
    if len(instances) not in LANES_ACCEPTED:
        raise ReportError(f"{args.netlist}: {len(instances)} lanes, outside 5 to 8")

    sections = []
    problems = []
    names, _, untimed_reason = args.untimed.partition(":")
    untimed = {name for name in names.split(",") if name}
    untimed_seen = set()
    sources = set()
    worst = []
    for corner in CORNERS:
        lane, lane_parasitics = read_table(args.flat_dir / f"rfc_lane_{corner}_{args.mode}.csv", "rfc_lane", corner, args.mode)
        top, top_parasitics = read_table(args.flat_dir / f"rfc_top_{corner}_{args.mode}.csv", "rfc_top", corner, args.mode)
        sources.add((lane_parasitics, top_parasitics))
        lane_inputs = read_digests(args.flat_dir / f"rfc_lane_{corner}_{args.mode}.inputs")
        top_inputs = read_digests(args.flat_dir / f"rfc_top_{corner}_{args.mode}.inputs")
        for role in ("lane_netlist", "lane_spef"):
            if role not in lane_inputs or lane_inputs.get(role) != top_inputs.get(role):
                raise ReportError(f"{corner}: the lane alone and the top were timed from different {role.replace('_', ' ')}s")
        flat_instances = sorted({key[1] for key in top if key[0] == "port"})
        extra = sorted(set(flat_instances) - set(instances))
        if extra:
            raise ReportError(f"rfc_top {corner}: flat timing has lanes {extra} that the netlist lacks")

        rows = []
        for group, direction in groups:
            budget_key = ("port", LANE_MASTER, group)
            if budget_key not in lane:
                raise ReportError(f"rfc_lane {corner}: no row for port group {group}")
            budget_setup, budget_hold = lane[budget_key]
            for instance in instances:
                flat_key = ("port", instance, group)
                if flat_key not in top:
                    raise ReportError(f"rfc_top {corner}: no row for {instance} port group {group}")
                flat_setup, flat_hold = top[flat_key]
                setup_change = difference(flat_setup, budget_setup)
                hold_change = difference(flat_hold, budget_hold)
                if group in untimed and flat_setup is None and flat_hold is None:
                    untimed_seen.add(group)
                elif "unmatched" in (setup_change, hold_change):
                    problems.append(f"{corner} {instance} {group}: a path on one side only")
                for check, value in (("setup", flat_setup), ("hold", flat_hold)):
                    if value is not None and value < 0:
                        worst.append((value, corner, check, instance, group))
                rows.append([group, direction, instance, cell(budget_setup), cell(flat_setup), setup_change,
                             cell(budget_hold), cell(flat_hold), hold_change])
        header = ["Port group", "Dir", "Instance", "Budget setup", "Flat setup", "Change",
                  "Budget hold", "Flat hold", "Change"]
        title = f"{corner} corner"
        sections += ["", title, "-" * len(title), ""] + rst_table(header, rows)

    parasitics = ", ".join(sorted({f"lane {lane}, top {top}" for lane, top in sources}))
    title = f"Lane port budgets against flat timing, {args.stage}"
    lines = [
        ".. Generated by scripts/budget_report.py from the flat timing tables. Do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"Every lane instance is timed here in place, in mode {args.mode}, with both levels' netlists and "
        f"parasitics ({parasitics}). The budgeted slack of a port group is the lane's own timing against its "
        "port budget, and the flat slack is the worst path through that group's pins of one instance. "
        "A negative change means that the instance's real context is tighter than the budget. Slacks are in "
        "ps. The SRAM macros are timed from their typical view under a 10% derate, so every figure is an "
        "estimate.",
    ]
    if any("estimated" in pair for pair in sources):
        lines += ["", "The top was not yet routed, so its wires are estimated from placement."]
    if args.note:
        lines += ["", args.note]
    lines += ["", "Summary", "-------", ""]
    if worst:
        value, corner, check, instance, group = min(worst)
        lines.append(f"{len(worst)} port contexts have negative flat slack. The worst is {check} at {corner}, "
                     f"{value:.1f} ps, at {group} of {instance}.")
    else:
        lines.append("No port context has negative flat slack at SS or FF.")
    if untimed_seen:
        lines += ["", f"Not compared, because the top's constraints leave them untimed in mode {args.mode}: "
                  f"{', '.join(sorted(untimed_seen))} ({untimed_reason.strip()}). Their lane budgets have paths."]
    if problems:
        lines += ["", "These contexts have a path on one side only, so they were not compared:", ""]
        lines += [f"- {problem}" for problem in problems]
    lines += sections
    return "\n".join(lines) + "\n", problems, len(worst)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-dir", type=pathlib.Path, default=ROOT / "build" / "flat")
    parser.add_argument("--netlist", type=pathlib.Path, default=ROOT / "build" / "rfc_top" / "6_final.v")
    parser.add_argument("--budget", type=pathlib.Path, default=ROOT / "constraints" / "lane_budget.csv")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--stage", default="before rebudget")
    parser.add_argument("--note", default="", help="a sentence on where the tables came from")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "runs" / "budget_report.rst")
    parser.add_argument("--untimed", default="", help="port groups that the top's constraints leave untimed in this "
                        "mode, with the reason after a colon (scan_in,scan_out:the chains are false paths in func)")
    args = parser.parse_args()
    try:
        if not args.netlist.exists():
            raise ReportError(f"missing top netlist {args.netlist}")
        text, problems, negative = build_report(args)
    except (ReportError, OSError) as error:
        print(f"budget_report: FAIL {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"budget_report: wrote {args.out}")
    if problems:
        print(f"budget_report: FAIL {len(problems)} contexts unmatched", file=sys.stderr)
        return 1
    if negative:
        print(f"budget_report: FAIL {negative} port contexts have negative flat slack", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
