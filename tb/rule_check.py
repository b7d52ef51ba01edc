#!/usr/bin/env python3
# =============================================================================
# rule_check.py : both release benches against both seed rules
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
OLD_DESIGN  = os.path.join("designs", "ctp.json")
NEW_DESIGN  = os.path.join("designs", "ctp_eco.json")
OLD_TEST    = "directed"
NEW_TEST    = "thresholds"
KIT_CELLS   = os.path.join("$FLOW_HOME", "platforms", "asap7", "verilog", "stdcell",
                           "asap7sc7p5t_SEQ_RVT_TT_220101.v")
OUTPUT      = os.path.join("build", "tb", "rule")
BUILD_LIMIT = 600
RUN_LIMIT   = 300

# Result comparisons of the bench, one line a crossing
RESULT_LINE  = re.compile(r"^MISMATCH .*: case \S+ crossing \d+ \(serial \d+, count \d+, edge 0 at \d+\), "
                          r"configuration \d+$")
SUMMARY_LINE = re.compile(r"^run \S+: \d+ crossings checked, .* (\d+) errors$")


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Releases
# -----------------------------------------------------------------------------
def read_release(path, test):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as design_file:
        design = json.load(design_file)

    rtl = list(design["files"])
    for macro in design.get("macros") or []:
        model = macro.get("model")
        if isinstance(model, str):
            rtl.append(model)
        elif model:
            rtl.extend(model)
    rtl.append(os.path.expandvars(KIT_CELLS))

    bench = design.get("bench") or {}
    runs = [plusargs for plusargs in bench.get("plusargs") or [] if f"+test={test}" in plusargs.split()]
    if len(runs) != 1:
        raise CannotRun(f"{path} names {len(runs)} runs of +test={test}, not one")

    missing = [name for name in rtl + bench["files"] if not os.path.isfile(name)]
    if missing:
        raise CannotRun(f"missing sources: {' '.join(missing)}")

    return {"rtl": rtl, "bench": bench["files"], "top": bench["top"], "run": runs[0],
            "period": design["clocks"][0]["period_ns"]}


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
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nrule: stopped after {limit} s\n"
        status = None
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in words) + "\n")
        log.write(output)
    return output, status, time.monotonic() - started


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
# A run that must fail counts only when the bench reached its own verdict
# with result mismatches, so a build or run fault is never taken for the rule.
def judge(output, status, must_pass, tool_lines):
    lines = output.splitlines()
    bench_lines = [line for line in lines if line.strip() and not tool_lines.search(line)]
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    results = [line for line in mismatches if RESULT_LINE.match(line)]
    summary = [match for match in map(SUMMARY_LINE.match, lines) if match]
    errors = int(summary[-1].group(1)) if summary else None

    if status is None:
        return ["time-out"], mismatches, results, errors
    if not summary:
        return ["the bench gave no verdict"], mismatches, results, errors

    faults = []
    if must_pass:
        if status != 0:
            faults.append(f"exit status {status}")
        if mismatches or not bench_lines or bench_lines[-1] != "BENCH PASS":
            faults.append("the run does not pass")
    else:
        if "BENCH FAIL" not in lines:
            faults.append("the run passes")
        elif not results:
            faults.append("the run fails without a result mismatch")
    return faults, mismatches, results, errors


def main():
    parser = argparse.ArgumentParser(description="Runs the benches of releases 1.0 and 1.1 on the RTL of both.")
    parser.add_argument("--build", required=True, help="simulator build command")
    parser.add_argument("--run", required=True, help="command that runs the built bench")
    parser.add_argument("--tool-lines", default="^$", help="pattern of the simulator's own output lines")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--old-design", default=OLD_DESIGN, help="design file of release 1.0")
    parser.add_argument("--new-design", default=NEW_DESIGN, help="design file of release 1.1")
    parser.add_argument("--out", default=OUTPUT, help="output folder")
    arguments = parser.parse_args()

    os.chdir(REPOSITORY)
    folder = arguments.out
    os.makedirs(folder, exist_ok=True)
    tool_lines = re.compile(arguments.tool_lines)

    try:
        releases = {"1.0": read_release(arguments.old_design, OLD_TEST),
                    "1.1": read_release(arguments.new_design, NEW_TEST)}
    except CannotRun as fault:
        print(f"CHECK FAIL rule: {fault}")
        return 1

    # Bench release, RTL release, must pass
    pairs = [("1.0", "1.0", True), ("1.1", "1.1", True), ("1.0", "1.1", False), ("1.1", "1.0", False)]

    # Builds
    def build(pair):
        bench, rtl, _ = pair
        name = f"bench_{bench}_rtl_{rtl}"
        os.makedirs(os.path.join(folder, name), exist_ok=True)
        file_list = os.path.join(folder, name, "files.f")
        with open(file_list, "w") as listing:
            listing.write("\n".join(releases[rtl]["rtl"] + releases[bench]["bench"]) + "\n")
        values = {"files": file_list, "top": releases[bench]["top"], "folder": os.path.join(folder, name, "bench")}
        log_path = os.path.join(folder, name, "build.log")
        output, status, seconds = execute(fill(arguments.build, values), log_path, BUILD_LIMIT)
        return name, values, status, seconds, log_path

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        builds = list(pool.map(build, pairs))

    broken = [(name, status, log_path) for name, _, status, _, log_path in builds if status != 0]
    for name, status, log_path in broken:
        print(f"FAIL  {name} did not build ({'time-out' if status is None else f'exit status {status}'}, "
              f"log {log_path})")
    if broken:
        print("CHECK FAIL rule: a bench did not build")
        return 1
    print(f"rule: four benches built in {max(seconds for _, _, _, seconds, _ in builds):.1f} s")

    # Runs
    def one_run(pair, built):
        bench, rtl, must_pass = pair
        name, values, _, _, _ = built
        plusargs = releases[bench]["run"]
        words = fill(arguments.run, values) + plusargs.split() + [f"+period_ns={releases[bench]['period']}"]
        log_path = os.path.join(folder, name, "run.log")
        output, status, seconds = execute(words, log_path, RUN_LIMIT)
        return (bench, rtl, must_pass, plusargs, seconds, log_path) + judge(output, status, must_pass, tool_lines)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(one_run, pairs, builds))

    failed = []
    for bench, rtl, must_pass, plusargs, seconds, log_path, faults, mismatches, matched, errors in results:
        title = f"{bench} bench ({plusargs}) on {rtl} RTL"
        verdict = "passes" if must_pass else f"fails with {len(matched)} result mismatches"
        if faults:
            failed.append(f"{bench}/{rtl}")
            print(f"FAIL  {title} ({seconds:.1f} s): {', '.join(faults)}, log {log_path}")
        else:
            print(f"PASS  {title} ({seconds:.1f} s): {verdict}")
        if not must_pass:
            shown = [line for line in mismatches if line != "MISMATCH further reports suppressed"]
            print(f"      {len(shown)} mismatch lines shown, {len(matched)} of them results, "
                  f"{errors if errors is not None else 'no'} errors counted by the bench")
            for line in shown:
                print("      " + line)

    if failed:
        print(f"MISS rule {len(failed)} of {len(results)} bench and RTL pairs (bench/RTL): {' '.join(failed)}")
        print("CHECK FAIL rule")
        return 1
    print("CHECK PASS rule: each bench passes on its own RTL and fails on the other's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
