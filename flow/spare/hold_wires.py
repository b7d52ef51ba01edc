#!/usr/bin/env python3
# ==============================================================================
# hold_wires.py : DEF with every other net held as special wiring
# ==============================================================================

import argparse
import fnmatch
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CARRIED = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ESTCAP", "PATTERN"}
WIRING = {"ROUTED", "FIXED", "COVER"}


def fail(message):
    sys.exit("hold_wires: " + message)


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

def read_lef(paths, units):
    widths, extensions, vias, routing = {}, {}, {}, set()
    for path in paths:
        layer = via = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "LAYER" and via is not None:
                    vias[via].append(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif words[0] == "END":
                    layer = via = None
                elif layer and words[:3] == ["TYPE", "ROUTING", ";"]:
                    routing.add(layer)
                elif layer and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
                    widths[layer] = round(float(words[1]) * units)
                elif layer and words[0] == "WIREEXTENSION":
                    extensions[layer] = round(float(words[1]) * units)
    widths = {layer: width for layer, width in widths.items() if layer in routing}
    return widths, extensions, vias


def read_def_tables(lines):
    rules, vias = {}, {}
    section = None
    for line in lines:
        words = tokens_of(line)
        if not words:
            continue
        if words[0] in ("NONDEFAULTRULES", "VIAS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "NONDEFAULTRULES":
            if words[0] == "-":
                rule = rules.setdefault(words[1], {})
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    for key, value in zip(words[index + 2::2], words[index + 3::2]):
                        if key in ("WIDTH", "WIREEXT"):
                            rule.setdefault(layer, {})[key] = int(value)
                        if key in ("LAYER", "+"):
                            break
        elif section == "VIAS":
            if words[0] == "-":
                via = vias.setdefault(words[1], [])
            for index, word in enumerate(words):
                if word == "LAYERS":
                    via.extend([words[index + 1], words[index + 3]])
                elif word == "RECT" and words[index + 1] not in via:
                    via.append(words[index + 1])
    return rules, vias


# ------------------------------------------------------------------------------
# Regular wiring to special wiring
# ------------------------------------------------------------------------------

def convert_wiring(keyword, words, rule_name, stats):
    """Returns the special wiring and the RECT statements of one net."""
    paths, rects = [], []
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def point():
        if take() != "(":
            fail("point expected in %s" % " ".join(words[max(0, position - 6):position + 6]))
        values = []
        while words[position] != ")":
            values.append(take())
        take()
        return values

    def shape(layer, rule):
        width = WIDTHS[layer]
        extension = EXTENSIONS.get(layer, width // 2)
        if rule:
            values = RULES[rule].get(layer, {})
            width = values.get("WIDTH", width)
            extension = values.get("WIREEXT", width // 2)
        return width, extension

    layer = None
    while position < len(words):
        word = take()
        if word == "NEW" or layer is None:
            layer = take() if word == "NEW" else word
            rule = rule_name
            while words[position] in ("TAPER", "TAPERRULE", "STYLE"):
                option = take()
                if option == "TAPER":
                    rule = None
                elif option == "TAPERRULE":
                    rule = take()
                else:
                    fail("STYLE wiring is not supported")
            current = None
            mask = ""
            continue
        width, extension = shape(layer, rule)
        if word == "MASK":
            mask = take()
        elif word == "(":
            position -= 1
            values = point()
            x = int(values[0]) if values[0] != "*" else current[0]
            y = int(values[1]) if values[1] != "*" else current[1]
            end = int(values[2]) if len(values) > 2 else extension
            if current is not None:
                if width % 2:
                    fail("odd width %d on %s" % (width, layer))
                mask_text = "MASK %s " % mask if mask else ""
                paths.append("%s %d ( %d %d %d ) %s( %d %d %d )" % (
                    layer, width, current[0], current[1], current[2], mask_text, x, y, end))
                stats["segments"] += 1
            current = (x, y, end)
            mask = ""
        elif word == "RECT":
            delta = [int(value) for value in point()]
            mask_text = "+ MASK %s " % mask if mask else ""
            rects.append("+ RECT %s %s( %d %d ) ( %d %d )" % (
                layer, mask_text, current[0] + delta[0], current[1] + delta[1],
                current[0] + delta[2], current[1] + delta[3]))
            stats["rects"] += 1
            mask = ""
        elif word == "VIRTUAL":
            values = point()
            current = (int(values[0]), int(values[1]), extension)
            stats["virtual"] += 1
        else:
            via_layers = VIAS.get(word)
            if via_layers is None:
                fail("unknown via %s" % word)
            if position < len(words) and words[position] in ORIENTS:
                if take() != "N":
                    fail("rotated via %s is not supported" % word)
            mask_text = "MASK %s " % mask if mask else ""
            paths.append("%s 0 ( %d %d ) %s%s" % (layer, current[0], current[1], mask_text, word))
            stats["vias"] += 1
            metals = [name for name in via_layers if name in WIDTHS and name != layer]
            if len(metals) != 1:
                fail("cannot tell the far layer of via %s from %s" % (word, layer))
            layer = metals[0]
            current = (current[0], current[1], shape(layer, rule)[1])
            mask = ""
    wiring = ""
    if paths:
        wiring = "+ %s %s" % (keyword, "\n      NEW ".join(paths))
    return wiring, rects


def convert_net(text, stats):
    words = tokens_of(text.rstrip().rstrip(";"))
    name = words[1]
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    connections = " ".join(words[2:index])
    options = []
    for word in words[index:]:
        if word == "+":
            options.append([])
        else:
            options[-1].append(word)
    rule = None
    for option in options:
        if option[0] == "NONDEFAULTRULE":
            rule = option[1]
            stats["rule"] += 1
    carried, wiring, rects = [], [], []
    for option in options:
        if option[0] in WIRING:
            routes, patches = convert_wiring(option[0], option[1:], rule, stats)
            if routes:
                wiring.append(routes)
            rects.extend(patches)
        elif option[0] in CARRIED:
            carried.append("+ " + " ".join(option))
        elif option[0] != "NONDEFAULTRULE":
            fail("net %s: + %s is not supported" % (name, option[0]))
    body = "    - %s %s" % (name, connections)
    for part in carried + rects + wiring:
        body += "\n      " + part
    return body + " ;\n"


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------

def statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(statement)
            statement = []
    if "".join(statement).strip():
        fail("statement without ';' at the end of a section")


def main():
    global WIDTHS, EXTENSIONS, VIAS, RULES
    parser = argparse.ArgumentParser(description="Moves every net but the routed ones to SPECIALNETS.")
    parser.add_argument("--def", dest="def_in", required=True, help="layout DEF")
    parser.add_argument("--lef", required=True, action="append", help="technology LEF (repeatable)")
    parser.add_argument("--route", action="append", help="pattern of the nets left to route (repeatable)")
    parser.add_argument("--out", required=True, help="DEF with the held nets")
    args = parser.parse_args()
    patterns = args.route or ["spare_g*_low_*"]

    with open(args.def_in) as handle:
        lines = handle.readlines()
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    WIDTHS, EXTENSIONS, VIAS = read_lef(args.lef, units)
    RULES, def_vias = read_def_tables(lines)
    VIAS.update(def_vias)

    starts = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("SPECIALNETS", "NETS", "END") and line[0] != " ":
            key = " ".join(words[:2]) if words[0] == "END" else words[0]
            starts[key] = index
    if "NETS" not in starts:
        fail("no NETS section in %s" % args.def_in)

    stats = dict.fromkeys(("nets", "routed", "segments", "vias", "rects", "virtual", "rule"), 0)
    held, kept = [], []
    for text in statements(lines[starts["NETS"] + 1:starts["END NETS"]]):
        name = text.split()[1]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            kept.append(text)
            stats["routed"] += 1
        else:
            held.append(convert_net(text, stats))
            stats["nets"] += 1

    # Held DEF
    with open(args.out, "w") as out:
        if "SPECIALNETS" in starts:
            special_start, special_end = starts["SPECIALNETS"], starts["END SPECIALNETS"]
            count = int(lines[special_start].split()[1])
            out.writelines(lines[:special_start])
            out.write("SPECIALNETS %d ;\n" % (count + len(held)))
            out.writelines(lines[special_start + 1:special_end])
            out.writelines(held)
            out.writelines(lines[special_end:starts["NETS"]])
        else:
            out.writelines(lines[:starts["NETS"]])
            out.write("SPECIALNETS %d ;\n" % len(held))
            out.writelines(held)
            out.write("END SPECIALNETS\n")
        out.write("NETS %d ;\n" % len(kept))
        out.writelines(kept)
        out.writelines(lines[starts["END NETS"]:])

    print("hold_wires: %d nets held (%d segments, %d vias, %d patches, %d with a rule), %d left to route"
          % (stats["nets"], stats["segments"], stats["vias"], stats["rects"], stats["rule"], stats["routed"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
