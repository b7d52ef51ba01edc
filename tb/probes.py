#!/usr/bin/env python3
# =============================================================================
# probes.py : clock gate and tile port probes on every run
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

REPOSITORY  = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
DESIGN      = os.path.join("designs", "ctp.json")
PROBE_FILES = [os.path.join("tb", "ctp_probe_pkg.sv"),
               os.path.join("tb", "ctp_gate_probe.sv"),
               os.path.join("tb", "ctp_tile_probe.sv")]
KIT_CELLS   = os.path.join("$FLOW_HOME", "platforms", "asap7", "verilog", "stdcell",
                           "asap7sc7p5t_SEQ_RVT_TT_220101.v")
OUTPUT      = os.path.join("build", "tb", "probes")
BUILD_LIMIT = 600
RUN_LIMIT   = 300

# Printed once every probe is found
PROBES_LINE = re.compile(r"probes: \d+ clock gates, \d+ tiles$")


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Design and sources
# -----------------------------------------------------------------------------
def read_design(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as design_file:
        design = json.load(design_file)

    bench = design.get("bench") or {}
    if not bench.get("plusargs"):
        raise CannotRun(f"{path} names no bench runs")

    files = list(design["files"])
    for macro in design.get("macros") or []:
        model = macro.get("model")
        if isinstance(model, str):
            files.append(model)
        elif model:
            files.extend(model)
    files.append(os.path.expandvars(KIT_CELLS))
    files.extend(PROBE_FILES)
    files.extend(bench["files"])

    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CannotRun(f"missing sources: {' '.join(missing)}")

    period = design["clocks"][0]["period_ns"]
    return files, bench["top"], bench["plusargs"], period


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def fill(command, values):
    words = shlex.split(command)
    for key, value in values.items():
        words = [word.replace("{" + key + "}", value) for word in words]
    return words


def execute(words, log_path, limit):
    started = time.monotonic()
    try:
        finished = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, errors="replace", timeout=limit)
        output = finished.stdout
        status = finished.returncode
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nprobes: stopped after {limit} s\n"
        status = None
        timed_out = True
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in words) + "\n")
        log.write(output)
    return output, status, timed_out, time.monotonic() - started


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The case folder is left out of the name, as every run of a design shares it.
def run_name(plusargs):
    words = [word.lstrip("+") for word in plusargs.split() if not word.startswith("+cases=")]
    return ",".join(words).replace("/", "_")


def judge_run(output, status, timed_out, tool_lines):
    lines = output.splitlines()
    bench_lines = [line for line in lines if line.strip() and not tool_lines.search(line)]
    mismatches = [line for line in lines if line.startswith("MISMATCH")]

    if timed_out:
        return ["time-out"], mismatches

    faults = []
    if status != 0:
        faults.append(f"exit status {status}")
    if not any(PROBES_LINE.match(line) for line in lines):
        faults.append("the probes were not found or not compiled in")
    if any("BENCH FAIL" in line for line in lines):
        faults.append("BENCH FAIL")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        faults.append("the run does not end in BENCH PASS")
    return faults, mismatches


def main():
    parser = argparse.ArgumentParser(description="Runs every bench run with the clock gate and tile port probes.")
    parser.add_argument("--build", required=True, help="simulator build command")
    parser.add_argument("--run", required=True, help="command that runs the built bench")
    parser.add_argument("--tool-lines", default="^$", help="pattern of the simulator's own output lines")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default=DESIGN, help="design file that names the sources and bench runs")
    parser.add_argument("--out", default=OUTPUT, help="output folder")
    arguments = parser.parse_args()

    os.chdir(REPOSITORY)
    folder = arguments.out
    os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
    tool_lines = re.compile(arguments.tool_lines)

    try:
        files, top, runs, period = read_design(arguments.design)
    except CannotRun as fault:
        print(f"CHECK FAIL probes: {fault}")
        return 1
    print(f"probes: {arguments.design}, {len(runs)} runs")

    # Build
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    values = {"files": file_list, "top": top, "folder": os.path.join(folder, "bench")}
    build_log = os.path.join(folder, "build.log")
    output, status, timed_out, seconds = execute(fill(arguments.build, values), build_log, BUILD_LIMIT)
    if status != 0:
        print("\n".join(output.splitlines()[-20:]))
        print(f"CHECK FAIL probes: the bench did not build ({'time-out' if timed_out else f'exit status {status}'}, "
              f"log {build_log})")
        return 1
    print(f"probes: bench built in {seconds:.1f} s")

    # Runs
    def one_run(plusargs):
        name = run_name(plusargs)
        # The first clock's period is added, as the sign-off bench adds it.
        words = fill(arguments.run, values) + plusargs.split() + [f"+period_ns={period}"]
        log_path = os.path.join(folder, "runs", name + ".log")
        output, status, timed_out, seconds = execute(words, log_path, RUN_LIMIT)
        faults, mismatches = judge_run(output, status, timed_out, tool_lines)
        return name, faults, mismatches, seconds, log_path

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(one_run, runs))

    failed = []
    for name, faults, mismatches, seconds, log_path in results:
        if not faults:
            print(f"PASS  {name} ({seconds:.1f} s)")
            continue
        failed.append(name)
        print(f"FAIL  {name} ({seconds:.1f} s): {', '.join(faults)}, log {log_path}")
        for line in mismatches[:5]:
            print("      " + line)
        if len(mismatches) > 5:
            print(f"      and {len(mismatches) - 5} more")

    if failed:
        print(f"MISS probes {len(failed)} of {len(results)} runs fail: {' '.join(failed)}")
        print("CHECK FAIL probes")
        return 1
    print(f"CHECK PASS probes: {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
