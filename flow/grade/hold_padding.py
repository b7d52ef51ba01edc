#!/usr/bin/env python3
# ==============================================================================
# hold_padding.py : tables of the tower inputs' hold padding
# ==============================================================================

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

NAMES = {"15": "release 1.5", "grade": "grade"}
STAGES = ["place", "cts", "routes", "final"]
STAGE_NAMES = {"place": "at placement", "cts": "after the clock tree", "routes": "on the global routes",
               "final": "after routing"}
COLUMNS = ["west"] + [f"tile{index}" for index in range(8)] + ["east"]


def read_table(path):
    if not path.is_file():
        sys.exit(f"hold padding: {path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold padding: {path} holds no endpoint")
    for row in rows:
        for key in ("slack_ps", "padding_ps", "launch_ps", "required_ps", "data_ps"):
            try:
                row[key] = float(row[key])
            except ValueError:
                sys.exit(f"hold padding: {path} has no number in {key} of {row['endpoint']}")
        try:
            row["capture_ps"] = float(row["capture_ps"])
        except ValueError:
            sys.exit(f"hold padding: {path} has no capture clock at {row['endpoint']}")
        row["buffers"] = [] if row["buffers"] == "-" else row["buffers"].split(",")
        row["cells"] = [] if row["cells"] == "-" else row["cells"].split(",")
        row["delays_ps"] = [] if row["delays_ps"] == "-" else [float(value) for value in row["delays_ps"].split(",")]
        if not len(row["buffers"]) == len(row["cells"]) == len(row["delays_ps"]):
            sys.exit(f"hold padding: {path} lists unequal buffers, cells and delays at {row['endpoint']}")
        # Padding needed for zero slack once the hold buffers are taken off
        row["need_ps"] = max(0.0, row["padding_ps"] - row["slack_ps"])
    return {row["endpoint"]: row for row in rows}


def read_buffers(path):
    if not path.is_file():
        sys.exit(f"hold padding: {path} is missing")
    with path.open() as handle:
        return {line.split("\t")[0]: line.split("\t")[1].strip() for line in handle if line.strip()}


def mean(values):
    values = list(values)
    return statistics.fmean(values) if values else float("nan")


def show(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for line in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--products", nargs="+", required=True)
    arguments = parser.parse_args()
    folder = arguments.folder

    sessions = {}
    stages = {}
    for product in arguments.products:
        for session in ("signoff_FF", "signoff_SS", "routes_fast", "routes_slow", "rules_fast"):
            level, corner = session.split("_")
            sessions[product, session] = read_table(folder / f"{level}_{product}_{corner}.tsv")
        stages[product] = {stage: read_buffers(folder / f"buffers_{product}_{stage}.tsv") for stage in STAGES}

    summary = []

    # Need and padding in each reading
    rows = []
    for product in arguments.products:
        for session in ("signoff_FF", "signoff_SS", "routes_fast", "routes_slow", "rules_fast"):
            table = sessions[product, session]
            needing = [row for row in table.values() if row["need_ps"] > 0]
            padded = [row for row in table.values() if row["buffers"]]
            buffers = {name for row in table.values() for name in row["buffers"]}
            rows.append([NAMES[product], session.replace("_", " "), len(table), len(needing),
                         f"{mean(row['need_ps'] for row in needing):.1f}",
                         f"{max((row['need_ps'] for row in table.values()), default=0):.1f}",
                         len(padded), len(buffers),
                         f"{mean(row['padding_ps'] for row in padded):.1f}",
                         f"{mean(row['slack_ps'] for row in padded):.1f}",
                         f"{mean(row['launch_ps'] for row in table.values()):.1f}",
                         f"{mean(row['required_ps'] for row in table.values()):.1f}",
                         f"{mean(row['data_ps'] for row in table.values()):.1f}"])
            summary.append({"product": product, "session": session, "endpoints": len(table),
                            "needing": len(needing), "padded": len(padded), "buffers": len(buffers)})
    show("Tower input endpoints by reading (ps; need is the padding for zero slack without the hold buffers)",
         ["product", "reading", "endpoints", "needing", "mean need", "worst need", "padded", "buffers",
          "mean padding", "mean slack", "mean launch", "mean required", "mean data"], rows)

    # Cells and stages of the buffers on the tower input paths at FF
    rows = []
    for product in arguments.products:
        table = sessions[product, "signoff_FF"]
        delays = defaultdict(list)
        stage_of = {}
        for row in table.values():
            for name, cell, delay in zip(row["buffers"], row["cells"], row["delays_ps"]):
                delays[cell].append(delay)
                stage_of[name] = next((stage for stage in STAGES if name in stages[product][stage]), "unknown")
        counts = Counter(stage_of.values())
        for cell in sorted(delays):
            rows.append([NAMES[product], cell, len(delays[cell]), f"{mean(delays[cell]):.1f}"])
        summary.append({"product": product, "session": "stages",
                        **{stage: counts.get(stage, 0) for stage in STAGES + ["unknown"]}})
        print(f"\n{NAMES[product]}: hold buffers on the tower input paths at FF by stage: " +
              ", ".join(f"{counts.get(stage, 0)} {STAGE_NAMES[stage]}" for stage in STAGES) +
              (f", {counts['unknown']} in no stage" if counts.get("unknown") else "") +
              f"; hold buffers in the block {len(stages[product]['final'])}")
        if counts.get("unknown"):
            sys.exit(f"hold padding: {counts['unknown']} buffers of {NAMES[product]} are in no saved stage")
    show("Cells on the tower input paths, sign-off at FF", ["product", "cell", "on paths", "mean delay FF"], rows)

    # Capture clock by tile column and strip at FF
    rows = []
    for product in arguments.products:
        table = sessions[product, "signoff_FF"]
        groups = defaultdict(list)
        for row in table.values():
            groups[row["column"], row["strip"]].append(row)
        for column in COLUMNS:
            for strip in ("south", "row", "north"):
                group = groups.get((column, strip))
                if not group:
                    continue
                rows.append([NAMES[product], column, strip, len(group),
                             f"{mean(row['capture_ps'] for row in group):.1f}",
                             f"{mean(row['launch_ps'] for row in group):.1f}",
                             f"{mean(row['need_ps'] for row in group):.1f}",
                             sum(len(row["buffers"]) for row in group)])
    show("Capture clock at FF by place (ps)", ["product", "column", "strip", "endpoints", "mean capture",
                                                "mean launch", "mean need", "buffers"], rows)

    # Repair's reading against sign-off's, endpoint by endpoint
    rows = []
    for product, reading in [(product, reading) for product in arguments.products for reading in ("routes", "rules")]:
        routes = sessions[product, f"{reading}_fast"]
        signoff = sessions[product, "signoff_FF"]
        common = [name for name in signoff if name in routes]
        if len(common) != len(signoff) or len(common) != len(routes):
            sys.exit(f"hold padding: {NAMES[product]} has other endpoints in its {reading} reading than at sign-off")

        def shift(key):
            return f"{mean(routes[name][key] - signoff[name][key] for name in common):+.1f}"

        margin = [(routes[name]["required_ps"] - routes[name]["capture_ps"]) -
                  (signoff[name]["required_ps"] - signoff[name]["capture_ps"]) for name in common]
        rows.append([NAMES[product], reading, len(common),
                     f"{mean(routes[name]['need_ps'] for name in common):.1f}",
                     f"{mean(signoff[name]['need_ps'] for name in common):.1f}",
                     shift("launch_ps"), shift("capture_ps"), f"{mean(margin):+.1f}", shift("data_ps")])
    show("Global routes at the fast corner against sign-off at FF, same endpoints, mean of the differences (ps;"
         " rules: the same estimate from the extraction rules)",
         ["product", "reading", "endpoints", "need there", "need sign-off", "launch", "capture",
          "hold and uncertainty", "data"], rows)

    # Cells that sign-off's need would take, one chain of delay cells an
    # endpoint, with the flow's 3 ps of margin
    delays = defaultdict(list)
    for product in arguments.products:
        for row in sessions[product, "signoff_FF"].values():
            for cell, delay in zip(row["cells"], row["delays_ps"]):
                delays[cell].append(delay)
    rows = []
    for product in arguments.products:
        table = sessions[product, "signoff_FF"]
        for cell in ("HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R"):
            if cell not in delays:
                sys.exit(f"hold padding: no {cell} on any tower input path to take its delay from")
            step = mean(delays[cell])
            counts = [int(-(-(row["padding_ps"] - row["slack_ps"] + 3.0) // step))
                      if row["padding_ps"] - row["slack_ps"] + 3.0 > 0 else 0 for row in table.values()]
            rows.append([NAMES[product], cell, f"{step:.1f}", sum(1 for count in counts if count),
                         sum(counts), len({name for row in table.values() for name in row["buffers"]})])
            summary.append({"product": product, "session": f"estimate {cell}", "endpoints": sum(1 for c in counts if c),
                            "buffers": sum(counts)})
    show("Delay cells for sign-off's need at FF plus 3 ps", ["product", "cell", "delay FF", "endpoints", "cells",
                                                             "in place"], rows)

    with (folder / "hold_padding.tsv").open("w", newline="") as handle:
        keys = sorted({key for row in summary for key in row})
        writer = csv.DictWriter(handle, fieldnames=keys, delimiter="\t", restval="-")
        writer.writeheader()
        writer.writerows(summary)
    print(f"\nhold padding: {len(summary)} summary rows written to {folder / 'hold_padding.tsv'}")


if __name__ == "__main__":
    main()
