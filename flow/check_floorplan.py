#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

HORIZONTAL_LAYERS = {"M2", "M4", "M6", "M8"}
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

# DEF names of the orientations
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}

# ------------------------------------------------------------------------------
# Targets by level
# ------------------------------------------------------------------------------

LEVELS = {
    "ctp_tile": {
        "utilization": 0.58,
        "utilization_margin": 0.01,
        "sides": {
            "south": ["tw_*", "rp_*", "clk", "rst_n", "ring_clk", "ring_shift",
                      "cfg_apply", "scan_en", "scan_in*", "scan_out*"],
            "north": ["rgn_*", "rho*", "row_*", "cl_*"],
            "west": ["ex_w_*", "ring_din*"],
            "east": ["ex_e_*", "ring_dout*"],
        },
        "partners": {"ex_e_out": "ex_w_in", "ex_e_in": "ex_w_out", "ring_dout": "ring_din"},
        "macros": {},
        "chains": 5,
        "plain_flops": 0,
        "slvt_share": 0.25,
    },
    "ctp": {
        "utilization": None,
        "utilization_margin": None,
        "sides": {
            "south": ["in_*", "clk", "rst_n"],
            "north": ["res_*"],
            "west": ["ring_*", "scan_*"],
            "east": [],
        },
        "partners": {},
        "macros": {"fakeram7_64x256": {"west": "MY", "east": "R0"}},
        "chains": 8,
        "plain_flops": 4,
        "slvt_share": 0.25,
    },
}

CHAIN_LIMIT = 1000

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    site_height = 270
    xs = [int(x) for x, y, count, step in rows] + [int(x) + int(count) * int(step) for x, y, count, step in rows]
    ys = [int(y) for x, y, count, step in rows]
    design["core"] = [min(xs), min(ys), max(xs), max(ys) + site_height]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "place": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "orient": placed.group(3) if placed else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[words[1]] = {
            "layers": [layer[0] for layer in layers],
            "place": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"] = nets
    return design


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            # Settings of an included level, those of the common file aside
            included = re.match(r"\s*include\s+([^$\s]+)\s*$", line)
            if included:
                settings.update(read_config(included.group(1)))
                continue
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_netlist_cells(path):
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
            if match:
                cells.append(match.group(1))
    return cells


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Checks:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_outline(design, sizes, netlist, target, settings, final, checks):
    units = design["units"]
    core = design["core"]
    core_w = (core[2] - core[0]) / units
    core_h = (core[3] - core[1]) / units
    core_area = core_w * core_h

    placed_area = 0.0
    for component in design["components"].values():
        if not component["master"].startswith(PHYSICAL_CELLS):
            width, height = sizes[component["master"]]
            placed_area += width * height
    checks.note("core %.2f x %.2f um, placed cells and macros %.1f%% of the core" % (core_w, core_h, 100 * placed_area / core_area))

    if netlist:
        area = 0.0
        for cell in netlist:
            scan = re.match(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)$", cell)
            if scan:
                cell = "SDFHx%s_%s" % scan.groups()
            width, height = sizes[cell]
            area += width * height
        checks.note("synthesized cells with scan twins %.1f um2, %.1f%% of the core" % (area, 100 * area / core_area))

    if target["utilization"] is None:
        return

    # Frozen outline utilization
    if "TILE_FINAL_CELL_AREA" not in settings:
        checks.fail("the settings give no TILE_FINAL_CELL_AREA for the frozen outline")
        return
    frozen = float(settings["TILE_FINAL_CELL_AREA"])
    outline = frozen / core_area
    checks.note("frozen final cell area %.1f um2, %.1f%% of the core" % (frozen, 100 * outline))
    if abs(outline - target["utilization"]) > target["utilization_margin"]:
        checks.fail("the outline holds the frozen cell area at %.1f%%, off the target %.0f%% by more than %.0f points"
                    % (100 * outline, 100 * target["utilization"], 100 * target["utilization_margin"]))

    # The final layout itself
    if final and abs(placed_area / core_area - target["utilization"]) > target["utilization_margin"]:
        checks.fail("the final cells fill %.1f%% of the core, off the target %.0f%% by more than %.0f points"
                    % (100 * placed_area / core_area, 100 * target["utilization"], 100 * target["utilization_margin"]))


def check_aspect(design, aspect, checks):
    core = design["core"]
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    if aspect:
        ratio = core_h / core_w
        checks.note("core height over width %.2f" % ratio)
        if abs(ratio - aspect) > 0.1 * aspect:
            checks.fail("core aspect %.2f is off the target %.2f by more than 10%%" % (ratio, aspect))


def check_keep_outs(design, sizes, halo, checks):
    core = design["core"]
    units = design["units"]
    outside = []
    macro_boxes = []
    for name, component in design["components"].items():
        if component["place"] is None:
            checks.fail("%s is not placed" % name)
            continue
        width, height = sizes[component["master"]]
        x, y = component["place"]
        box = (x, y, x + width * units, y + height * units)
        if component["master"] in MACRO_MASTERS:
            macro_boxes.append((name, box))
            continue
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
        component["box"] = box
    if outside:
        checks.fail("%d cells lie outside the core, such as %s" % (len(outside), outside[0]))

    margin = halo * units
    crowded = []
    for name, box in macro_boxes:
        for other, component in design["components"].items():
            if "box" not in component:
                continue
            cell = component["box"]
            if cell[0] < box[2] + margin and box[0] - margin < cell[2] and cell[1] < box[3] + margin and box[1] - margin < cell[3]:
                crowded.append((name, other))
    if crowded:
        checks.fail("%d cells lie within the %.1f um halo of a macro, such as %s beside %s"
                    % (len(crowded), halo, crowded[0][1], crowded[0][0]))


def edge_of(design, place):
    die = design["die"]
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, target, signal_layer_limit, supply_layer, checks):
    sides = target["sides"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            off = [layer for layer in pin["layers"] if layer != supply_layer]
            if off:
                checks.fail("supply pin %s has shapes on %s, not on %s" % (name, ", ".join(sorted(set(off))), supply_layer))
            continue
        if pin["place"] is None:
            checks.fail("pin %s is not placed" % name)
            continue
        edge = edge_of(design, pin["place"])
        expected = [side for side, patterns in sides.items() if matches(name, patterns)]
        if not expected:
            checks.fail("pin %s belongs to no edge of the plan" % name)
            continue
        if edge not in expected:
            wrong.append("%s on %s, not %s" % (name, edge, expected[0]))
        layer = pin["layers"][0]
        across = HORIZONTAL_LAYERS if edge in ("west", "east") else VERTICAL_LAYERS
        if layer not in across:
            checks.fail("pin %s on the %s edge is on %s, which does not run across that edge" % (name, edge, layer))
        if int(layer[1:]) > int(signal_layer_limit[1:]):
            checks.fail("pin %s is on %s, above %s" % (name, layer, signal_layer_limit))
    if wrong:
        checks.fail("%d pins on the wrong edge, such as %s" % (len(wrong), wrong[0]))


def check_partners(design, target, checks):
    pins = design["pins"]
    matched = 0
    for east, west in target["partners"].items():
        for name, pin in pins.items():
            base = re.match(r"(\w+)(\[\d+\])?$", name)
            if not base or base.group(1) != east:
                continue
            partner = west + (base.group(2) or "")
            if partner not in pins:
                checks.fail("%s has no west partner %s" % (name, partner))
                continue
            other = pins[partner]
            if pin["place"][1] != other["place"][1] or pin["layers"][0] != other["layers"][0]:
                checks.fail("%s at y %d on %s differs from %s at y %d on %s"
                            % (name, pin["place"][1], pin["layers"][0], partner, other["place"][1], other["layers"][0]))
            matched += 1

    # Bus pairs, bit for bit
    for east, west in target["partners"].items():
        east_bits = [name for name in pins if re.match(r"%s(\[\d+\])?$" % east, name)]
        west_bits = [name for name in pins if re.match(r"%s(\[\d+\])?$" % west, name)]
        if not east_bits:
            checks.fail("no pin of %s, the east partner of %s" % (east, west))
        if len(east_bits) != len(west_bits):
            checks.fail("%d pins of %s against %d of %s" % (len(east_bits), east, len(west_bits), west))

    if target["partners"]:
        checks.note("%d east pins at the offset and layer of their west partners" % matched)


def check_macros(design, target, checks):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    for master, orientation in target["macros"].items():
        found = 0
        for name, component in design["components"].items():
            if component["master"] != master:
                continue
            found += 1
            side = "west" if component["place"][0] < middle else "east"
            expected = ORIENTATIONS[orientation[side]]
            if component["orient"] != expected:
                checks.fail("macro %s on the %s side is %s, not %s (%s)"
                            % (name, side, component["orient"], expected, orientation[side]))
        checks.note("%d macros %s checked for orientation" % (found, master))


def check_chains(design, target, record, checks):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    def loads(net):
        return [terminal for terminal in nets.get(net, []) if terminal[0] != "PIN" or not terminal[1].startswith("scan_in")]

    def follow(net, seen):
        # To the next scan input
        for instance, pin in loads(net):
            if instance == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
            master = components.get(instance, {}).get("master", "")
            if pin == "SI" and master.startswith("SDFH"):
                return ("flop", instance)
            if master.startswith(("BUF", "INV", "HB")) and pin == "A" and instance not in seen:
                seen.add(instance)
                output = net_of.get((instance, "Y"))
                if output:
                    found = follow(output, seen)
                    if found:
                        return found
        return None

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = sorted(name for name, component in components.items()
                   if component["master"].startswith(("DFF", "DHL", "DLL")))
    if len(plain) > target["plain_flops"]:
        checks.fail("%d flops without a scan twin, the plan allows %d, such as %s"
                    % (len(plain), target["plain_flops"], plain[0]))
    elif plain:
        checks.note("%d flops with an asynchronous clear outside the chains" % len(plain))
    chained = set()
    lengths = {}
    for name in sorted(design["pins"]):
        bit = re.match(r"scan_in\[(\d+)\]$", name)
        if not bit:
            continue
        start = net_of.get(("PIN", name))
        step = follow(start, set()) if start else None
        if step is None or step[0] != "flop":
            continue
        length = 0
        while step and step[0] == "flop":
            if step[1] in chained:
                checks.fail("chain %s passes %s twice" % (bit.group(1), step[1]))
                break
            chained.add(step[1])
            length += 1
            step = follow(net_of.get((step[1], "QN")), set())
        if step is None or step[1] != "scan_out[%s]" % bit.group(1):
            checks.fail("chain %s does not end at scan_out[%s]" % (bit.group(1), bit.group(1)))
        lengths[int(bit.group(1))] = length

    if len(lengths) != target["chains"]:
        checks.fail("%d chains, the plan has %d" % (len(lengths), target["chains"]))
    for bit, length in sorted(lengths.items()):
        if length > CHAIN_LIMIT:
            checks.fail("chain %d holds %d flops, over %d" % (bit, length, CHAIN_LIMIT))
    missing = flops - chained
    if missing:
        checks.fail("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    checks.note("chains of %s flops" % ", ".join("%d" % lengths[bit] for bit in sorted(lengths)))

    if record and os.path.exists(record):
        with open(record) as handle:
            clocks = dict((int(words[1]), (words[2], int(words[3])))
                          for words in (line.split() for line in handle) if words and words[0] == "chain")
        first = min(clocks) if clocks else None
        if first is not None and clocks[first][0] != "ring_clk":
            checks.fail("chain %d is on %s, not on ring_clk" % (first, clocks[first][0]))
        for bit, (clock, length) in clocks.items():
            if clock not in ("clk", "ring_clk"):
                checks.fail("chain %d is on %s" % (bit, clock))
            if bit == first:
                continue
            if clock != "clk":
                checks.fail("chain %d is on %s, not on clk" % (bit, clock))
    elif record:
        checks.fail("the chain record %s is missing" % record)


def check_layers(settings, limits, checks):
    top_layer = limits.get("routing", {}).get("top_layer")
    maximum = settings.get("MAX_ROUTING_LAYER")
    minimum = settings.get("MIN_ROUTING_LAYER")
    if maximum != top_layer:
        checks.fail("MAX_ROUTING_LAYER is %s, the specification's top layer is %s" % (maximum, top_layer))
    if minimum not in ("M1", "M2"):
        checks.fail("MIN_ROUTING_LAYER is %s" % minimum)
    checks.note("routing %s to %s" % (minimum, maximum))


def check_flavours(design, target, checks):
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in design["components"].values():
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        if flavour and not component["master"].startswith(PHYSICAL_CELLS):
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 0
    checks.note("%d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%"
                % (total, 100 * share, 100 * counts["L"] / total, 100 * counts["R"] / total))
    if share > target["slvt_share"]:
        checks.fail("SLVT holds %.1f%% of the cells, over %.0f%%" % (100 * share, 100 * target["slvt_share"]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

MACRO_MASTERS = set()


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", help="the level's limits file, for its routing layers")
    parser.add_argument("--netlist", help="synthesized netlist, for the outline's utilization")
    parser.add_argument("--chains", help="the chain record of the stitching")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and blocks")
    parser.add_argument("--halo", type=float, default=2.0, help="keep-out around macros in um")
    parser.add_argument("--final", action="store_true", help="the DEF is the final layout, held to the utilization")
    arguments = parser.parse_args()

    target = LEVELS[arguments.level]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    sizes = read_lef_sizes([os.path.join(platform, lef) for lef in PLATFORM_LEFS])
    block_sizes = read_lef_sizes(arguments.lef)
    sizes.update(block_sizes)
    MACRO_MASTERS.update(block_sizes)

    design = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    limits_path = arguments.limits or os.path.join("signoff", arguments.level + ".limits.toml")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    netlist = read_netlist_cells(arguments.netlist) if arguments.netlist else None
    aspect = float(settings["TILE_ASPECT"]) if "TILE_ASPECT" in settings else None

    checks = Checks()
    check_outline(design, sizes, netlist, target, settings, arguments.final, checks)
    check_aspect(design, aspect, checks)
    check_keep_outs(design, sizes, arguments.halo, checks)
    routing = limits.get("routing", {})
    check_pins(design, target, routing.get("top_layer", "M7"), routing.get("top_supply_layer", "M5"), checks)
    check_partners(design, target, checks)
    check_macros(design, target, checks)
    check_chains(design, target, arguments.chains, checks)
    check_layers(settings, limits, checks)
    check_flavours(design, target, checks)

    for note in checks.notes:
        print("  " + note)
    if checks.faults:
        print("FLOORPLAN CHECK FAIL: %s" % arguments.level)
        for fault in checks.faults:
            print("  " + fault)
        return 1
    print("FLOORPLAN CHECK PASS: %s" % arguments.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
