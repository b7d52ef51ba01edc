#!/usr/bin/env python3
# =============================================================================
# tile_budgets.py : tile port budgets of the 950 ps grade
# =============================================================================

import argparse
import csv
import math
import re
import sys

# Setup uncertainty of both levels, in ps
UNCERTAINTY = 30.0

STEP = 5.0

SCALARS = {"tw_valid", "tw_first", "cfg_apply", "rp_valid", "rp_first", "rst_n", "rgn_valid", "row_valid", "cl_valid"}

# Ports of each group in the session's table, by bus, as the tile's
# constraints name them. Each bus keeps the top's part of its own transfer.
GROUPS = [
    ("tw input", "input", ["tw_valid", "tw_first", "tw_et", "cfg_apply"]),
    ("rp input", "input", ["rp_valid", "rp_first", "rp_et"]),
    ("rst_n input", "input", ["rst_n"]),
    ("rho input", "input", ["rho"]),
    ("scan input", "input", ["scan_in"]),
    ("results output", "output", ["rgn_valid", "rgn_sum", "row_valid", "row_sum", "cl_valid", "cl_data"]),
    ("ex pair", "both", ["ex_*"]),
    ("scan output", "output", ["scan_out"]),
]

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$core\s+-max\s+([0-9.]+)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]")


def release_budgets(path):
    """-max delay of each port pattern on clk in the release constraints"""
    budgets = []
    with open(path) as handle:
        for line in handle:
            match = DELAY.match(line.strip())
            if match:
                direction, delay, ports = match.groups()
                budgets += [(direction, pattern, float(delay)) for pattern in ports.strip("{}").split()]
    return budgets


def release_budget(budgets, ports):
    found = set()
    for port in ports:
        for direction, pattern, delay in budgets:
            if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
                found.add(delay)
    if len(found) != 1:
        sys.exit(f"tile budgets: ports {ports} have release budgets {sorted(found)}, not one")
    return found.pop()


def round_up(value):
    return STEP * math.ceil(value / STEP - 1e-9)


def main():
    parser = argparse.ArgumentParser(description="Derive the tile's port budgets from flat timing of the routed top.")
    parser.add_argument("--budget", required=True, help="the flat session's table of tile pins")
    parser.add_argument("--release-sdc", required=True, help="the release's tile constraints")
    parser.add_argument("--period", type=float, required=True, help="clk period, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    worst = {}
    missing = {}
    with open(args.budget, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["group"] == "mean":
                continue
            group = f"{row['group']} {row['direction']}"
            if group == "ex pair":
                bus = "ex_*"
            else:
                bus = re.sub(r"\[\d+\]", "", row["pin"].split(">")[0].split("/")[-1])
            key = (group, bus)
            if row["top_ps"] == "-":
                missing[key] = missing.get(key, 0) + 1
                continue
            top = float(row["top_ps"])
            if key not in worst or top > worst[key][0]:
                worst[key] = (top, row["pin"])

    budgets = release_budgets(args.release_sdc)
    share = args.period - UNCERTAINTY
    table = []
    for group, direction, buses in GROUPS:
        for bus in buses:
            if (group, bus) not in worst:
                sys.exit(f"tile budgets: no pin of {bus} was timed")
            top, pin = worst[(group, bus)]

            # Between tiles the rest of the cycle is split evenly between
            # sender and receiver, so both sides get the same budget.
            outside = top + (share - top) / 2 if group == "ex pair" else top
            budget = round_up(outside)
            example = ["ex_w_in[0]", "ex_w_out[0]"] if bus == "ex_*" else [bus if bus in SCALARS else bus + "[1]"]
            table.append([bus, direction, pin, f"{top:.1f}", f"{budget:.0f}", f"{share - budget:.0f}",
                          f"{release_budget(budgets, example):.0f}"])

    columns = ["ports", "direction", "worst pin", "top part ps", "budget ps", "tile share ps",
               "release 1.5 budget ps"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(table)

    widths = [max(len(str(line[index])) for line in [columns] + table) for index in range(len(columns))]
    for line in [columns] + table:
        print("  ".join(str(value).ljust(width) for value, width in zip(line, widths)))
    for (group, bus), count in sorted(missing.items()):
        print(f"tile budgets: {count} pins of {bus} have no timed path")
    print(f"tile budgets: {len(table)} buses written to {args.out}")


if __name__ == "__main__":
    main()
