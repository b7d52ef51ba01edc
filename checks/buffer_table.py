#!/usr/bin/env python3
# ==============================================================================
# buffer_table.py : top buffers and power by class and place
# ==============================================================================

import argparse
import collections
import gzip
import re
import statistics
import sys

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

CLASSES = [
    "block inputs into the feeder",
    "feeder and replay into tile pins",
    "median and handshake into tile pins",
    "tile pins into the median, sums and merge",
    "tile pins into tile pins",
    "register into SRAM pin",
    "SRAM into register",
    "register to register inside the top",
    "register to block output",
    "scan input port into its first flop",
    "scan hop along a chain",
    "ring",
]

SRAM = re.compile(r"^u_replay\.u_sram_\w+\.u_macro/")
TILE = re.compile(r"^u_tile\d/")


def module(name):
    return name.split(".")[0].split("/")[0]


def path_class(start, end, start_clock, end_clock):
    """Class of a path from its start and end pins."""
    end_pin = end.rsplit("/", 1)[-1]
    start_pin = start.rsplit("/", 1)[-1]
    scan_end = end_pin == "SI" or (TILE.match(end) and end_pin.startswith("scan_in"))
    if "ring_clk" in (start_clock, end_clock) and not scan_end:
        return "ring"
    if "/" not in start and start.startswith("scan_in"):
        return "scan input port into its first flop"
    if scan_end or (TILE.match(start) and start_pin.startswith("scan_out")):
        return "scan hop along a chain"
    if "/" not in start:
        return "block inputs into the feeder"
    if "/" not in end:
        return "register to block output"
    if SRAM.match(end):
        return "register into SRAM pin"
    if SRAM.match(start):
        return "SRAM into register"
    if TILE.match(start):
        return "tile pins into tile pins" if TILE.match(end) else "tile pins into the median, sums and merge"
    if TILE.match(end):
        if module(start) in ("u_feeder", "u_replay"):
            return "feeder and replay into tile pins"
        return "median and handshake into tile pins"
    return "register to register inside the top"


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_def(path):
    """Placed instances, die and macro boxes of a DEF, in um."""
    units = 1000.0
    places = {}
    macros = {}
    die = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"buffer_table: {path} has no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if not match:
            continue
        name, cell, x, y = match.groups()
        name = name.replace("\\", "")
        places[name] = (cell, int(x) / units, int(y) / units)
        if cell.startswith("ctp_tile") or cell.startswith("fakeram"):
            macros[name] = (cell, int(x) / units, int(y) / units)
    return die, places, macros


def place_of(x, y, tiles):
    """South strip, north strip, SRAM columns or elsewhere."""
    west = min(box[0] for box in tiles)
    east = max(box[2] for box in tiles)
    south = min(box[1] for box in tiles)
    north = max(box[3] for box in tiles)
    if x < west or x > east:
        return "SRAM columns"
    if y < south:
        return "south strip"
    if y > north:
        return "north strip"
    return "between tiles"


# ------------------------------------------------------------------------------
# Power groups
# ------------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clk_|ring_(root|feed|trunk|register_pad))")
PORT_NAMES = re.compile(r"^(input|output|load_slew)\d")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|max_length|remap|wire|gate_cloning)\d")

POWER_GROUPS = [
    "registers and clock gates",
    "clock buffers",
    "repair buffers",
    "hold buffers",
    "port and load buffers",
    "other logic",
    "SRAMs",
    "tiles",
    "fill and taps",
]


def power_group(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ctp_tile"):
        return "tiles"
    if re.match(r"^(FILLER|DECAP|TAPCELL)", cell) or name.startswith(("FILLER", "TAP_", "PHY_")):
        return "fill and taps"
    if name.startswith("hold"):
        return "hold buffers"
    if SEQUENTIAL.match(cell):
        return "registers and clock gates"
    if CLOCK_NAMES.match(name):
        return "clock buffers"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    if PORT_NAMES.match(name):
        return "port and load buffers"
    return "other logic"


def read_power(path):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"buffer_table: {path} has an unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"buffer_table: {path}:{number} cannot be read")
            group = groups[power_group(fields[0].replace("\\", ""), fields[1])]
            group[0] += 1
            group[1] += float(fields[5]) * 1e3
            group[2] += float(fields[4]) * 1e3
    return groups


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def mean(values):
    return f"{statistics.mean(values):.1f}" if values else "-"


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_classes(path):
    buffers = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"buffer_table: {path}:{number} cannot be read")
            buffers.append(dict(zip(header, fields)))
    return buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="buffer_classes.tcl output at FF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="tile LEF")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--max-hold", type=int, help="fail above this many hold buffers")
    options = parser.parse_args()

    die, places, macros = read_def(options.def_file)
    sizes = macro_sizes(options.lef)
    tiles = []
    for name, (cell, x, y) in macros.items():
        if cell.startswith("ctp_tile"):
            if cell not in sizes:
                sys.exit(f"buffer_table: no LEF size for {cell}")
            width, height = sizes[cell]
            tiles.append((x, y, x + width, y + height))
    if len(tiles) != 8:
        sys.exit(f"buffer_table: {len(tiles)} tiles in {options.def_file}, 8 expected")

    buffers = read_classes(options.classes)
    holds = [entry for entry in buffers if entry["kind"] == "hold"]
    repairs = [entry for entry in buffers if entry["kind"] == "repair"]
    if not buffers:
        sys.exit("buffer_table: no buffer in the table")
    placed_hold = sum(1 for name in places if name.startswith("hold"))
    if placed_hold != len(holds):
        sys.exit(f"buffer_table: {placed_hold} hold buffers placed, {len(holds)} classified")

    # Buffers by class and place
    places_seen = ["south strip", "north strip", "SRAM columns", "between tiles"]
    for kind, entries in (("Hold", holds), ("Repair", repairs)):
        by_class = collections.defaultdict(list)
        for entry in entries:
            if entry["start"] == "-":
                key = "no path"
            else:
                key = path_class(entry["start"], entry["end"], entry["start_clock"], entry["end_clock"])
            by_class[key].append(entry)
        rows = []
        for key in CLASSES + ["no path"]:
            group = by_class.get(key, [])
            if not group:
                continue
            counts = collections.Counter()
            for entry in group:
                cell, x, y = places[entry["buffer"]]
                counts[place_of(x, y, tiles)] += 1
            launch = [float(entry["launch_ps"]) for entry in group if entry["launch_ps"] != "-"]
            capture = [float(entry["capture_ps"]) for entry in group if entry["capture_ps"] != "-"]
            ends = len({entry["end"] for entry in group})
            rows.append([key, len(group), ends] + [counts[place] for place in places_seen] +
                        [mean(launch), mean(capture)])
        rows.append(["total", len(entries), len({entry["end"] for entry in entries})] +
                    [sum(row[3 + index] for row in rows) for index in range(len(places_seen))] + ["", ""])
        table(f"{kind} buffers by the class of their worst path",
              ["class", "buffers", "endpoints"] + places_seen + ["launch ps", "capture ps"], rows)

    print(f"hold_buffers {len(holds)}")
    print(f"repair_buffers {len(repairs)}")

    # Power by group
    if options.power:
        groups = read_power(options.power)
        rows = []
        own = 0.0
        for key in POWER_GROUPS:
            count, total, leakage = groups.get(key, [0, 0.0, 0.0])
            rows.append([key, count, f"{total:.3f}", f"{leakage:.3f}"])
            if key not in ("SRAMs", "tiles"):
                own += total
        table("Power on the workload by group (mW)", ["group", "cells", "total", "leakage"], rows)
        print(f"own_power_mw {own:.3f}")

    if options.max_hold is not None:
        if len(holds) > options.max_hold:
            print(f"MISS hold_buffers  {len(holds)} hold buffers, at most {options.max_hold}")
            print("CHECK FAIL hold_buffers")
            sys.exit(1)
        print(f"CHECK PASS hold_buffers {len(holds)} against at most {options.max_hold}")


if __name__ == "__main__":
    main()
