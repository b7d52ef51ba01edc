#!/usr/bin/env python3
# =============================================================================
# flag_mutants.py : mutants of the no-cluster rule for flagged crossings
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

REPOSITORY  = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
DESIGN      = os.path.join("designs", "ctp_spare_eco.json")
TESTS       = "errors,early_first"
KIT_CELLS   = os.path.join("$FLOW_HOME", "platforms", "asap7", "verilog", "stdcell",
                           "asap7sc7p5t_SEQ_RVT_TT_220101.v")
OUTPUT      = os.path.join("build", "tb", "flag_mutants")
BUILD_LIMIT = 600
RUN_LIMIT   = 300

MERGE_GATE  = "assign shift_in = {choice[CLUSTER_BITS-1] && !held_error, choice[CLUSTER_BITS-2:0]};"
HELD_FLAG   = "assign held_error = summary_word[52];"
SLOT_0_WORD = "FIRST_WORD + 7'd1:  res_data <= clusters[0 +: WORD_BITS];"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------
# Name, description, and the edits as (file, text, replacement). Each text
# must occur exactly once in the patched RTL.
MUTANTS = [
    ("gate_removed", "valid bit of every winner passed unchanged", [
        ("ctp_merge.sv", MERGE_GATE, "assign shift_in = choice;"),
    ]),
    ("gate_slot_0", "gate moved to the output of slot 0 only", [
        ("ctp_merge.sv", MERGE_GATE, "assign shift_in = choice;"),
        ("ctp_results.sv", SLOT_0_WORD,
         "FIRST_WORD + 7'd1:  res_data <= clusters[0 +: WORD_BITS] & ~{40'd0, held_error, 23'd0};"),
    ]),
    ("gate_bit_22", "gate on bit 22 (top bit of phi) in place of bit 23", [
        ("ctp_merge.sv", MERGE_GATE,
         "assign shift_in = {choice[CLUSTER_BITS-1], choice[CLUSTER_BITS-2] && !held_error, "
         "choice[CLUSTER_BITS-3:0]};"),
    ]),
    ("flag_bit_51", "flag taken from bit 51 of the word 0 register (sign of Ey)", [
        ("ctp_results.sv", HELD_FLAG, "assign held_error = summary_word[51];"),
    ]),
    ("flag_inverted", "valid bit kept only where the flag is set", [
        ("ctp_merge.sv", MERGE_GATE,
         "assign shift_in = {choice[CLUSTER_BITS-1] && held_error, choice[CLUSTER_BITS-2:0]};"),
    ]),
    ("flag_early", "flag taken from the schedule at edge 25, before the picks of the crossing ahead end", [
        ("ctp_results.sv", HELD_FLAG, "assign held_error = middle_error;"),
    ]),
    ("flag_late", "flag registered at the pick clock, so each first pick sees the crossing before", [
        ("ctp_merge.sv", MERGE_GATE,
         "logic pick_error;\n\n"
         "  always_ff @(posedge pick_clk) begin\n"
         "    pick_error <= held_error;\n"
         "  end\n\n"
         "  assign shift_in = {choice[CLUSTER_BITS-1] && !pick_error, choice[CLUSTER_BITS-2:0]};"),
    ]),
]

# The unchanged RTL must pass every run
CONTROL = ("unchanged", "patched RTL as released", [])


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Design and sources
# -----------------------------------------------------------------------------
def read_design(path, tests):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as design_file:
        design = json.load(design_file)

    models = []
    for macro in design.get("macros") or []:
        model = macro.get("model")
        if isinstance(model, str):
            models.append(model)
        elif model:
            models.extend(model)
    models.append(os.path.expandvars(KIT_CELLS))

    bench = design.get("bench") or {}
    runs = []
    for test in tests:
        found = [plusargs for plusargs in bench.get("plusargs") or [] if f"+test={test}" in plusargs.split()]
        if len(found) != 1:
            raise CannotRun(f"{path} names {len(found)} runs of +test={test}, not one")
        runs.append(found[0])

    rtl = list(design["files"])
    missing = [name for name in rtl + models + bench["files"] if not os.path.isfile(name)]
    if missing:
        raise CannotRun(f"missing sources: {' '.join(missing)}")

    period = design["clocks"][0]["period_ns"]
    return rtl, models, bench["files"], bench["top"], runs, period


def write_sources(mutant, rtl, models, bench_files, folder):
    name, _, edits = mutant
    source = os.path.join(folder, "rtl")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)

    copies = {}
    for path in rtl:
        copy = os.path.join(source, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies[os.path.basename(path)] = copy

    for file_name, text, replacement in edits:
        if file_name not in copies:
            raise CannotRun(f"mutant {name}: {file_name} is not a design file")
        with open(copies[file_name]) as handle:
            content = handle.read()
        if content.count(text) != 1:
            raise CannotRun(f"mutant {name}: the text to change occurs {content.count(text)} times in {file_name}")
        with open(copies[file_name], "w") as handle:
            handle.write(content.replace(text, replacement))

    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(list(copies.values()) + models + bench_files) + "\n")
    return file_list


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
        output += f"\nflag mutants: stopped after {limit} s\n"
        status = None
        timed_out = True
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in words) + "\n")
        log.write(output)
    return output, status, timed_out, time.monotonic() - started


def test_of(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    return plusargs


# A run passes on exit status 0 with BENCH PASS as the bench's last line
def run_passes(output, status, timed_out, tool_lines):
    lines = [line for line in output.splitlines() if line.strip() and not tool_lines.search(line)]
    if timed_out or status != 0:
        return False
    if any("BENCH FAIL" in line for line in lines):
        return False
    return bool(lines) and lines[-1] == "BENCH PASS"


# Steps of the bench that report their own crossing
STEP_LINE = re.compile(r"^MISMATCH\s+\S+ ns: (.+): (result of serial \d+ differs|no result of serial \d+|"
                       r"serial \d+ taken with flag .*|\d+ valid slots of .*|crossing not started)$")


def failed_steps(output):
    steps = []
    for line in output.splitlines():
        match = STEP_LINE.match(line)
        if match and match.group(1) not in steps:
            steps.append(match.group(1))
    return steps


def first_mismatch(output):
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            return line
    return ""


# -----------------------------------------------------------------------------
# Mutant runs
# -----------------------------------------------------------------------------
def try_mutant(mutant, arguments, sources, tool_lines):
    name = mutant[0]
    rtl, models, bench_files, top, runs, period = sources
    folder = os.path.join(arguments.out, name)
    os.makedirs(folder, exist_ok=True)

    file_list = write_sources(mutant, rtl, models, bench_files, folder)
    values = {"files": file_list, "top": top, "folder": os.path.join(folder, "bench")}
    build_log = os.path.join(folder, "build.log")
    _, status, timed_out, seconds = execute(fill(arguments.build, values), build_log, BUILD_LIMIT)
    if status != 0:
        return name, None, f"did not build ({'time-out' if timed_out else f'exit status {status}'}, log {build_log})"

    outcomes = []
    for plusargs in runs:
        test = test_of(plusargs)
        words = fill(arguments.run, values) + plusargs.split() + [f"+period_ns={period}"]
        log_path = os.path.join(folder, f"{test}.log")
        output, status, timed_out, run_seconds = execute(words, log_path, RUN_LIMIT)
        passed = run_passes(output, status, timed_out, tool_lines)
        outcomes.append((test, passed, run_seconds, first_mismatch(output), failed_steps(output), log_path))
    return name, outcomes, f"built in {seconds:.1f} s"


def main():
    parser = argparse.ArgumentParser(description="Runs the bench on mutants of the no-cluster rule.")
    parser.add_argument("--build", required=True, help="simulator build command")
    parser.add_argument("--run", required=True, help="command that runs the built bench")
    parser.add_argument("--tool-lines", default="^$", help="pattern of the simulator's own output lines")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default=DESIGN, help="design file of the patched sources and bench runs")
    parser.add_argument("--tests", default=TESTS, help="bench runs to try, by +test= name")
    parser.add_argument("--out", default=OUTPUT, help="output folder")
    arguments = parser.parse_args()

    os.chdir(REPOSITORY)
    tool_lines = re.compile(arguments.tool_lines)
    try:
        sources = read_design(arguments.design, arguments.tests.split(","))
    except CannotRun as fault:
        print(f"CHECK FAIL flag mutants: {fault}")
        return 1
    print(f"flag mutants: {arguments.design}, runs {arguments.tests}, {len(MUTANTS)} mutants")

    mutants = [CONTROL] + MUTANTS
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            results = list(pool.map(lambda mutant: try_mutant(mutant, arguments, sources, tool_lines), mutants))
    except CannotRun as fault:
        print(f"CHECK FAIL flag mutants: {fault}")
        return 1

    # Table
    faults = []
    descriptions = {name: text for name, text, _ in mutants}
    print(f"{'Mutant':<16} {'Verdict':<10} Runs")
    for name, outcomes, note in results:
        if outcomes is None:
            print(f"{name:<16} {'no build':<10} {note}")
            faults.append(f"{name} {note}")
            continue
        failing = [test for test, passed, _, _, _, _ in outcomes if not passed]
        if name == CONTROL[0]:
            verdict = "passes" if not failing else "fails"
            if failing:
                faults.append(f"the unchanged RTL fails {' '.join(failing)}")
        else:
            verdict = "caught" if failing else "survives"
            if not failing:
                faults.append(f"{name} survives")
        runs = ", ".join(f"{test} {'pass' if passed else 'FAIL'} ({seconds:.1f} s)"
                         for test, passed, seconds, _, _, _ in outcomes)
        print(f"{name:<16} {verdict:<10} {runs}")
        print(f"{'':<16} {'':<10} {descriptions[name]}")
        for test, passed, _, mismatch, steps, log_path in outcomes:
            if passed or name == CONTROL[0]:
                continue
            print(f"{'':<16} {'':<10} {test}, log {log_path}")
            print(f"{'':<16} {'':<10}   first: {mismatch or 'no MISMATCH line'}")
            for step in steps:
                print(f"{'':<16} {'':<10}   step: {step}")

    if faults:
        print(f"CHECK FAIL flag mutants: {'; '.join(faults)}")
        return 1
    print(f"CHECK PASS flag mutants: {len(MUTANTS)} of {len(MUTANTS)} caught, unchanged RTL passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
