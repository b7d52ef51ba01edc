#!/usr/bin/env python3
# ==============================================================================
# busy_tracks.py : M2 tracks over the rows that signal wires take
# ==============================================================================

import argparse
import bisect
import sys


def fail(message):
    sys.exit("busy_tracks: " + message)


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

def read_lef(path, layer_name, units):
    width = spacing = None
    vias = {}
    layer = via = via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via, vias[words[1]], via_layer = words[1], [], None
            elif words[0] == "LAYER" and via is not None:
                via_layer = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END":
                layer = via = via_layer = None
            elif via is not None and via_layer == layer_name and words[0] == "RECT":
                vias[via].append([round(float(value) * units) for value in words[1:5]])
            elif layer == layer_name and words[0] == "WIDTH" and width is None:
                width = round(float(words[1]) * units)
            elif layer == layer_name and words[0] == "SPACING" and spacing is None:
                spacing = round(float(words[1]) * units)
    if width is None or spacing is None:
        fail("no width or spacing of %s in %s" % (layer_name, path))
    return width, spacing, vias


# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

def shapes_of(words, layer_name, width, vias):
    """Boxes on the layer of one net's regular wiring."""
    boxes = []
    layer = None
    current = None
    starts = [words.index(word) for word in ("ROUTED", "FIXED", "COVER") if word in words]
    if not starts:
        return boxes
    index = min(starts)
    while index < len(words):
        word = words[index]
        index += 1
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index]
            index += 1
            current = None
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "MASK"):
                index += 1 if words[index] == "TAPER" else 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index:end]
            index = end + 1
            x = int(values[0]) if values[0] != "*" else current[0]
            y = int(values[1]) if values[1] != "*" else current[1]
            extension = int(values[2]) if len(values) > 2 else width // 2
            if current is not None and layer == layer_name:
                half = width // 2
                grow = max(extension, current[2])
                boxes.append((min(x, current[0]) - (grow if y == current[1] else half),
                              min(y, current[1]) - (grow if x == current[0] else half),
                              max(x, current[0]) + (grow if y == current[1] else half),
                              max(y, current[1]) + (grow if x == current[0] else half)))
            current = (x, y, extension)
        elif word == "RECT":
            end = words.index(")", index + 1)
            values = [int(value) for value in words[index + 1:end]]
            index = end + 1
            if layer == layer_name:
                boxes.append((current[0] + values[0], current[1] + values[1],
                              current[0] + values[2], current[1] + values[3]))
        elif word in vias:
            for rect in vias[word]:
                boxes.append((current[0] + rect[0], current[1] + rect[1],
                              current[0] + rect[2], current[1] + rect[3]))
        elif word in ("MASK", "VIRTUAL", "N", "+", ";"):
            continue
        elif word in ("SHAPE", "USE", "SOURCE", "NONDEFAULTRULE", "PROPERTY", "WEIGHT"):
            break
        elif word.startswith("VIA") or word.endswith("_via"):
            fail("via %s has no shapes in the technology" % word)
    return boxes


def merged(stretches):
    result = []
    for start, end in sorted(stretches):
        if result and start <= result[-1][1]:
            result[-1][1] = max(result[-1][1], end)
        else:
            result.append([start, end])
    return result


def main():
    parser = argparse.ArgumentParser(description="Lists the stretches of each M2 track over the rows that wires take.")
    parser.add_argument("--def", dest="def_in", required=True, help="routed layout DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--guard", required=True, help="nets that no tie wire may run beside, one a line")
    parser.add_argument("--out", required=True, help="busy stretches: track y, x from, x to")
    parser.add_argument("--blocks", required=True,
                        help="M2 and M3 tracks beside the guarded nets' wires, as layer and box, for the tie route")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        lines = handle.readlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail("no units in %s" % args.def_in)
    layers = {name: read_lef(args.lef, name, units) for name in ("M2", "M3")}

    # Track positions: M2 runs across the rows, M3 up them
    tracks = {"M2": [], "M3": []}
    for line in lines:
        words = line.split()
        if words[:1] == ["TRACKS"] and words[-2] in tracks and words[1] == ("Y" if words[-2] == "M2" else "X"):
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            tracks[words[-2]].extend(start + step * number for number in range(count))
    for name in tracks:
        tracks[name] = sorted(set(tracks[name]))
        if not tracks[name]:
            fail("no %s tracks in %s" % (name, args.def_in))

    # Signal nets
    inside = False
    statement = []
    net_words = []
    for line in lines:
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            inside = False
            break
        statement.append(line)
        if line.rstrip().endswith(";"):
            net_words.append(tokens_of("".join(statement)))
            statement = []
    if inside or not net_words:
        fail("the NETS section of %s is missing or cut" % args.def_in)

    names = {words[1].replace("\\", "") for words in net_words}
    with open(args.guard) as handle:
        guarded = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not guarded:
        fail("no net in %s" % args.guard)
    unknown = sorted(name for name in guarded if name not in names)
    if unknown:
        fail("%d nets of %s are not in %s, such as %s" % (len(unknown), args.guard, args.def_in, unknown[0]))

    # Each M2 shape takes the tracks that it reaches. A guarded net's M2 and
    # M3 shapes also take the tracks beside them, so that no tie wire runs
    # along the wires that set the level's port arcs.
    busy = {}
    blocks = {"M2": {}, "M3": {}}
    width, spacing, vias = layers["M2"]
    for words in net_words:
        guard = words[1].replace("\\", "") in guarded
        for name, (layer_width, layer_spacing, layer_vias) in layers.items():
            if name == "M3" and not guard:
                continue
            across = 1 if name == "M2" else 0
            for box in shapes_of(words, name, layer_width, layer_vias):
                reach = layer_spacing + layer_width // 2
                low, high = box[across] - reach, box[across + 2] + reach
                first = bisect.bisect_right(tracks[name], low)
                last = bisect.bisect_left(tracks[name], high)
                along = (box[1 - across] - layer_spacing, box[3 - across] + layer_spacing)
                if name == "M2":
                    for track in tracks[name][first:last]:
                        busy.setdefault(track, []).append(along)
                if guard:
                    for index in (first - 1, last):
                        if 0 <= index < len(tracks[name]):
                            blocks[name].setdefault(tracks[name][index], []).append(along)
                            if name == "M2":
                                busy.setdefault(tracks[name][index], []).append(along)

    with open(args.out, "w") as out:
        count = 0
        for track in sorted(busy):
            for start, end in merged(busy[track]):
                out.write("%d %d %d\n" % (track, start, end))
                count += 1
    with open(args.blocks, "w") as out:
        block_count = 0
        for name in ("M2", "M3"):
            layer_width = layers[name][0]
            for track in sorted(blocks[name]):
                for start, end in merged(blocks[name][track]):
                    low, high = track - layer_width // 2, track + layer_width // 2
                    box = (start, low, end, high) if name == "M2" else (low, start, high, end)
                    out.write("%s %d %d %d %d\n" % ((name,) + box))
                    block_count += 1
    print("busy tracks: %d nets, %d busy stretches of M2, %d tracks beside %d guarded nets blocked on M2 and M3"
          % (len(net_words), count, block_count, len(guarded)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
