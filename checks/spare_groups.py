#!/usr/bin/env python3
# ==============================================================================
# spare_groups.py : spare cell groups of a routed level
# ==============================================================================

import argparse
import collections
import math
import re
import sys

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef"
LVT = "_ASAP7_75t_L"
TIE = "TIELOx1" + LVT
MIX = {"NAND2x1": 2, "NOR2x1": 2, "INVx1": 2, "AND2x2": 1, "OR2x2": 1, "XOR2x2": 1,
       "XNOR2x2": 1, "AOI22x1": 1, "OAI22x1": 1, "BUFx2": 1}
LEVEL_GROUPS = {"ctp_tile": 12, "ctp": 24}
LISTED = 10

SPARE = re.compile(r"^spare_g(\d\d)_(\w+)_(\d+)$")
NOT_FUNCTIONAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^()]*\)")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                try:
                    if words and words[0] == "MACRO":
                        name, pin = words[1], None
                        macro = macros[name] = {"class": None, "size": None, "pins": {}}
                    elif macro is None or len(words) < 2:
                        continue
                    elif words[0] == "END":
                        pin = None if words[1] == pin else pin
                        macro = None if words[1] == name else macro
                    elif words[0] == "CLASS" and pin is None:
                        macro["class"] = words[1:]
                    elif words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif pin is not None and words[0] in ("DIRECTION", "USE"):
                        macro["pins"][pin][words[0].lower()] = words[1]
                except (IndexError, ValueError):
                    raise Unreadable("%s:%d cannot be read: %s" % (path, number, line.strip()))
    return macros


def section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        return None
    statements = [body.strip() for body in match.group(2).split(";") if body.strip()]
    for body in statements:
        if not body.startswith("-"):
            raise Unreadable("%s: %s statement cannot be read: %s" % (path, name, body[:80]))
    if len(statements) != int(match.group(1)):
        raise Unreadable("%s: %s holds %d statements against %s in its header"
                         % (path, name, len(statements), match.group(1)))
    return statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    components = section(text, "COMPONENTS", path)
    nets = section(text, "NETS", path)
    if not units or components is None or nets is None or not re.search(r"^END DESIGN", text, re.M):
        raise Unreadable("%s lacks its units, COMPONENTS, NETS or END DESIGN" % path)

    placed = {}
    for body in components:
        words = body.split()
        where = PLACEMENT.search(body)
        if len(words) < 3 or not (where or "UNPLACED" in words):
            raise Unreadable("%s: component cannot be read: %s" % (path, body[:80]))
        place = (int(where.group(1)), int(where.group(2)), where.group(3)) if where else (None, None, None)
        placed[words[1]] = (words[2],) + place

    # Only the head of a net, up to its first option, names its pins
    connections = {}
    for body in nets:
        head = re.split(r"\s\+\s", body, 1)[0]
        pins = CONNECTION.findall(head)
        if head.count("(") != len(pins) or len(head.split()) < 2:
            raise Unreadable("%s: net cannot be read: %s" % (path, head[:80]))
        connections[head.split()[1]] = pins

    chains = " ".join(section(text, "SCANCHAINS", path) or [])
    return int(units.group(1)), placed, connections, chains


def read_used(path):
    names = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise Unreadable("%s:%d holds more than one name: %s" % (path, number, line.strip()))
            if words and words[0] not in names:
                names.append(words[0])
    return names


def outline(cell, macros, units):
    master, x, y, orient = cell
    width, height = (round(size * units) for size in macros[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(arguments):
    macros = read_lefs([PLATFORM_LEF % vt for vt in ("R", "L", "SL")] + arguments.lef)
    units, placed, connections, chains = read_def(arguments.definition)
    used = [] if arguments.used is None else read_used(arguments.used)
    misses = []

    def miss(key, text):
        misses.append("MISS spare_%s_%s  %s" % (key, arguments.level, text))

    for name, cell in placed.items():
        if cell[0] not in macros or None in (macros[cell[0]]["size"], macros[cell[0]]["class"]):
            raise Unreadable("no LEF macro with class and size for %s (%s)" % (cell[0], name))

    # Groups by name
    groups = collections.defaultdict(dict)
    for name, cell in placed.items():
        match = SPARE.match(name)
        if name.startswith("spare_") and not match:
            miss("mix", "%s does not follow the spare naming" % name)
        elif match and cell[1] is None:
            miss("mix", "%s is not placed" % name)
        elif match:
            groups["g" + match.group(1)][name] = (match.group(2), cell)
    member = {name: (group, kind, cell) for group, cells in groups.items() for name, (kind, cell) in cells.items()}

    # Used spares out of their groups
    spent = {}
    for name in used:
        if name not in placed:
            miss("used", "%s is not in the DEF" % name)
        elif name not in member or member[name][1] == "tie":
            miss("used", "%s is not a spare cell" % name)
        else:
            spent[name] = member.pop(name)
            del groups[spent[name][0]][name]
    for group in [group for group, cells in groups.items() if not cells]:
        del groups[group]
    lost = collections.defaultdict(collections.Counter)
    for group, kind, cell in spent.values():
        lost[group][kind] += 1

    def direction(name, pin):
        return macros[placed[name][0]]["pins"].get(pin, {}).get("direction")

    required = LEVEL_GROUPS[arguments.level] if arguments.min_groups is None else arguments.min_groups
    exact = "" if arguments.groups is None else ", exactly %d" % arguments.groups
    print("%-8s %s, %s" % ("level", arguments.level, arguments.definition))
    print("%-8s %d (at least %d%s)" % ("groups", len(groups), required, exact))
    if len(groups) < required or (arguments.groups is not None and len(groups) != arguments.groups):
        miss("count", "%d groups" % len(groups))

    # Box and centre of each group
    centres = {}
    largest = (0.0, 0.0, 0.0, "none")
    for group, cells in sorted(groups.items()):
        boxes = [outline(cell, macros, units) for _, cell in cells.values()]
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centres[group] = ((left + right) / 2.0, (bottom + top) / 2.0)
        width, height = (right - left) / units, (top - bottom) / units
        largest = max(largest, (max(width, height), width, height, group))
        if max(width, height) > arguments.box + 1e-9:
            miss("box", "%s spans %.3f x %.3f um" % (group, width, height))
    print("%-8s largest %.3f x %.3f um (%s), limit %.1f um"
          % ("box", largest[1], largest[2], largest[3], arguments.box))

    # Reach of functional cells
    far = []
    farthest = (-1.0, "none", "none")
    for name, cell in placed.items():
        kind = macros[cell[0]]["class"]
        if (cell[1] is None or (name.startswith("spare_") and name not in spent) or NOT_FUNCTIONAL.match(cell[0])
                or kind[0] != "CORE" or kind[1:2] in (["SPACER"], ["WELLTAP"])):
            continue
        box = outline(cell, macros, units)
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        distance, group = min(((math.hypot(x - gx, y - gy) / units, g) for g, (gx, gy) in centres.items()),
                              default=(math.inf, "no group"))
        farthest = max(farthest, (distance, name, group))
        far.append((distance, name))
    beyond = sorted((entry for entry in far if entry[0] > arguments.radius), reverse=True)
    print("%-8s %d functional cells, %d beyond %.1f um, farthest %s at %.3f um from %s"
          % ("reach", len(far), len(beyond), arguments.radius, farthest[1], farthest[0], farthest[2]))
    for distance, name in beyond[:LISTED]:
        miss("reach", "%s at %.3f um" % (name, distance))

    # Used spares
    pin_nets = {(name, pin): net for net, pins in connections.items() for name, pin in pins if name in spent}
    if arguments.used is not None:
        print("%-8s %d listed in %s, %d of them spares of the DEF" % ("used", len(used), arguments.used, len(spent)))
    for name, (group, kind, cell) in sorted(spent.items()):
        pins = sorted(pin for pin, info in macros[cell[0]]["pins"].items() if info["use"] not in ("POWER", "GROUND"))
        print("%-8s %s  %s  %s  (%.3f, %.3f) %s  %s"
              % ("used", name, cell[0], group, cell[1] / units, cell[2] / units, cell[3],
                 "  ".join("%s %s" % (pin, pin_nets.get((name, pin), "open")) for pin in pins)))
        if cell[0] != kind + LVT:
            miss("mix", "%s is %s, not %s" % (name, cell[0], kind + LVT))

    # Mix and one tie per row
    for group, cells in sorted(groups.items()):
        mix, ties, rows = collections.Counter(), collections.Counter(), set()
        for name, (kind, cell) in cells.items():
            rows.add(cell[2])
            expected = TIE if kind == "tie" else kind + LVT
            if cell[0] != expected:
                miss("mix", "%s is %s, not %s" % (name, cell[0], expected))
            elif kind == "tie":
                ties[cell[2]] += 1
            else:
                mix[kind] += 1
        issued = collections.Counter(MIX)
        issued.subtract(lost.get(group, {}))
        wrong = [kind for kind in sorted(set(mix) | set(MIX)) if mix[kind] != issued[kind]]
        if wrong:
            miss("mix", "%s holds %s" % (group, ", ".join("%s %d of %d" % (kind, mix[kind], issued[kind])
                                                          for kind in wrong)))
        if any(ties[row] != 1 for row in rows):
            miss("mix", "%s has %d ties over %d rows" % (group, sum(ties.values()), len(rows)))
    kinds = collections.Counter(kind == "tie" for _, kind, _ in member.values())
    if arguments.used is None:
        print("%-8s %d spares and %d ties in all" % ("mix", kinds[False], kinds[True]))
    else:
        print("%-8s %d spares and %d ties in all, %d used (a group's mix is the issued one less its used spares)"
              % ("mix", kinds[False], kinds[True], len(spent)))
    for group in sorted(lost):
        left = collections.Counter(kind for kind, _ in groups.get(group, {}).values())
        print("%-8s %s lost %s, keeps %s and %d ties"
              % ("left", group, ", ".join("%s %d" % (kind, lost[group][kind]) for kind in MIX if lost[group][kind]),
                 ", ".join("%s %d" % (kind, left[kind]) for kind in MIX if left[kind]) or "no spare", left["tie"]))

    # Tie nets
    netted, tie_nets = {}, 0
    everyone = dict(member, **spent)
    for net, pins in connections.items():
        touched = [(name, pin) for name, pin in pins if name in member]
        if not touched:
            continue
        netted.update({pin: net for pin in touched})
        joined = sorted({member[name][0] for name, _ in touched})

        # A used spare may keep inputs on its own group's tie, as an OR2x2
        # that buffers A with B held low.
        held = [(name, pin) for name, pin in pins
                if name in spent and spent[name][0] in joined and direction(name, pin) != "OUTPUT"]
        strangers = [name for name, pin in pins if name not in member and (name, pin) not in held]
        drivers = [(name, pin) for name, pin in pins if name in placed and direction(name, pin) == "OUTPUT"]
        if strangers:
            miss("ties", "net %s joins spares to %s" % (net, ", ".join(strangers[:3])))
        if len(joined) > 1:
            miss("ties", "net %s joins groups %s" % (net, " ".join(joined)))
        if len({everyone[name][2][2] for name, _ in touched + held}) > 1:
            miss("ties", "net %s crosses rows" % net)
        if len(drivers) != 1 or member.get(drivers[0][0], (0, ""))[1] != "tie":
            miss("ties", "net %s is driven by %s" % (net, " ".join("%s/%s" % pin for pin in drivers) or "nothing"))
        else:
            tie_nets += 1

    inputs = 0
    for name, (group, kind, cell) in sorted(member.items()):
        for pin, info in sorted(macros[cell[0]]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            if kind == "tie" and (name, pin) not in netted:
                miss("ties", "%s drives no net" % name)
            elif kind != "tie" and info["direction"] == "OUTPUT" and (name, pin) in netted:
                miss("ties", "output %s/%s is on net %s" % (name, pin, netted[(name, pin)]))
            elif kind != "tie" and info["direction"] != "OUTPUT":
                inputs += 1
                if (name, pin) not in netted:
                    miss("ties", "input %s/%s is on no net" % (name, pin))
        if re.search(r"(^|[\s(])%s(\s|$)" % re.escape(name), chains):
            miss("ties", "%s is on a scan chain" % name)
    print("%-8s %d tie nets, %d spare inputs" % ("ties", tie_nets, inputs))

    # Listed and unlisted use
    tied = {net for net, pins in connections.items() if any(member.get(name, (0, ""))[1] == "tie" for name, _ in pins)}
    for name, (group, kind, cell) in sorted(spent.items()):
        pins = [pin for pin, info in sorted(macros[cell[0]]["pins"].items()) if info["use"] not in ("POWER", "GROUND")]
        inputs_tied = all(pin_nets.get((name, pin)) in tied for pin in pins if direction(name, pin) != "OUTPUT")
        loads = [pin for pin in pins if direction(name, pin) == "OUTPUT"
                 and len(connections.get(pin_nets.get((name, pin)), [])) > 1]
        if inputs_tied and not loads:
            miss("used", "%s is listed, but its inputs are tied and its output is open" % name)
            continue
        for pin in pins:
            if direction(name, pin) != "OUTPUT" and (name, pin) not in pin_nets:
                miss("used", "input %s/%s is on no net" % (name, pin))
            elif direction(name, pin) == "OUTPUT" and pin not in loads:
                miss("used", "output %s/%s drives no load" % (name, pin))
    working = collections.defaultdict(list)
    for (name, pin), net in sorted(netted.items()):
        if (arguments.used is not None and member[name][1] != "tie"
                and (net not in tied or direction(name, pin) == "OUTPUT")):
            working[name].append("%s on %s" % (pin, net))
    for name, pins in sorted(working.items()):
        miss("used", "%s is not listed, but has %s" % (name, ", ".join(pins)))

    for line in misses:
        print(line)
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell groups in a level's final DEF.")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a macro's")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_GROUPS))
    parser.add_argument("--min-groups", type=int)
    parser.add_argument("--groups", type=int)
    parser.add_argument("--radius", type=float, default=20.0, help="um")
    parser.add_argument("--box", type=float, default=5.0, help="um")
    parser.add_argument("--used", help="file of the spares that a change uses, one name a line")
    arguments = parser.parse_args()
    try:
        status = check(arguments)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print("MISS spare_input_%s  %s" % (arguments.level, error))
        status = 1
    print("CHECK %s spare_groups" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
