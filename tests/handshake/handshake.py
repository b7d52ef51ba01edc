#!/usr/bin/env python3
# =============================================================================
# handshake.py : ring update handshake bench on a source copy
# =============================================================================

import argparse
import json
import os
import subprocess
import sys

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                           os.pardir, os.pardir))
DESIGN     = os.path.join("designs", "ctp_950.json")
BENCH      = os.path.join(REPOSITORY, "tests", "handshake", "ctp_handshake_tb.sv")
KIT_CELLS  = os.path.join("$FLOW_HOME", "platforms", "asap7", "verilog", "stdcell",
                          "asap7sc7p5t_SEQ_RVT_TT_220101.v")
TOP        = "ctp_handshake_tb"
OUTPUT     = os.path.join("build", "tb", "handshake")
PASS_LINE  = "HANDSHAKE PASS"
GROUPS     = ("S0 ", "S1 ", "S2 ", "S3 ", "S4 ", "ring read-back")
TIME_LIMIT = 900


# -----------------------------------------------------------------------------
# Source list
# -----------------------------------------------------------------------------
def swap_prefix(name, prefix, root):
    if os.path.commonpath([name, prefix]) != prefix:
        raise SystemExit(f"handshake: {name} is not under {prefix}")
    return os.path.join(root, os.path.relpath(name, prefix))


def source_files(design_path, root):
    if not os.path.isfile(design_path):
        raise SystemExit(f"handshake: {design_path} is missing")
    with open(design_path) as design_file:
        design = json.load(design_file)

    # The design names its RTL under one source copy, which the root replaces.
    rtl = list(design["files"])
    prefix = os.path.dirname(os.path.dirname(rtl[0]))
    rtl.sort(key=lambda name: not name.endswith("_pkg.sv"))
    files = [swap_prefix(name, prefix, root) for name in rtl]

    for macro in design.get("macros") or []:
        model = macro.get("model")
        models = [model] if isinstance(model, str) else list(model or [])
        files.extend(swap_prefix(name, prefix, root) for name in models)
    files.append(os.path.expandvars(KIT_CELLS))
    files.append(BENCH)

    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise SystemExit(f"handshake: missing sources: {' '.join(missing)}")
    return [os.path.abspath(name) for name in files]


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def main():
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    parser = argparse.ArgumentParser(description="Ring update handshake bench on a source copy.",
                                     usage="%(prog)s [options] -- SIMULATOR COMMAND")
    parser.add_argument("--design", default=DESIGN, help="design file that names the sources")
    parser.add_argument("--root", default=".", help="source copy that holds rtl/ and tb/models/")
    parser.add_argument("--out", default=OUTPUT, help="output folder")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        print("handshake: no simulator command given (the make include in tools/ supplies it)")
        return 2

    root = os.path.abspath(arguments.root)
    output_folder = os.path.abspath(arguments.out)
    os.chdir(REPOSITORY)
    os.makedirs(output_folder, exist_ok=True)

    file_list = os.path.join(output_folder, "files.f")
    with open(file_list, "w") as listing:
        for name in source_files(arguments.design, root):
            listing.write(name + "\n")

    command = [word.replace("{files}", file_list).replace("{top}", TOP) for word in command]
    log_path = os.path.join(output_folder, "handshake.log")
    print(f"handshake: sources from {root}")
    try:
        finished = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, timeout=TIME_LIMIT, cwd=output_folder)
        output = finished.stdout
        status = finished.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nhandshake: stopped after {TIME_LIMIT} s\n"
        status = 1
    except OSError as error:
        output = f"handshake: {error}\n"
        status = 1

    with open(log_path, "w") as log:
        log.write(output)

    # Every group must have reported, and the pass line must come last.
    lines = [line.rstrip() for line in output.splitlines() if line.strip()]
    summaries = [line for line in lines if line.startswith(GROUPS)]
    reported = all(any(line.startswith(group) for line in summaries) for group in GROUPS)
    passed = status == 0 and reported and bool(lines) and lines[-1] == PASS_LINE
    for line in lines:
        if line.startswith(GROUPS + ("FAIL", "HANDSHAKE")):
            print(line)
    if not reported:
        print("handshake: a group summary is missing")
    print(f"handshake: {'PASS' if passed else 'FAIL'} (exit status {status}, "
          f"log {os.path.relpath(log_path)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
