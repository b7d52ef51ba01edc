#!/usr/bin/env python3
# ==============================================================================
# power_groups.py : feeder and replay register power by clock gate
# ==============================================================================

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from buffer_table import CLOCK_NAMES, POWER_GROUPS, power_group, table  # noqa: E402

# ------------------------------------------------------------------------------
# Groups and gates
# ------------------------------------------------------------------------------

TILE_BITS = 48
TILES = 8
CROSSING_EDGES = 25

# Gates and the edges that each opens a crossing
GATES = [("feeder word, tile %d" % tile, 13) for tile in range(TILES)]
GATES += [("write data, west", 13), ("write data, east", 13)]
GATES += [("replay word, tile %d" % tile, 13) for tile in range(TILES)]
GATES += [("halo, west", 17), ("halo, east", 17)]

# Group, gate and the register count that the RTL gives
GROUPS = [("feeder word, tile %d" % tile, "feeder word, tile %d" % tile, TILE_BITS) for tile in range(TILES)]
GROUPS += [
    ("feeder halo, west", "feeder word, tile 0", 18),
    ("feeder halo, east", "feeder word, tile 7", 18),
    ("write data, west", "write data, west", 210),
    ("write data, east", "write data, east", 210),
]
GROUPS += [("replay word, tile %d" % tile, "replay word, tile %d" % tile, TILE_BITS) for tile in range(TILES)]
GROUPS += [
    ("halo delay, west", "halo, west", 72),
    ("halo exchange, west", "halo, west", 18),
    ("halo delay, east", "halo, east", 72),
    ("halo exchange, east", "halo, east", 18),
]
GATE_OF = {name: gate for name, gate, _ in GROUPS}

REGISTER = re.compile(r"^u_(feeder|replay)\.(tw_et|halo_west|halo_east|west_write_data|east_write_data|"
                      r"rp_et|west_delay|east_delay|exchange_west|exchange_east)\[(\d+)\](?:\[(\d+)\])?")
TILE_WORD = re.compile(r"^u_(feeder|replay)\.g_tile\[(\d+)\]\.tile_word\[\d+\]")
SEQUENTIAL = re.compile(r"^(DFF|SDF)")
CONE_END = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|ctp_tile)")
GATE_CELL = re.compile(r"^ICG")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def register_group(name):
    """Group of a feeder or replay register, or None."""
    match = TILE_WORD.match(name)
    if match:
        kind = "feeder word" if match.group(1) == "feeder" else "replay word"
        return f"{kind}, tile {match.group(2)}"
    match = REGISTER.match(name)
    if not match:
        return None
    _, base, first, second = match.groups()
    index = int(first)
    if base in ("tw_et", "rp_et"):
        tile = index if second is not None else index // TILE_BITS
        kind = "feeder word" if base == "tw_et" else "replay word"
        return f"{kind}, tile {tile}"
    if base in ("halo_west", "halo_east"):
        return "feeder halo, " + base.split("_")[1]
    if base.endswith("write_data"):
        return "write data, " + base.split("_")[0]
    if base.endswith("delay"):
        return "halo delay, " + base.split("_")[0]
    return "halo exchange, " + base.split("_")[1]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def fail(message):
    sys.exit(f"power_groups: {message}")


def read_power(path):
    """Instance: (cell, internal, switching, leakage, total) in uW."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1 has an unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                figures = tuple(float(value) * 1e6 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number} cannot be read: {line.strip()[:80]}")
            power[fields[0].replace("\\", "")] = (fields[1],) + figures
    if not power:
        fail(f"{path} lists no instance")

    # A report cut inside a line can still parse, with a shortened figure
    if not line.endswith("\n"):
        fail(f"{path}:{number} has no line end, so the report is cut short")
    return power


def read_activity(path):
    """Pin or port: (transitions per second, fraction high)."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            match = setting.match(line)
            if not match:
                fail(f"{path}:{number} cannot be read: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path} has no activity on clk")
    return activity


def read_netlist(path):
    """Cell and pin-to-net map of each instance of a flat netlist."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    if text.count("endmodule") != 1:
        fail(f"{path} is not one flat module")
    text = text[:text.index("endmodule")]
    cells = {}
    instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement or statement.startswith(("module ", "input ", "output ", "inout ", "wire ", "assign ")):
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: statement {number} cannot be read: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = dict(connection.findall(pins))
        if not connections and pins.strip():
            fail(f"{path}: pins of {name} cannot be read")
        cells[name.lstrip("\\")] = (cell, connections)
    if not cells:
        fail(f"{path} holds no instance")
    return cells


# ------------------------------------------------------------------------------
# Fits on the report
# ------------------------------------------------------------------------------

def clock_rate(activity):
    return activity["clk"][0] / 2


def least_squares(rows):
    """Two coefficients without intercept: y = a x0 + b x1."""
    s00 = sum(x0 * x0 for x0, x1, y in rows)
    s01 = sum(x0 * x1 for x0, x1, y in rows)
    s11 = sum(x1 * x1 for x0, x1, y in rows)
    t0 = sum(x0 * y for x0, x1, y in rows)
    t1 = sum(x1 * y for x0, x1, y in rows)
    determinant = s00 * s11 - s01 * s01
    if len(rows) < 3 or abs(determinant) < 1e-30 * max(s00 * s11, 1e-300):
        return None
    return ((t0 * s11 - t1 * s01) / determinant, (s00 * t1 - s01 * t0) / determinant)


def output_rate(activity, name):
    for pin in ("QN", "Q"):
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"][0] / 2
    return None


def register_fits(power, activity):
    """Internal energy (fJ) per clock edge and per output edge, by cell."""
    rows = collections.defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in power.items():
        if not SEQUENTIAL.match(cell) or f"{name}.CLK" not in activity:
            continue
        output = output_rate(activity, name)
        if output is None:
            continue
        rows[cell].append((activity[f"{name}.CLK"][0] / 2, output, internal * 1e-6))
    fits = {}
    for cell, points in rows.items():
        fit = least_squares(points)
        if fit is not None and len(points) >= 8:
            fits[cell] = (fit[0] * 1e15, fit[1] * 1e15, len(points))
    return fits


def gate_figures(power, activity, rate):
    """Existing gates on clk: internal energy fit and switching energy per gated edge."""
    points = []
    switching = []
    leakage = []
    for name, (cell, internal, switched, leaked, total) in power.items():
        if not GATE_CELL.match(cell):
            continue
        clock = activity.get(f"{name}.CLK")
        gated = activity.get(f"{name}.GCLK")
        if clock is None or gated is None:
            fail(f"no activity on the pins of gate {name}")
        if abs(clock[0] / 2 - rate) > 1e-3 * rate:
            continue
        points.append((clock[0] / 2, gated[0] / 2, internal * 1e-6))
        if gated[0] > 0:
            switching.append(switched * 1e-6 / (gated[0] / 2) * 1e15)
        leakage.append(leaked)
    fit = least_squares(points)
    if fit is None or not switching:
        fail("too few clock gates on clk to fit")
    return {
        "count": len(points),
        "clock_fj": fit[0] * 1e15,
        "gated_fj": fit[1] * 1e15,
        "switching_fj": statistics.median(switching),
        "switching_high_fj": max(switching),
        "leakage_uw": statistics.mean(leakage),
    }


def workload_duty(activity, rate):
    """Crossings per edge and the share of edges at which every gate is open in reset."""
    first = [activity[f"u_tile{tile}.tw_first"] for tile in range(TILES) if f"u_tile{tile}.tw_first" in activity]
    if len(first) != TILES:
        fail("no activity on the tiles' tw_first pins")
    crossings = statistics.mean(value[0] / 2 for value in first) / rate
    reset = [value for key, value in activity.items() if key.startswith("u_core_reset_sync.q") and key.endswith(".QN")]
    if len(reset) != 1:
        fail("no activity on the core reset synchronizer's output")
    return crossings, reset[0][1]


# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

def clock_tree(cells):
    """Clock cells, the loads of each net and the sinks below each clock cell."""
    loads = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    clock = {name for name in cells if CLOCK_NAMES.match(name)}
    for name in clock:
        if "Y" not in cells[name][1] or "A" not in cells[name][1]:
            fail(f"clock cell {name} ({cells[name][0]}) has no A and Y pins")
    sinks = {}

    def below(name):
        if name not in sinks:
            found = []
            for load, pin in loads[cells[name][1]["Y"]]:
                found.extend(below(load) if load in clock else [(load, pin)])
            sinks[name] = found
        return sinks[name]

    for name in clock:
        below(name)
    return clock, loads, sinks


def gated_trees(cells, clock, loads):
    """Clock buffers and sinks behind the gated clock of each gate."""
    trees = {}
    for name, (cell, connections) in cells.items():
        if not GATE_CELL.match(cell):
            continue
        buffers = []
        below = []
        pending = [connections["GCLK"]] if "GCLK" in connections else []
        while pending:
            for load, pin in loads[pending.pop()]:
                if load in clock:
                    buffers.append(load)
                    pending.append(cells[load][1]["Y"])
                else:
                    below.append((load, pin))
        trees[name] = (buffers, below)
    return trees


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def figure(value, digits=3):
    return f"{value:,.{digits}f}"


def estimate(power, activity, cells, members, own, rate, clock, loads, sinks, group_of):
    """Gated power of these groups from a report before gating."""
    # Registers by group
    fits = register_fits(power, activity)
    for names in members.values():
        for name in names:
            cell = power[name][0]
            if cell not in fits:
                count = sum(1 for value in power.values() if value[0] == cell)
                fail(f"no fit of clock energy for {cell} ({name}): the report holds {count} registers "
                     f"of that cell, and the fit needs at least 8 with independent clock and output rates")

    crossings, reset_share = workload_duty(activity, rate)
    duty = {}
    for gate, edges in GATES:
        duty[gate] = (min(1.0, edges * crossings + reset_share), edges / CROSSING_EDGES)

    rows = []
    totals = collections.defaultdict(float)
    for group, gate, count in GROUPS:
        internal = switching = leakage = clock_part = edges = 0.0
        for name in members[group]:
            cell, inside, switched, leaked, total = power[name]
            internal += inside
            switching += switched
            leakage += leaked
            clock_edges = activity[f"{name}.CLK"][0] / 2
            clock_part += fits[cell][0] * 1e-15 * clock_edges * 1e6
            edges += clock_edges / rate
        total = internal + switching + leakage
        measured = edges / count
        workload, steady = duty[gate]
        rest = total - clock_part
        after_workload = clock_part / measured * workload + rest
        after_steady = clock_part / measured * steady + rest
        for key, value in (("count", count), ("total", total), ("clock", clock_part), ("rest", rest),
                           ("workload", after_workload), ("steady", after_steady)):
            totals[key] += value
        rows.append([group, count, figure(measured, 2), figure(total / 1e3), figure(total / count),
                     figure(clock_part / count), figure(rest / count), figure(workload, 3),
                     figure(after_workload / 1e3), figure(steady, 2), figure(after_steady / 1e3)])
    rows.append(["total", int(totals["count"]), "", figure(totals["total"] / 1e3), "", "", "", "",
                 figure(totals["workload"] / 1e3), "", figure(totals["steady"] / 1e3)])
    table("Feeder and replay registers by group (power in mW, per register in uW)",
          ["group", "registers", "clock duty", "power", "per reg", "clock pin", "rest",
           "gate duty", "gated", "steady duty", "gated steady"], rows)

    rows = [[cell, count, figure(clock, 4), figure(output, 4)]
            for cell, (clock, output, count) in sorted(fits.items())
            if any(power[name][0] == cell for names in members.values() for name in names)]
    table("Register internal energy fit (fJ a clock edge, fJ an output edge)",
          ["cell", "registers", "clock", "output"], rows)
    print(f"crossings_per_edge {crossings:.6f}")
    print(f"reset_open_share {reset_share:.6f}")
    print()

    # Clock buffers that drive only these groups
    exclusive = {}
    shared = {}
    for name in clock:
        below = [load for load, pin in sinks[name] if pin == "CLK" or pin == "clk"]
        in_group = [load for load in below if load in group_of]
        if not in_group:
            continue
        weight = statistics.mean(duty[GATE_OF[group_of[load]]][0] for load in in_group)
        steady = statistics.mean(duty[GATE_OF[group_of[load]]][1] for load in in_group)
        if len(in_group) == len(sinks[name]):
            exclusive[name] = (weight, steady)
        elif all(load not in clock for load, pin in loads[cells[name][1]["Y"]]):
            shared[name] = (weight, steady, len(in_group) / len(sinks[name]))
    rows = []
    moved = {}
    for label, chosen in (("only these groups", exclusive), ("leaves shared with others", shared)):
        dynamic = leakage = saved = saved_steady = 0.0
        for name, figures in chosen.items():
            cell, internal, switching, leaked, total = power[name]
            part = figures[2] if len(figures) > 2 else 1.0
            if f"{name}.A" not in activity:
                fail(f"no activity on the input of clock buffer {name}")
            clock_duty = activity[f"{name}.A"][0] / 2 / rate
            dynamic += (internal + switching) * part
            leakage += leaked * part
            saved += (internal + switching) * part * max(0.0, 1 - figures[0] / clock_duty)
            saved_steady += (internal + switching) * part * max(0.0, 1 - figures[1] / clock_duty)
        moved[label] = (saved, saved_steady)
        rows.append([label, len(chosen), figure(dynamic / 1e3), figure(leakage / 1e3, 4),
                     figure(saved / 1e3), figure(saved_steady / 1e3)])
    table("Clock buffers of these groups (mW; shared leaves by their share of sinks)",
          ["buffers", "cells", "dynamic", "leakage", "saved", "saved steady"], rows)

    # Own power of the new gates, from the gates already in the top
    gates = gate_figures(power, activity, rate)

    def gate_power(share, output_fj):
        energy = gates["clock_fj"] + (gates["gated_fj"] + output_fj) * share
        return energy * rate * 1e-9 + gates["leakage_uw"]

    own_gates = sum(gate_power(duty[gate][0], gates["switching_fj"]) for gate, _ in GATES)
    own_gates_high = sum(gate_power(duty[gate][0], gates["switching_high_fj"]) for gate, _ in GATES)
    own_gates_steady = sum(gate_power(duty[gate][1], gates["switching_fj"]) for gate, _ in GATES)
    table("Clock gates on clk in the report (fJ)",
          ["gates", "clock edge", "gated edge", "output, median", "output, highest"],
          [[gates["count"], figure(gates["clock_fj"], 4), figure(gates["gated_fj"], 4),
            figure(gates["switching_fj"], 4), figure(gates["switching_high_fj"], 4)]])

    # Enable logic of the gates, by family
    driver = {}
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = name
    families = collections.defaultdict(lambda: [0, set()])
    for name, (cell, connections) in cells.items():
        if not GATE_CELL.match(cell) or "ENA" not in connections:
            continue
        family = families[re.sub(r"\[\d+\]", "", name).rsplit(".", 1)[0]]
        family[0] += 1
        pending = [connections["ENA"]]
        while pending:
            source = driver.get(pending.pop())
            if source is None or source in family[1] or CONE_END.match(cells[source][0]):
                continue
            family[1].add(source)
            pending.extend(net for pin, net in cells[source][1].items() if pin not in OUTPUTS)
    rows = [[family, count, len(cone), figure(sum(power[name][4] for name in cone if name in power))]
            for family, (count, cone) in sorted(families.items())]
    table("Enable logic of the gates on clk and ring_clk (cells of each family's cone, uW)",
          ["family", "gates", "cells", "power"], rows)
    print(f"new_gates {len(GATES)}")
    print(f"new_gates_mw {own_gates / 1e3:.4f} (highest output {own_gates_high / 1e3:.4f}, steady {own_gates_steady / 1e3:.4f})")
    print()

    # Own power of the top
    registers_saved = (totals["total"] - totals["workload"]) / 1e3
    registers_saved_steady = (totals["total"] - totals["steady"]) / 1e3
    buffers_low = moved["only these groups"][0] / 1e3
    buffers_high = buffers_low + moved["leaves shared with others"][0] / 1e3
    steady_buffers = moved["only these groups"][1] / 1e3
    central = own - registers_saved - buffers_low + own_gates / 1e3
    lowest = own - registers_saved - buffers_high + own_gates / 1e3
    steady_estimate = own - registers_saved_steady - steady_buffers + own_gates_steady / 1e3
    rows = [
        ["own power in the report", figure(own)],
        ["registers saved at the workload's duty", figure(-registers_saved)],
        ["clock buffers saved, exclusive", figure(-buffers_low)],
        ["clock buffers saved, shared leaves too", figure(-buffers_high)],
        ["new gates", figure(own_gates / 1e3)],
        ["estimate, exclusive buffers", figure(central)],
        ["estimate, shared leaves too", figure(lowest)],
        ["estimate at steady duty", figure(steady_estimate)],
    ]
    table("Own power of the top, gate enable logic aside (mW)", ["figure", "mW"], rows)
    print(f"own_power_mw {own:.3f}")
    print(f"estimate_mw {central:.3f}")


def measure(power, activity, members, own, rate, trees, group_of):
    """Power of the gated groups, their gates and the clock buffers behind each gate."""
    crossings, reset_share = workload_duty(activity, rate)
    planned = {gate: min(1.0, edges * crossings + reset_share) for gate, edges in GATES}
    edges_of = dict(GATES)

    # Every gate of these groups clocks the groups of one planned gate alone
    gate_of = {}
    for name, (buffers, below) in sorted(trees.items()):
        ours = [load for load, pin in below if load in group_of]
        if not ours:
            continue
        others = [load for load, pin in below if load not in group_of]
        if others:
            fail(f"gate {name} clocks {len(others)} of its {len(below)} sinks outside these groups, "
                 f"{others[0]} first")
        labels = sorted({GATE_OF[group_of[load]] for load in ours})
        if len(labels) != 1:
            fail(f"gate {name} clocks registers of the gates {', '.join(labels)}")
        if labels[0] in gate_of:
            fail(f"gates {gate_of[labels[0]]} and {name} both clock the groups of gate {labels[0]}")
        gate_of[labels[0]] = name
    missing = [gate for gate, _ in GATES if gate not in gate_of]
    if missing:
        fail(f"no gate in the netlist clocks the groups of gate {missing[0]}")
    for gate, name in gate_of.items():
        for cell in [name] + trees[name][0]:
            if cell not in power:
                fail(f"{cell}, behind or at gate {gate}, is not in the report")
        for pin in ("CLK", "GCLK"):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity on {name}.{pin}")

    # Registers by group
    rows = []
    register_total = 0.0
    for group, gate, count in GROUPS:
        total = 0.0
        edges = 0.0
        for name in members[group]:
            if f"{name}.CLK" not in activity:
                fail(f"no activity on {name}.CLK")
            total += power[name][4]
            edges += activity[f"{name}.CLK"][0] / 2 / rate
        register_total += total
        rows.append([group, gate, count, figure(edges / count), figure(planned[gate]),
                     figure(total / 1e3), figure(total / count)])
    rows.append(["total", "", sum(count for _, _, count in GROUPS), "", "", figure(register_total / 1e3), ""])
    table("Gated registers by group (power in mW, per register in uW)",
          ["group", "gate", "registers", "clock duty", "planned duty", "power", "per reg"], rows)

    # Gates with the buffers and registers behind them
    rows = []
    totals = collections.defaultdict(float)
    for gate, _ in GATES:
        name = gate_of[gate]
        buffers, below = trees[name]
        own_gate = power[name][4]
        tree = sum(power[buffer][4] for buffer in buffers)
        registers = sum(power[load][4] for load, pin in below)
        duty = activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0]
        for key, value in (("gates", own_gate), ("buffers", len(buffers)), ("tree", tree),
                           ("registers", len(below)), ("register_power", registers)):
            totals[key] += value
        rows.append([gate, name, edges_of[gate], figure(duty), figure(own_gate, 2), len(buffers),
                     figure(tree / 1e3), len(below), figure(registers / 1e3),
                     figure((own_gate + tree + registers) / 1e3)])
    rows.append(["total", "", "", "", figure(totals["gates"], 2), int(totals["buffers"]),
                 figure(totals["tree"] / 1e3), int(totals["registers"]), figure(totals["register_power"] / 1e3),
                 figure((totals["gates"] + totals["tree"] + totals["register_power"]) / 1e3)])
    table("Clock gates of these groups (gate in uW, the rest in mW)",
          ["gate", "instance", "edges", "duty", "gate", "buffers", "buffer power", "registers",
           "register power", "total"], rows)

    # Own power of the top, as the buffer table groups it
    groups = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in power.items():
        groups[power_group(name, cell)] += total / 1e3
    rows = []
    for group in POWER_GROUPS:
        if group in ("SRAMs", "tiles", "fill and taps"):
            continue
        rows.append([group, figure(groups[group])])
        if group == "registers and clock gates":
            rows.append(["  of which gated registers", figure(register_total / 1e3)])
            rows.append([f"  of which their {len(GATES)} gates", figure(totals["gates"] / 1e3)])
        if group == "clock buffers":
            rows.append([f"  of which behind the {len(GATES)} gates", figure(totals["tree"] / 1e3)])
    rows.append(["own power in the report", figure(own)])
    table("Own power of the top (mW)", ["group", "mW"], rows)
    print(f"crossings_per_edge {crossings:.6f}")
    print(f"reset_open_share {reset_share:.6f}")
    print(f"gated_registers_mw {register_total / 1e3:.3f}")
    print(f"gates_mw {totals['gates'] / 1e3:.4f}")
    print(f"buffers_behind_gates_mw {totals['tree'] / 1e3:.3f}")
    print(f"own_power_mw {own:.3f}")


USAGE = """Feeder and replay register power by clock gate, read from sign-off's
power report of the top, the activity that sign-off applied and the final
netlist of the same layout.

On a layout before gating (release 1.2), where these registers take every
edge, it estimates their power behind the planned gates. On a gated layout
(release 1.3) it lists the power of each group, of its gate and of the clock
buffers behind that gate, as the report gives it. It stops with exit code 1
on a layout where only part of these registers is gated, or where one of
their gates clocks other cells as well."""


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("power", help="sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the final netlist of the same layout")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl (default: beside the power folder)")
    options = parser.parse_args()

    activity_path = options.activity or os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(options.power))), "activity", "activity.tcl")
    power = read_power(options.power)
    activity = read_activity(activity_path)
    cells = read_netlist(options.netlist)
    rate = clock_rate(activity)

    missing = [name for name in power if name not in cells and power[name][0] != "fakeram7_64x256"
               and not name.startswith(("FILLER", "TAP_", "PHY_"))]
    if missing:
        fail(f"{len(missing)} instances of the report are not in the netlist, {missing[0]} first")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} instances of the netlist are not in the report, {missing[0]} first")

    # Own power, as the buffer table groups it
    own = sum(total for name, (cell, internal, switching, leakage, total) in power.items()
              if power_group(name, cell) not in ("SRAMs", "tiles")) / 1e3

    # Registers by group
    members = collections.defaultdict(list)
    for name, (cell, *_) in power.items():
        group = register_group(name)
        if group is not None and SEQUENTIAL.match(cell):
            members[group].append(name)
    for group, gate, count in GROUPS:
        if len(members[group]) != count:
            fail(f"group {group} has {len(members[group])} registers, {count} expected")
    group_of = {name: group for group, names in members.items() for name in names}

    # Before or after gating, from the gated clock nets
    clock, loads, sinks = clock_tree(cells)
    trees = gated_trees(cells, clock, loads)
    gated = {load for buffers, below in trees.values() for load, pin in below if load in group_of}
    if not gated:
        estimate(power, activity, cells, members, own, rate, clock, loads, sinks, group_of)
    elif len(gated) == len(group_of):
        measure(power, activity, members, own, rate, trees, group_of)
    else:
        ungated = sorted(set(group_of) - gated)
        fail(f"only {len(gated)} of the {len(group_of)} feeder and replay registers are behind a clock gate "
             f"({ungated[0]} is not), so the layout is neither before nor after gating")


if __name__ == "__main__":
    main()
