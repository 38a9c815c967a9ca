"""Equivalence job of a level's routed netlist against its RTL, with the scan chains held off.

equiv_job.py LEVEL BUILD NETLIST "SOURCES" "CELL_LIBS" "MACRO_LIBS" THREADS

The checker refuses inputs in its working folder and paths through a link, so the job runs in
the real folder build/LEVEL/equiv with its inputs in equiv/in/.
"""

import os
import re
import shutil
import subprocess
import sys


def strip_scan_outputs(text):
    """The stitched chains drive scan_out, which the RTL ties low: the copy keeps them as wires."""
    text = re.sub(r"^(\s*)output\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"\1wire \2scan_out;", text, flags=re.M)
    header, _, body = text.partition(");")
    header = re.sub(r",\s*scan_out\b", "", header)
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    return header + ");" + body


def main():
    level, build, netlist, sources, libs, macro_libs, threads = sys.argv[1:8]
    work = os.path.realpath(os.path.join(build, level, "equiv"))
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "reference.v")
    subprocess.run(["gatesyn", "ref", "--top", level, "--remove-port", "scan_out", "--ignore-assertions",
                    "--unit-per-file", "--findings", reference + ".found", "-o", reference]
                   + [arg for lib in (libs + " " + macro_libs).split() for arg in ("--lib", lib)] + sources.split(),
                   check=True)

    with open(netlist, encoding="utf-8") as handle:
        text = handle.read()
    candidate = os.path.join(inputs, "netlist.v")
    with open(candidate, "w", encoding="utf-8") as handle:
        handle.write(strip_scan_outputs(text))

    stages = os.path.realpath(os.path.join(build, level, "1_synth_hints"))
    shutil.copytree(stages, os.path.join(inputs, "hints"))

    findings = open(reference + ".found", encoding="utf-8").read()
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"
    lib_list = ", ".join(f"'{os.path.realpath(lib)}'" for lib in (libs + " " + macro_libs).split())
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{level}'
verilog_design2_top: '{level}'
liberty_files: [{lib_list}]
golden_x: {golden_x}
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
clock_gates: as_enables
mode: settled
hints: ['in/hints']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 3600
threads: {threads}
"""
    with open(os.path.join(work, "job.yaml"), "w", encoding="utf-8") as handle:
        handle.write(job)
    print(work)


if __name__ == "__main__":
    main()
