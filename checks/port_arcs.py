#!/usr/bin/env python3
# ==============================================================================
# port_arcs.py : block model port arcs of two releases compared
# ==============================================================================

import argparse
import collections
import re
import sys

# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(')


def read_arcs(path):
    """{(pin, related pin, timing type, table, order): mean of the table's values}"""
    arcs = {}
    count = collections.Counter()
    pin = related = kind = None
    table = None
    values = []
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'^\s*timing_type\s*:\s*(\w+)\s*;', line)
            if match:
                kind = match.group(1)
                continue
            match = TABLE.match(line)
            if match and pin:
                table = match.group(1)
                values = []
                continue
            if table is not None:
                if "values(" in line:
                    text = line.split("values(", 1)[1]
                elif line.strip().startswith('"'):
                    text = line
                else:
                    text = ""
                values += [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', text)]
                if ");" in line and text:
                    if not values:
                        sys.exit(f"port_arcs: {path}: an arc table of {pin} has no values")
                    key = (pin, related, kind, table)
                    count[key] += 1
                    arcs[key + (count[key],)] = sum(values) / len(values)
                    table = None
    if not arcs:
        sys.exit(f"port_arcs: {path} holds no timing arc")
    return arcs


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the earlier release's view")
    parser.add_argument("--new", required=True, help="the later release's view")
    options = parser.parse_args()

    old = read_arcs(options.old)
    new = read_arcs(options.new)
    missing = sorted(set(old) ^ set(new))
    if missing:
        print(f"{len(missing)} arcs are in one view only, such as {missing[0]}")

    groups = collections.defaultdict(list)
    for key in sorted(set(old) & set(new)):
        pin, related, kind, table, order = key
        groups[(pin.split("[")[0], kind)].append(new[key] - old[key])

    print(f"{'port group':<14} {'arc':<28} {'arcs':>5} {'least ps':>9} {'most ps':>9}")
    worst = 0.0
    for (group, kind), moves in sorted(groups.items()):
        print(f"{group:<14} {kind:<28} {len(moves):>5} {min(moves):>9.1f} {max(moves):>9.1f}")
        worst = max(worst, max(abs(move) for move in moves))
    print(f"largest move {worst:.1f} ps over {sum(len(moves) for moves in groups.values())} arcs")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
