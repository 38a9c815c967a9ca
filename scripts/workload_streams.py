#!/usr/bin/env python3
"""Workload key streams by lane count and threshold, held to in_ready low only in commit beats (make bench-streams)."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 0.68
SEEDS_SHOWN = 8
HEADER = ["Lanes", "Threshold", "Streams", "Failed", "Failed seeds", "Min efficiency", "Mean efficiency", "Worst stream"]

LANES = re.compile(r"^run workload, (\d+) lanes, clk period", re.M)
EFFICIENCY = re.compile(r"^NOTE .*: workload at threshold (\d+): ingress efficiency ([0-9.]+)$", re.M)
BEYOND = re.compile(r"^NOTE .*: workload: in_ready low in (\d+) beats of the window that are not commit beats$", re.M)
WINDOW = re.compile(r"^NOTE .*: window of (\d+) cycles: \d+ tuples, (\d+) commit beats, in_ready low in (\d+) cycles$",
                    re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)


def seed_list(words):
    seeds = []
    for word in words:
        first, dots, last = word.partition("..")
        if dots:
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(word))
    return seeds


def run_stream(lanes, binary, threshold, seed, logs, timeout, plusargs):
    log = logs / f"lanes_{lanes}" / f"workload_t{threshold}_s{seed}.log"
    command = [str(binary), "+test=workload", f"+threshold={threshold}", f"+seed={seed}", "+commit_beats_only",
               f"+period_ns={PERIOD_NS}"] + plusargs
    result = {"lanes": lanes, "threshold": threshold, "seed": seed, "log": log}
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            result["error"] = f"timed out after {timeout} s"
            return result
        except OSError as error:
            result["error"] = f"did not start: {error}"
            return result
    result.update(judge(log.read_text(errors="replace"), lanes, threshold, status))
    return result


def judge(text, lanes, threshold, status):
    """Verdict of one log: pass or fail, or an error when the log can't be read as a finished run."""
    verdicts = VERDICT.findall(text)
    if not verdicts:
        return {"error": f"exit status {status} and no BENCH verdict (crash)"}
    passed = verdicts[-1] == "PASS" and "FAIL" not in verdicts
    if passed != (status == 0):
        return {"error": f"BENCH {verdicts[-1]} with exit status {status} (crash)"}

    lane_count = LANES.findall(text)
    if len(lane_count) != 1:
        return {"error": "log lacks the line with the lane count"}
    if int(lane_count[0]) != lanes:
        return {"error": f"log is of {lane_count[0]} lanes"}
    efficiency = EFFICIENCY.findall(text)
    beyond = BEYOND.findall(text)
    window = WINDOW.findall(text)
    if len(efficiency) != 1 or len(beyond) != 1 or len(window) != 1:
        return {"error": "log lacks the window, efficiency or commit beat lines"}
    if int(efficiency[0][0]) != threshold:
        return {"error": f"log is of threshold {efficiency[0][0]}"}
    extra = int(beyond[0])
    if passed and extra > 0:
        return {"error": f"BENCH PASS with {extra} beats outside the commit beats"}
    return {"passed": passed, "efficiency": float(efficiency[0][1]), "extra": extra,
            "window": int(window[0][0]), "commit_beats": int(window[0][1]), "low_beats": int(window[0][2])}


def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "rtl", "tb"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with uncommitted changes in rtl/ or tb/" if changes else "")


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def beats(count):
    return f"{count} beat" if count == 1 else f"{count} beats"


def threshold_row(lanes, threshold, results):
    judged = [r for r in results if "error" not in r]
    failed = [r for r in judged if r["extra"] > 0]
    seeds = [str(r["seed"]) for r in failed]
    shown = ", ".join(seeds[:SEEDS_SHOWN]) + (f" and {len(seeds) - SEEDS_SHOWN} more" if len(seeds) > SEEDS_SHOWN else "")
    if not judged:
        return [lanes, threshold, 0, "-", "-", "-", "-", "-"]
    efficiencies = [r["efficiency"] for r in judged]
    worst = min(judged, key=lambda r: (-r["extra"], r["efficiency"]))
    return [lanes, threshold, len(judged), len(failed), shown or "none", f"{min(efficiencies):.5f}",
            f"{sum(efficiencies) / len(efficiencies):.5f}",
            f"seed {worst['seed']}: {beats(worst['extra'])}, {worst['efficiency']:.5f}"]


def window_text(results):
    lengths = sorted({r["window"] for r in results if "error" not in r})
    if not lengths:
        return "a window that no log reported"
    if len(lengths) == 1:
        return f"a window of {lengths[0]:,} cycles"
    return f"a window of {lengths[0]:,} to {lengths[-1]:,} cycles"


def write_report(path, results, builds, thresholds, command, plusargs):
    rows = [threshold_row(n, t, [r for r in results if r["lanes"] == n and r["threshold"] == t])
            for n, _ in builds for t in thresholds]
    seeds = sorted({r["seed"] for r in results})
    extra = f" with ``{' '.join(plusargs)}``" if plusargs else ""
    lines = [f".. Generated by {command} at {source_commit()}. Do not edit.", "",
             "Workload key streams by lane count and threshold", "================================================",
             "",
             f"Each stream is the testbench's workload run (``+test=workload +commit_beats_only``){extra} at one",
             "split threshold with one ``+seed``, in a build of the testbench and the RTL at the lane count that",
             "the table gives: a random key on every lane in every cycle, both egress readies high, and",
             f"{window_text(results)} that the run measures from 1,200 cycles after ingress opens. A stream fails",
             "when ``in_ready`` is low in a beat of the window that is not a commit beat. The worst stream has",
             "the most such beats, and of those the lowest efficiency.",
             f"Seeds {seeds[0]} to {seeds[-1]} were run, {len(seeds)} at each lane count and threshold.", ""]
    lines += simple_table(HEADER, rows)
    other = [r for r in results if "error" not in r and not r["passed"] and r["extra"] == 0]
    if other:
        lines += ["", "These streams failed with no beat outside the commit beats, for another error in the log:", ""]
        lines += [f"* {r['lanes']} lanes, threshold {r['threshold']}, seed {r['seed']} ({r['log']})" for r in other]
    errors = [r for r in results if "error" in r]
    if errors:
        lines += ["", "These runs could not be judged and are left out of the table above:", ""]
        lines += [f"* {r['lanes']} lanes, threshold {r['threshold']}, seed {r['seed']}: {r['error']} ({r['log']})"
                  for r in errors]
    path.write_text("\n".join(lines) + "\n")
    return rows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", nargs=2, action="append", required=True, metavar=("LANES", "BINARY"),
                        help="lane count and Verilator build of the testbench (rfc_top_tb), once for each count")
    parser.add_argument("--thresholds", type=int, nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", required=True, help="seeds or ranges such as 101..300")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time (default 4)")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds a run may take (default 300)")
    parser.add_argument("--logs", default="build/bench/streams", help="folder for the run logs")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    parser.add_argument("--plusargs", nargs="+", default=[], metavar="PLUSARG",
                        help="more plusargs for every run, such as +window_cycles=20000")
    arguments = parser.parse_args()

    builds = []
    for lanes, name in arguments.build:
        binary = Path(name).resolve()
        if not lanes.isdigit() or not os.access(binary, os.X_OK):
            print(f"workload_streams: {lanes} {name} is not a lane count and an executable", file=sys.stderr)
            return 2
        builds.append((int(lanes), binary))
    for plusarg in arguments.plusargs:
        if not plusarg.startswith("+"):
            print(f"workload_streams: {plusarg} is not a plusarg", file=sys.stderr)
            return 2
    logs = Path(arguments.logs)
    for lanes, _ in builds:
        (logs / f"lanes_{lanes}").mkdir(parents=True, exist_ok=True)
    seeds = seed_list(arguments.seeds)
    jobs = [(n, b, t, s) for n, b in builds for t in arguments.thresholds for s in seeds]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run_stream(*job, logs, arguments.timeout, arguments.plusargs), jobs))

    command = "scripts/workload_streams.py " + " ".join(sys.argv[1:])
    rows, errors = write_report(Path(arguments.output), results, builds, arguments.thresholds, command,
                                arguments.plusargs)
    print("\n".join(simple_table(HEADER, rows)))
    for result in errors:
        print(f"workload_streams: {result['lanes']} lanes, threshold {result['threshold']} seed {result['seed']}: "
              f"{result['error']}", file=sys.stderr)
    if errors:
        return 2
    return 1 if any(not r["passed"] for r in results) else 0


if __name__ == "__main__":
    sys.exit(main())
