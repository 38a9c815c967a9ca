"""Lane timing model against flat timing, by lane instance and port group (make model-vs-flat)."""

import argparse
import csv
import os
import sys

COLUMNS = ["level", "corner", "mode", "parasitics", "context", "instance", "group",
           "setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing"]
CONTEXTS = {"design", "top", "lane", "port"}
LANES = 8


class Unparsed(Exception):
    pass


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{where}: {text!r} is not a number")


def read_budget_groups(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(line for line in handle if not line.startswith("#")))
    if not rows or rows[0] != ["group", "direction", "ports", "max_ps", "min_ps", "driver", "load_ff"]:
        raise Unparsed(f"{path}: unparsed header")
    groups = []
    for line, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != 7 or row[1] not in ("clock", "input", "output"):
            raise Unparsed(f"{path} line {line}: {row}")
        if row[1] != "clock":
            groups.append((row[0], row[1]))
    return groups


def read_table(path, corner):
    """{(instance, group): (setup_wns, hold_wns)} of the port rows of one timing table."""
    if not os.path.exists(path):
        raise Unparsed(f"{path} is missing")
    ports = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != COLUMNS:
        raise Unparsed(f"{path}: unparsed header {rows[:1]}")
    for line, row in enumerate(rows[1:], 2):
        where = f"{path} line {line}"
        if len(row) != len(COLUMNS):
            raise Unparsed(f"{where}: {len(row)} fields, not {len(COLUMNS)}")
        fields = dict(zip(COLUMNS, row))
        if fields["level"] != "rfc_top" or fields["corner"] != corner or fields["mode"] != "func":
            raise Unparsed(f"{where}: level, corner or mode is not rfc_top, {corner}, func")
        if fields["context"] not in CONTEXTS:
            raise Unparsed(f"{where}: context {fields['context']!r}")
        values = [number(fields[name], where) for name in COLUMNS[7:]]
        if fields["context"] != "port":
            continue
        key = (fields["instance"], fields["group"])
        if key in ports:
            raise Unparsed(f"{where}: second row for {key}")
        ports[key] = (values[0], values[3])
    return ports


def read_digests(path):
    if not os.path.exists(path):
        raise Unparsed(f"{path} is missing")
    digests = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise Unparsed(f"{path}: {line.strip()!r}")
            digests[words[0]] = words[1]
    return digests


def read_sram_groups(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["group", "direction", "macros"]:
        raise Unparsed(f"{path}: unparsed header")
    found = {}
    for line, row in enumerate(rows[1:], 2):
        if len(row) != 3:
            raise Unparsed(f"{path} line {line}: {row}")
        found[row[0]] = row[2].split()
    return found


def shown(value):
    return "untimed" if value is None else f"{value:+.1f}"


def difference(model, flat):
    if model is None and flat is None:
        return "", None
    if model is None or flat is None:
        return "one side untimed", None
    return f"{model - flat:+.1f}", model - flat


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat timing tables")
    parser.add_argument("--model", required=True, help="folder of the lane model's timing tables")
    parser.add_argument("--budget", default="constraints/lane_budget.csv")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--run", default="", help="run and commit of the layout, for the title paragraph")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        groups = read_budget_groups(args.budget)
        sram = read_sram_groups(os.path.join(args.model, "lane_sram_ports.csv"))
        instances = [f"g_lane[{index}].u_lane" for index in range(LANES)]
        sections = []
        worst = []
        for corner in args.corners.split():
            base = f"rfc_top_{corner}_func"
            flat_digests = read_digests(os.path.join(args.flat, base + ".inputs"))
            model_digests = read_digests(os.path.join(args.model, base + ".inputs"))
            for role in ("top_netlist", "top_spef"):
                if flat_digests.get(role) is None or flat_digests.get(role) != model_digests.get(role):
                    raise Unparsed(f"{corner}: the flat and model tables were timed from different {role} files")
            flat = read_table(os.path.join(args.flat, base + ".csv"), corner)
            model = read_table(os.path.join(args.model, base + ".csv"), corner)
            rows = []
            changes = {"setup": [], "hold": []}
            for group, direction in groups:
                if group not in sram:
                    raise Unparsed(f"budget group {group} has no row in lane_sram_ports.csv")
                for index, instance in enumerate(instances):
                    key = (instance, group)
                    for side, table in (("flat", flat), ("model", model)):
                        if key not in table:
                            raise Unparsed(f"{corner}: the {side} table has no row for {group} of {instance}")
                    (model_setup, model_hold), (flat_setup, flat_hold) = model[key], flat[key]
                    setup_text, setup_change = difference(model_setup, flat_setup)
                    hold_text, hold_change = difference(model_hold, flat_hold)
                    for check, change in (("setup", setup_change), ("hold", hold_change)):
                        if change is not None:
                            changes[check].append((change, group, instance))
                    mark = " (estimate)" if sram[group] else ""
                    rows.append([f"lane {index}", group + mark, shown(model_setup), shown(flat_setup), setup_text,
                                 shown(model_hold), shown(flat_hold), hold_text])
            extra = set(flat) - {(i, g) for i in instances for g, _ in groups}
            if extra:
                raise Unparsed(f"{corner}: the flat table has port rows outside the budget groups: {sorted(extra)[:3]}")
            header = ["Lane", "Port group", "Setup model", "Setup flat", "Change", "Hold model", "Hold flat", "Change"]
            sections.append((corner, rst_table(header, rows)))
            worst.append((corner, changes))
    except (Unparsed, OSError) as error:
        print(f"model_vs_flat: FAIL {error}", file=sys.stderr)
        return 1

    title = "Lane timing model against flat timing"
    lines = [".. Generated by scripts/model_vs_flat.py from the flat and lane model timing tables. Do not edit.", "",
             title, "=" * len(title), ""]
    intro = ("Each lane port group of each instance is timed twice in mode func on the same top netlist and "
             "parasitics: once with the lane's own netlist and parasitics in place (flat), once with the lane's "
             "Liberty model of the same corner (model). Slacks are worst slacks in ps, and a positive change means "
             "that the model reads more slack than the flat timing.")
    if args.run:
        intro += f" Layout: {args.run}."
    lines += [intro, ""]
    estimates = sorted(group for group, macros in sram.items() if macros)
    if estimates:
        lines += [f"Port groups marked (estimate) start or end at an SRAM macro inside the lane, whose view is "
                  f"typical only: {', '.join(estimates)}.", ""]
    else:
        lines += ["No port group starts or ends at an SRAM macro within its first stage inside the lane, so no "
                  "figure here rests on the SRAM macros' typical-only views.", ""]
    summary = []
    for corner, changes in worst:
        for check in ("setup", "hold"):
            if not changes[check]:
                continue
            low = min(changes[check])
            high = max(changes[check])
            summary.append([corner, check, f"{low[0]:+.1f}", f"{low[1]} of {low[2]}",
                            f"{high[0]:+.1f}", f"{high[1]} of {high[2]}"])
    lines += rst_table(["Corner", "Check", "Lowest change", "Where", "Highest change", "Where"], summary) + [""]
    for corner, table in sections:
        heading = f"{corner} corner"
        lines += [heading, "-" * len(heading), ""] + table + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"model_vs_flat: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
