#!/usr/bin/env python3
# ==============================================================================
# timing_checks.py : flat slack, clock tree and model agreement
# ==============================================================================

# Times are in ps. The model comparisons count the port budgets from the
# clock's source on both sides, since the registers in view differ.

import argparse
import math
import os
import sys

MODES = ["func", "shift"]
SIGNOFF_CORNERS = ["SS", "FF"]
MODEL_MODES = ["func", "shift"]
MODEL_CORNERS = ["SS", "TT", "FF"]
BLOCK_CORNERS = ["ss", "tt", "ff"]

# Clock targets of the specification (ps)
TILE_INSERTION = 350.0
TILE_SKEW = 80.0
BLOCK_INSERTION = 595.0
BLOCK_SKEW = 100.0

# Model agreement on every path through a tile port (ps)
MODEL_TOLERANCE = 10.0

# Clock pins, left out of the port comparisons
CLOCK_PORTS = {"clk", "ring_clk"}

# Reset pins of the block, bounded at 5 ns without clock latency
RESET_PORTS = {"rst_n", "ring_rst_n"}

UNCONSTRAINED = 1e20


class Verdict:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def miss(self, key, text):
        self.misses.append((key, text))

    def finish(self):
        for key, text in self.misses:
            print("MISS %s  %s" % (key, text))
        if self.misses:
            print("CHECK FAIL %s" % self.name)
            return 1
        print("CHECK PASS %s" % self.name)
        return 0


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit("CHECK FAIL: %s is missing or empty" % path)
    return path


def number(text):
    # Empty, INF and the timer's huge values stand for no constrained path
    text = text.strip()
    if text in ("", "INF", "inf", "-INF", "-inf"):
        return None
    value = float(text)
    if math.isinf(value) or abs(value) >= UNCONSTRAINED:
        return None
    return value


def read_summary(path):
    figures = {}
    with open(need(path)) as summary:
        for line in summary:
            words = line.split()
            if len(words) != 2:
                raise SystemExit("CHECK FAIL: unreadable line in %s: %s" % (path, line.strip()))
            figures[words[0]] = words[1]
    for key in ("setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing"):
        if key not in figures:
            raise SystemExit("CHECK FAIL: %s has no %s" % (path, key))
    return figures


# ------------------------------------------------------------------------------
# Flat slack
# ------------------------------------------------------------------------------


def check_slack(folder):
    verdict = Verdict("flat_timing")
    print("%-6s %-6s %12s %12s %8s %12s %12s %8s" % ("mode", "corner", "setup WNS", "setup TNS", "failing",
                                                    "hold WNS", "hold TNS", "failing"))
    for mode in MODES:
        for corner in SIGNOFF_CORNERS:
            figures = read_summary(os.path.join(folder, "flat_%s_%s.summary" % (mode, corner)))
            row = []
            for check in ("setup", "hold"):
                worst = number(figures["%s_wns_ps" % check])
                total = float(figures["%s_tns_ps" % check])
                failing = int(figures["%s_failing" % check])
                row += ["%.1f" % worst if worst is not None else "none", "%.1f" % total, "%d" % failing]
                if worst is None:
                    verdict.miss("flat_%s_%s_%s" % (check, mode, corner.lower()), "no constrained path was found")
                elif worst < 0 or failing:
                    verdict.miss("flat_%s_%s_%s" % (check, mode, corner.lower()),
                                 "WNS %.1f ps, TNS %.1f ps, %d endpoints" % (worst, total, failing))
            print("%-6s %-6s %12s %12s %8s %12s %12s %8s" % tuple([mode, corner] + row))
    return verdict.finish()


# ------------------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------------------


def read_arrivals(path):
    registers = []
    tiles = {}
    with open(need(path)) as arrivals:
        for line in arrivals:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise SystemExit("CHECK FAIL: unreadable line in %s: %s" % (path, line.strip()))
            kind, clock, pin, cell, late, early = words
            if clock != "clk":
                continue
            late = number(late)
            if late is None:
                raise SystemExit("CHECK FAIL: %s has no clock arrival in %s" % (pin, path))
            if kind == "tile":
                tiles[pin.split("/")[0]] = late
            elif cell.startswith("fakeram"):
                print("  memory %s at %.1f ps, not counted as a register" % (pin, late))
            else:
                registers.append((pin, late))
    if not registers or len(tiles) != 8:
        raise SystemExit("CHECK FAIL: %s holds %d registers and %d tile clock pins" % (path, len(registers), len(tiles)))
    return registers, tiles


def check_clock(folder, clocks):
    verdict = Verdict("clock_tree")
    if clocks != "propagated":
        verdict.miss("clock_tree", "the layout has no clock tree yet, so insertion and skew cannot be measured")
        return verdict.finish()

    registers, tiles = read_arrivals(os.path.join(folder, "flat_func_SS.clock.tsv"))

    # Block-wide, from the block's clk pin, tile registers included
    latest = max(registers, key=lambda entry: entry[1])
    earliest = min(registers, key=lambda entry: entry[1])
    insertion = latest[1]
    skew = latest[1] - earliest[1]
    print("block: %d registers, insertion %.1f ps (%s), skew %.1f ps (earliest %s at %.1f ps)"
          % (len(registers), insertion, latest[0], skew, earliest[0], earliest[1]))
    if insertion > BLOCK_INSERTION:
        verdict.miss("clock_insertion_block", "%.0f ps against %.0f" % (insertion, BLOCK_INSERTION))
    if skew > BLOCK_SKEW:
        verdict.miss("clock_skew_block", "%.0f ps against %.0f" % (skew, BLOCK_SKEW))

    # Each tile copy, from its own clk pin
    worst_insertion = (0.0, "")
    worst_skew = (0.0, "")
    for tile in sorted(tiles):
        inside = [late - tiles[tile] for pin, late in registers if pin.startswith(tile + "/")]
        if not inside:
            raise SystemExit("CHECK FAIL: no registers of %s among the arrivals" % tile)
        tile_insertion = max(inside)
        tile_skew = max(inside) - min(inside)
        print("%s: clk pin at %.1f ps, %d registers, insertion %.1f ps, skew %.1f ps"
              % (tile, tiles[tile], len(inside), tile_insertion, tile_skew))
        worst_insertion = max(worst_insertion, (tile_insertion, tile))
        worst_skew = max(worst_skew, (tile_skew, tile))
    if worst_insertion[0] > TILE_INSERTION:
        verdict.miss("clock_insertion_tile",
                     "%.0f ps against %.0f (%s)" % (worst_insertion[0], TILE_INSERTION, worst_insertion[1]))
    if worst_skew[0] > TILE_SKEW:
        verdict.miss("clock_skew_tile", "%.0f ps against %.0f (%s)" % (worst_skew[0], TILE_SKEW, worst_skew[1]))
    return verdict.finish()


# ------------------------------------------------------------------------------
# Model agreement
# ------------------------------------------------------------------------------


def read_ports(path):
    ports = {}
    with open(need(path)) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise SystemExit("CHECK FAIL: unreadable line in %s: %s" % (path, line.strip()))
            ports[words[0]] = (number(words[1]), number(words[2]))
    return ports


def compare_ports(flat, views):
    # Differences of the worst setup and hold slack at every data pin
    differences = {"setup": [], "hold": []}
    for pin in sorted(flat):
        if pin.split("/")[-1].split("[")[0] in CLOCK_PORTS:
            continue
        for side, check in ((0, "setup"), (1, "hold")):
            flat_slack = flat[pin][side]
            view_slack = views[pin][side]
            if flat_slack is None and view_slack is None:
                continue
            if flat_slack is None or view_slack is None:
                difference = math.inf
            else:
                difference = abs(view_slack - flat_slack)
            differences[check].append((difference, pin, check, flat_slack, view_slack))
    for check in differences:
        differences[check].sort(key=lambda entry: -entry[0])
    return differences


def check_models(folder):
    verdict = Verdict("model_agreement")
    print("%-6s %-6s %6s %7s %6s  %-36s %-36s" % ("mode", "corner", "pins", "slacks", "over", "worst setup difference",
                                                 "worst hold difference"))
    failing_rows = []
    for mode in MODEL_MODES:
        for corner in MODEL_CORNERS:
            key = "model_agreement_%s_%s" % (mode, corner.lower())
            flat = read_ports(os.path.join(folder, "models_flat_%s_%s.ports.tsv" % (mode, corner)))
            views = read_ports(os.path.join(folder, "models_views_%s_%s.ports.tsv" % (mode, corner)))
            if set(flat) != set(views):
                verdict.miss(key, "the pins of the flat and the view timing differ, such as %s"
                             % sorted(set(flat) ^ set(views))[0])
                continue

            differences = compare_ports(flat, views)
            compared = len(differences["setup"]) + len(differences["hold"])
            failing = [entry for check in ("setup", "hold") for entry in differences[check]
                       if entry[0] > MODEL_TOLERANCE]
            worst = []
            for check in ("setup", "hold"):
                if differences[check]:
                    difference, pin = differences[check][0][:2]
                    worst.append("%s at %s" % (describe(difference), pin))
                else:
                    worst.append("none")
            print("%-6s %-6s %6d %7d %6d  %-36s %-36s" % (mode, corner, len(flat), compared, len(failing),
                                                         worst[0], worst[1]))

            failing.sort(key=lambda entry: -entry[0])
            failing_rows += [(mode, corner) + entry for entry in failing[:10]]
            if compared == 0:
                verdict.miss(key, "no tile port has a constrained path")
            elif failing:
                verdict.miss(key, "%d of %d slacks off by more than %.0f ps, worst %s %s by %s"
                             % (len(failing), compared, MODEL_TOLERANCE, failing[0][1], failing[0][2],
                                describe(failing[0][0])))

    for mode, corner, difference, pin, check, flat_slack, view_slack in failing_rows:
        print("  %-5s %-2s %-28s %-5s flat %10s  views %10s" % (mode, corner, pin, check, describe(flat_slack),
                                                                describe(view_slack)))
    return verdict.finish()


# ------------------------------------------------------------------------------
# Block models
# ------------------------------------------------------------------------------


def check_block(folder):
    verdict = Verdict("block_models")
    worst_by_port = {}
    print("%-6s %-6s %6s %7s %6s  %-36s %-36s" % ("mode", "corner", "ports", "slacks", "over",
                                                 "worst setup difference", "worst hold difference"))
    for mode in MODEL_MODES:
        for corner in BLOCK_CORNERS:
            key = "block_models_%s_%s" % (mode, corner)
            routed = read_ports(os.path.join(folder, "routed_%s_%s.block.tsv" % (mode, corner)))
            model = read_ports(os.path.join(folder, "model_%s_%s.block.tsv" % (mode, corner)))
            if set(routed) != set(model):
                verdict.miss(key, "the ports of the routed block and the model differ, such as %s"
                             % sorted(set(routed) ^ set(model))[0])
                continue

            # The reset pins are bounded by a maximum delay without clock
            # latency, which the model's setup arcs hold, so they are listed
            # apart and not judged
            for port in sorted(RESET_PORTS & set(routed)):
                print("  %s %s %-10s setup routed %10s  model %10s  not judged" % (
                    mode, corner, port, describe(routed[port][0]), describe(model[port][0])))
                del routed[port], model[port]

            differences = compare_ports(routed, model)
            compared = len(differences["setup"]) + len(differences["hold"])
            failing = [entry for check in ("setup", "hold") for entry in differences[check]
                       if entry[0] > MODEL_TOLERANCE]
            worst = []
            for check in ("setup", "hold"):
                for difference, port, _, routed_slack, model_slack in differences[check]:
                    previous = worst_by_port.get((port, check))
                    if previous is None or difference > previous[0]:
                        worst_by_port[(port, check)] = (difference, mode, corner, routed_slack, model_slack)
                if differences[check]:
                    worst.append("%s at %s" % (describe(differences[check][0][0]), differences[check][0][1]))
                else:
                    worst.append("none")
            print("%-6s %-6s %6d %7d %6d  %-36s %-36s" % (mode, corner, len(routed), compared, len(failing),
                                                         worst[0], worst[1]))

            if compared == 0:
                verdict.miss(key, "no block port has a constrained path")
            elif failing:
                failing.sort(key=lambda entry: -entry[0])
                verdict.miss(key, "%d of %d slacks off by more than %.0f ps, worst %s %s by %s"
                             % (len(failing), compared, MODEL_TOLERANCE, failing[0][1], failing[0][2],
                                describe(failing[0][0])))

    # Every port's worst difference over the modes and corners
    with open(os.path.join(folder, "differences.tsv"), "w") as table:
        table.write("port\tcheck\tdifference_ps\tmode\tcorner\trouted_ps\tmodel_ps\n")
        for (port, check), (difference, mode, corner, routed_slack, model_slack) in sorted(worst_by_port.items()):
            table.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (port, check, describe(difference), mode, corner,
                                                         describe(routed_slack), describe(model_slack)))
    largest = sorted(worst_by_port.items(), key=lambda item: -item[1][0])[:10]
    for (port, check), (difference, mode, corner, routed_slack, model_slack) in largest:
        print("  %-5s %-2s %-16s %-5s routed %10s  model %10s  difference %s"
              % (mode, corner, port, check, describe(routed_slack), describe(model_slack), describe(difference)))
    return verdict.finish()


def describe(value):
    if value is None:
        return "none"
    if math.isinf(value):
        return "one side only"
    return "%.1f ps" % value


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Judges the block's flat timing and the tile's timing views.")
    parser.add_argument("check", choices=["slack", "clock", "models", "block"])
    parser.add_argument("--folder", required=True, help="folder of the timing sessions' output")
    parser.add_argument("--clocks", default="propagated", help="propagated, or ideal before the clock tree")
    arguments = parser.parse_args()

    if arguments.check == "slack":
        return check_slack(arguments.folder)
    if arguments.check == "clock":
        return check_clock(arguments.folder, arguments.clocks)
    if arguments.check == "block":
        return check_block(arguments.folder)
    return check_models(arguments.folder)


if __name__ == "__main__":
    sys.exit(main())
