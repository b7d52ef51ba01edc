#!/usr/bin/env python3
# =============================================================================
# xcheck.py : four-state reset check of the control outputs
# =============================================================================

import json
import os
import subprocess
import sys

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
DESIGN     = os.path.join("designs", "ctp.json")
BENCH      = os.path.join("tb", "ctp_xcheck_tb.sv")
KIT_CELLS  = os.path.join("$FLOW_HOME", "platforms", "asap7", "verilog", "stdcell",
                          "asap7sc7p5t_SEQ_RVT_TT_220101.v")
TOP        = "ctp_xcheck_tb"
OUTPUT     = os.path.join("build", "tb", "xcheck")
TIME_LIMIT = 1800


# -----------------------------------------------------------------------------
# Source list
# -----------------------------------------------------------------------------
def source_files():
    with open(DESIGN) as design_file:
        design = json.load(design_file)

    files = list(design["files"])
    for macro in design.get("macros") or []:
        model = macro.get("model")
        if isinstance(model, str):
            files.append(model)
        elif model:
            files.extend(model)
    files.append(os.path.expandvars(KIT_CELLS))
    files.append(BENCH)

    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise SystemExit(f"xcheck: missing sources: {' '.join(missing)}")
    return files


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--"]:
        arguments = arguments[1:]
    if not arguments:
        print("xcheck: no simulator command given (the make include in tools/ supplies it)")
        return 2

    os.chdir(REPOSITORY)
    os.makedirs(OUTPUT, exist_ok=True)

    file_list = os.path.join(OUTPUT, "files.f")
    with open(file_list, "w") as listing:
        for name in source_files():
            listing.write(name + "\n")

    command = [word.replace("{files}", file_list).replace("{top}", TOP) for word in arguments]
    log_path = os.path.join(OUTPUT, "xcheck.log")
    try:
        finished = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, timeout=TIME_LIMIT)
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
    print(f"xcheck: {'PASS' if passed else 'FAIL'} (exit status {status}, log {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
