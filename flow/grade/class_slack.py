#!/usr/bin/env python3
# =============================================================================
# class_slack.py : worst flat setup slack by class of path end
# =============================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

TILE_INPUTS = ("tw_", "cfg_apply", "rp_", "rst_n", "rho", "scan_in", "scan_en")
TILE_OUTPUTS = ("rgn_", "row_", "cl_")
CLOCKS = {"clk", "ring_clk"}


def slack(text):
    # Empty, INF and the timer's huge values stand for no constrained path
    if text.strip() in ("", "INF", "inf", "-INF", "-inf"):
        return None
    value = float(text)
    return None if math.isinf(value) or abs(value) >= 1e20 else value


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit("class slack: %s is missing or empty" % path)
    rows = []
    with open(path, newline="") as handle:
        for name, late, early in csv.reader(handle, delimiter="\t"):
            rows.append((name, slack(late)))
    return rows


def tile_class(pin):
    port = pin.split("/", 1)[1]
    if port in CLOCKS or port.startswith("ring_") or port in ("scan_in[0]", "scan_out[0]"):
        return None
    if port.startswith("ex_"):
        return "crossings between tiles"
    if port.startswith(TILE_INPUTS):
        return "tile input ports"
    if port.startswith(TILE_OUTPUTS) or port.startswith("scan_out"):
        return "tile output ports"
    sys.exit("class slack: no class for tile pin %s" % pin)


def block_class(port):
    if port in CLOCKS or port.startswith("ring_") or port in ("rst_n", "scan_en"):
        return None
    if port.startswith("in_"):
        return "block inputs"
    if port.startswith("res_"):
        return "block outputs"
    if port.startswith("scan_out"):
        return "scan outputs"
    if port.startswith("scan_in"):
        return "scan inputs"
    sys.exit("class slack: no class for block port %s" % port)


def main():
    parser = argparse.ArgumentParser(description="Worst flat setup slack at SS by class of path end.")
    parser.add_argument("--folder", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--session", default="flat_func_SS")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    worst = {}

    def take(group, name, value):
        if value is not None and (group not in worst or value < worst[group][1]):
            worst[group] = (name, value)

    for pin, value in read_table(folder / (arguments.session + ".ports.tsv")):
        group = tile_class(pin)
        if group:
            take(group, pin, value)
    for port, value in read_table(folder / (arguments.session + ".block.tsv")):
        group = block_class(port)
        if group:
            take(group, port, value)
    for pin, value in read_table(folder / (arguments.session + ".gates.tsv")):
        take("clock gate enables", pin, value)

    print("%-26s %9s  %s" % ("class", "slack ps", "worst end"))
    for group in ["tile input ports", "tile output ports", "crossings between tiles", "block inputs",
                  "block outputs", "scan inputs", "scan outputs", "clock gate enables"]:
        if group not in worst:
            sys.exit("class slack: no timed end in class %s" % group)
        name, value = worst[group]
        print("%-26s %9.1f  %s" % (group, value, name))


if __name__ == "__main__":
    main()
