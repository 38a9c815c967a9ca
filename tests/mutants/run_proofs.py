#!/usr/bin/env python3
"""Run the proofs that surviving mutants change no output, each with its negative."""

import argparse
import concurrent.futures
import os
import re
import signal
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]


def header(proof_file, key):
    for line in proof_file.read_text().splitlines():
        if line.startswith(f"# {key}:"):
            return line.split(":", 1)[1].strip()
    return ""


def mutate(folder, variant, run_dir):
    """Apply the variant's sed script to a copy of its RTL file and rename the module."""
    script = folder / f"{variant}.sed"
    unit = script.read_text().splitlines()[0].lstrip("# ").strip()
    source = ROOT / unit
    module = source.stem
    result = subprocess.run(["sed", "-f", str(script), str(source)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{variant}.sed: {result.stderr.strip()}")
    original = source.read_text()
    if result.stdout == original:
        raise RuntimeError(f"{variant}.sed changes nothing in {unit}")
    renamed, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", result.stdout, flags=re.M)
    if count != 1:
        raise RuntimeError(f"module {module} not found in {unit}")
    target = run_dir / variant / "unit_mutant.sv"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(renamed)


def prepare(folder, out):
    run_dir = out / folder.name
    shutil.rmtree(run_dir, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", run_dir / "rtl")
    for path in folder.iterdir():
        if path.suffix in (".sv", ".sby"):
            shutil.copy(path, run_dir / path.name)
    for variant in ("mutant", "negative"):
        mutate(folder, variant, run_dir)
    return run_dir


def run_task(run_dir, task, timeout):
    """Run one task of proof.sby; return its verdict, its depth and the log's last lines."""
    log_path = run_dir / f"{task}.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "proof.sby", task], cwd=run_dir, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the solver runs in a child of sby, so end the whole group
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", f"after {timeout} s", time.monotonic() - start
    text = log_path.read_text()
    seconds = time.monotonic() - start
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    if not done:
        return "ERROR", "no verdict in " + log_path.name, seconds
    verdict = done.group(1)
    depth = ""
    frame = re.findall(r"Proved output \d+ in frame (\d+)( \(trivial\))?", text)
    step = re.findall(r"failed assertion .* step (\d+)", text)
    checked = re.findall(r"Checking assertions in step (\d+)", text)
    if verdict == "PASS" and frame and all(trivial for _, trivial in frame):
        depth = "the copies merge into one circuit before the search"
    elif verdict == "PASS" and frame:
        depth = f"inductive at frame {max(int(f) for f, _ in frame)}"
    elif verdict == "PASS" and checked:
        depth = f"bounded, steps 0 to {max(int(s) for s in checked)}"
    elif verdict == "FAIL" and step:
        depth = f"difference at step {step[0]}"
    return verdict, depth, seconds


def prove(folder, out, timeout):
    proof_file = folder / "proof.sby"
    number = scope = ""
    try:
        number = header(proof_file, "mutant")
        scope = header(proof_file, "scope")
        run_dir = prepare(folder, out)
    except (OSError, RuntimeError) as error:
        return False, f"FAIL  mutant {number:>3} {folder.name}: can't run: {error}"
    verdict, depth, seconds = run_task(run_dir, "proof", timeout)
    negative, negative_depth, negative_seconds = run_task(run_dir, "negative", timeout)
    passed = verdict == "PASS" and negative == "FAIL"
    line = (f"{'PASS' if passed else 'FAIL'}  mutant {number:>3} {folder.name}: proof {verdict} ({depth}, {seconds:.0f} s); "
            f"negative {negative} ({negative_depth}, {negative_seconds:.0f} s); {scope}")
    return passed, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "mutant_proofs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof and each negative")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("names", nargs="*", help="folders under tests/mutants; all by default")
    args = parser.parse_args()

    folders = sorted(path.parent for path in HERE.glob("*/proof.sby"))
    if args.names:
        folders = [HERE / name for name in args.names]
    if not folders:
        print("FAIL  no proofs found")
        return 1
    if shutil.which("sby") is None:
        print("FAIL  sby is not on PATH")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda folder: prove(folder, args.out, args.timeout), folders))
    for _, line in results:
        print(line)
    failed = sum(not passed for passed, _ in results)
    print(f"mutant proofs: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
