#!/usr/bin/env python3
# =============================================================================
# xcheck.py : four-state reset check of the control outputs
# =============================================================================

import argparse
import json
import os
import subprocess
import sys

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
DESIGN     = os.path.join("designs", "ctp.json")
BENCH      = os.path.join("tb", "ctp_xcheck_tb.sv")
CASE_FILES = [os.path.join("tests", "cases", "directed", "cfg.hex"),
              os.path.join("tests", "cases", "directed", "words.hex")]
KIT_CELLS  = os.path.join("$FLOW_HOME", "platforms", "asap7", "verilog", "stdcell",
                          "asap7sc7p5t_SEQ_RVT_TT_220101.v")
TOP        = "ctp_xcheck_tb"
OUTPUT     = os.path.join("build", "tb", "xcheck")
TIME_LIMIT = 1800


# -----------------------------------------------------------------------------
# Source list
# -----------------------------------------------------------------------------
def source_files(design_path, root):
    if not os.path.isfile(design_path):
        raise SystemExit(f"xcheck: {design_path} is missing")
    with open(design_path) as design_file:
        design = json.load(design_file)

    files = list(design["files"])
    for macro in design.get("macros") or []:
        model = macro.get("model")
        if isinstance(model, str):
            files.append(model)
        elif model:
            files.extend(model)
    files.append(os.path.expandvars(KIT_CELLS))
    files.append(os.path.join(root, BENCH))

    missing = [name for name in files + [os.path.join(root, name) for name in CASE_FILES]
               if not os.path.isfile(name)]
    if missing:
        raise SystemExit(f"xcheck: missing sources: {' '.join(missing)}")
    return [os.path.abspath(name) for name in files]


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def main():
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs.",
                                     usage="%(prog)s [options] -- SIMULATOR COMMAND")
    parser.add_argument("--design", default=DESIGN, help="design file that names the sources")
    parser.add_argument("--out", default=OUTPUT, help="output folder")
    parser.add_argument("--root", default=".",
                        help="source tree that holds the bench and the case it reads, and where it runs")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        print("xcheck: no simulator command given (the make include in tools/ supplies it)")
        return 2

    os.chdir(REPOSITORY)
    output_folder = os.path.abspath(arguments.out)
    os.makedirs(output_folder, exist_ok=True)

    # The bench reads its case by a path relative to the folder it runs in.
    root = os.path.abspath(arguments.root)
    file_list = os.path.join(output_folder, "files.f")
    with open(file_list, "w") as listing:
        for name in source_files(arguments.design, root):
            listing.write(name + "\n")

    command = [word.replace("{files}", file_list).replace("{top}", TOP) for word in command]
    log_path = os.path.join(output_folder, "xcheck.log")
    print(f"xcheck: {arguments.design}, bench {os.path.relpath(os.path.join(root, BENCH))} run in {arguments.root}")
    try:
        finished = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, timeout=TIME_LIMIT, cwd=root)
        output = finished.stdout
        status = finished.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\nxcheck: stopped after {TIME_LIMIT} s\n"
        status = 1

    with open(log_path, "w") as log:
        log.write(output)

    lines = output.splitlines()
    passed = status == 0 and "XCHECK PASS" in lines and not any("XCHECK FAIL" in line for line in lines)
    for line in lines:
        if line.startswith("UNKNOWN") or line.startswith("XCHECK"):
            print(line)
    print(f"xcheck: {'PASS' if passed else 'FAIL'} (exit status {status}, log {os.path.relpath(log_path)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
