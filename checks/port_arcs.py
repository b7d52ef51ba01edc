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


def read_tables(path):
    """{(pin, related pin, timing type, table, order): (index_1, index_2, rows)}"""
    templates = {}
    tables = {}
    count = collections.Counter()
    pin = related = kind = table = template = None
    current = None
    text = ""
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*lu_table_template\((\w+)\)', line)
            if match:
                current = templates.setdefault(match.group(1), [[], []])
                continue
            match = re.match(r'^\s*index_([12])\("([^"]*)"\)', line)
            if match and current is not None and table is None:
                current[int(match.group(1)) - 1] = [float(value) for value in match.group(2).split(",")]
                continue
            if re.match(r'^\s*cell\s*\(', line):
                current = None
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
            match = re.match(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)'
                             r'\s*\((\w*)\)', line)
            if match and pin:
                table, template, text = match.group(1), match.group(2), ""
                continue
            if table is not None:
                text += line
                if ");" in line and "values" in text:
                    rows = [[float(value) for value in row.split(",")]
                            for row in re.findall(r'"([^"]*)"', text.split("values", 1)[1])]
                    index_1, index_2 = templates.get(template, [[], []])
                    key = (pin, related, kind, table)
                    count[key] += 1
                    tables[key + (count[key],)] = (index_1, index_2, rows)
                    table = None
    if not tables:
        sys.exit(f"port_arcs: {path} holds no timing arc")
    return tables


def interpolate(points, values, x):
    """Linear in one variable, extended past the ends"""
    if len(points) < 2:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


def table_axes(table):
    """The table's index points along its rows and columns, or None for one value"""
    index_1, index_2, rows = table
    if len(rows) == 1 and len(rows[0]) == 1:
        return None, None
    if len(rows) == 1:
        axis = index_1 if len(index_1) == len(rows[0]) else index_2
        if len(axis) != len(rows[0]):
            sys.exit("port_arcs: a table's values do not match its template")
        return None, axis
    if len(index_1) != len(rows) or any(len(row) != len(index_2) for row in rows):
        sys.exit("port_arcs: a table's values do not match its template")
    return index_1, index_2


def table_value(table, x1, x2):
    rows = table[2]
    axis_1, axis_2 = table_axes(table)
    if axis_2 is None:
        return rows[0][0]
    column = [interpolate(axis_2, row, x2) for row in rows]
    return column[0] if axis_1 is None else interpolate(axis_1, column, x1)


def point_moves(old_table, new_table):
    """New less old at each of the old table's index points"""
    rows = old_table[2]
    axis_1, axis_2 = table_axes(old_table)
    moves = []
    for row_index, row in enumerate(rows):
        for column_index, value in enumerate(row):
            x1 = axis_1[row_index] if axis_1 else 0.0
            x2 = axis_2[column_index] if axis_2 else 0.0
            moves.append(table_value(new_table, x1, x2) - value)
    return moves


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
    parser.add_argument("--points", action="store_true",
                        help="compare at each of the earlier table's index points, not the tables' means")
    parser.add_argument("--max-ps", type=float, help="fail if any arc moves by more than this")
    options = parser.parse_args()

    if options.points:
        old_tables = read_tables(options.old)
        new_tables = read_tables(options.new)
        old, new = {}, {}
        for key in set(old_tables) & set(new_tables):
            moves = point_moves(old_tables[key], new_tables[key])
            worst = max(moves, key=abs)
            old[key], new[key] = 0.0, worst
        for key in set(old_tables) ^ set(new_tables):
            (old if key in old_tables else new)[key] = 0.0
    else:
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
    if options.max_ps is not None and worst > options.max_ps:
        print(f"an arc moved by {worst:.1f} ps, more than {options.max_ps:g} ps")
        return 1
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
