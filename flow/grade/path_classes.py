#!/usr/bin/env python3
# =============================================================================
# path_classes.py : failing 950 ps endpoints sorted by class
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

SESSIONS = {
    "flat": "flat, both netlists",
    "tile": "tile alone",
    "views": "block with the tile's views",
}

MEASURES = {
    "tile internal": "threshold-voltage swap and placement in the tile",
    "tile input ports": "the grade's tile budgets",
    "tile output ports": "the grade's tile budgets",
    "block inputs": "feeder registers and gates placed near the input pins, upsizing and repeaters in the top",
    "block outputs": "top repeaters and upsizing",
    "scan outputs": "stitch order with each chain's last flop beside the tile's scan_out pin, top repeaters, "
                    "upper layers and a wider wire to the west edge",
    "clock gate enables": "feeder registers and gates placed near the input pins, upsizing and repeaters in the top",
    "crossings between tiles": "the grade's tile budgets",
    "top internal": "top repeaters and upsizing",
}

TILE = re.compile(r"^(u_tile[0-7])/")


def is_port(name):
    return "/" not in name


def tile_of(name):
    match = TILE.match(name)
    return match.group(1) if match else None


def classify(session, start, end):
    if session == "tile":
        if is_port(start):
            return "tile input ports"
        if is_port(end):
            return "tile output ports"
        return "tile internal"
    if end.startswith("scan_out["):
        return "scan outputs"
    if end.startswith("res_"):
        return "block outputs"
    if end.endswith("/ENA") and tile_of(end) is None:
        return "clock gate enables"
    if is_port(start):
        return "block inputs"
    start_tile, end_tile = tile_of(start), tile_of(end)
    if start_tile and end_tile:
        return "tile internal" if start_tile == end_tile else "crossings between tiles"
    if end_tile:
        return "tile input ports"
    if start_tile:
        return "tile output ports"
    return "top internal"


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"path classes: {error}")


def main():
    parser = argparse.ArgumentParser(description="Sort the failing endpoints of the 950 ps sessions by class.")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--shift", type=float, default=48.0, help="ps between the two periods")
    args = parser.parse_args()

    # Setup at SS
    table = []
    for session, title in SESSIONS.items():
        classes = {}
        for row in read_rows(args.folder / f"{session}_SS.paths.tsv"):
            name = classify(session, row["start"], row["end"])
            classes.setdefault(name, []).append(row)
        for name in MEASURES:
            rows = classes.get(name)
            if not rows:
                continue
            worst = min(rows, key=lambda row: float(row["slack_950_ps"]))
            table.append({
                "session": session,
                "class": name,
                "count": len(rows),
                "worst_998_ps": f"{float(worst['slack_950_ps']) + args.shift:.1f}",
                "worst_950_ps": f"{float(worst['slack_950_ps']):.1f}",
                "worst_path": f"{worst['start']} -> {worst['end']}",
                "wire_um": worst["wire_um"],
                "measure": MEASURES[name],
            })

    columns = ["session", "class", "count", "worst_998_ps", "worst_950_ps", "worst_path", "wire_um", "measure"]
    with open(args.folder / "path_classes.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)

    for session, title in SESSIONS.items():
        print(f"\n{title}: setup at SS, endpoints below 0 ps at 950 ps")
        print(f"  {'class':<24} {'count':>5} {'998 ps':>8} {'950 ps':>8} {'wire um':>8}  worst path")
        for entry in (entry for entry in table if entry["session"] == session):
            print(f"  {entry['class']:<24} {entry['count']:>5} {entry['worst_998_ps']:>8} "
                  f"{entry['worst_950_ps']:>8} {entry['wire_um']:>8}  {entry['worst_path']}")

    # Hold at FF
    print("\nhold at FF, endpoints below 0 ps")
    misses = 0
    for session, title in SESSIONS.items():
        rows = read_rows(args.folder / f"{session}_FF.paths.tsv")
        misses += len(rows)
        summary = dict(line.split() for line in (args.folder / f"{session}_FF.summary").read_text().splitlines())
        print(f"  {title:<30} {len(rows):>4} endpoints, worst {float(summary['hold_wns_ps']):+.1f} ps")
        for row in rows:
            print(f"    {float(row['slack_950_ps']):+.1f} ps  {row['start']} -> {row['end']}")
    print(f"\npath classes: {len(table)} class rows written to {args.folder / 'path_classes.tsv'}, "
          f"{misses} hold misses")


if __name__ == "__main__":
    main()
