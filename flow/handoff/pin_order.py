#!/usr/bin/env python3
# ==============================================================================
# pin_order.py : pin order of a block from its abstract
# ==============================================================================

import argparse
import csv
import sys
from decimal import Decimal

EDGES = ("south", "east", "north", "west", "area")

COLUMNS = ("pin", "direction", "use", "edge", "layer", "order", "offset_um",
           "x_um", "y_um", "width_um", "height_um")


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def read_abstract(path, macro):
    """Size of the macro and its pin shapes, from a LEF abstract."""
    words = []
    with open(path) as lef:
        for line in lef:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())

    size = None
    shapes = []
    inside = False
    pin = None
    direction = use = layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            inside = words[index + 1] == macro
            index += 2
            continue
        if not inside:
            index += 1
            continue
        if word == "SIZE":
            size = (Decimal(words[index + 1]), Decimal(words[index + 3]))
            index += 4
        elif word == "PIN":
            pin = words[index + 1]
            direction = use = layer = None
            index += 2
        elif pin and word == "DIRECTION":
            direction = words[index + 1].lower()
            index += 2
        elif pin and word == "USE":
            use = words[index + 1].lower()
            index += 2
        elif pin and word == "LAYER":
            layer = words[index + 1]
            index += 2
        elif pin and word == "RECT":
            box = [Decimal(value) for value in words[index + 1:index + 5]]
            shapes.append({"pin": pin, "direction": direction, "use": use or "signal",
                           "layer": layer, "box": box})
            index += 5
        elif pin and word == "END" and words[index + 1] == pin:
            pin = None
            index += 2
        elif word == "OBS":
            pin = None
            index += 1
        elif word == "END" and words[index + 1] == macro:
            break
        else:
            index += 1

    if size is None:
        sys.exit(f"pin_order: no macro {macro} with a size in {path}")
    if not shapes:
        sys.exit(f"pin_order: macro {macro} in {path} has no pins")
    return size, shapes


# ------------------------------------------------------------------------------
# Edges and order
# ------------------------------------------------------------------------------

def edge_of(box, width, height):
    """The outline edge that a pin shape touches, or area for one inside."""
    x_min, y_min, x_max, y_max = box
    if y_min == 0:
        return "south"
    if x_max == width:
        return "east"
    if y_max == height:
        return "north"
    if x_min == 0:
        return "west"
    return "area"


def number(value):
    return f"{value:.4f}"


def pin_rows(size, shapes):
    """One row a pin shape, ordered along each edge from its west or south end."""
    width, height = size
    rows = []
    for shape in shapes:
        x_min, y_min, x_max, y_max = shape["box"]
        x = (x_min + x_max) / 2
        y = (y_min + y_max) / 2
        edge = edge_of(shape["box"], width, height)
        if edge in ("south", "north"):
            offset = x
        elif edge in ("west", "east"):
            offset = y
        else:
            offset = None
        rows.append({
            "pin": shape["pin"],
            "direction": shape["direction"],
            "use": shape["use"],
            "edge": edge,
            "layer": shape["layer"],
            "offset": offset,
            "x": x,
            "y": y,
            "width": x_max - x_min,
            "height": y_max - y_min,
        })

    # Area shapes by position
    def position(row):
        if row["edge"] == "area":
            return (EDGES.index("area"), row["x"], row["y"], row["pin"])
        return (EDGES.index(row["edge"]), row["offset"], row["layer"], row["pin"])

    rows.sort(key=position)
    count = {}
    for row in rows:
        count[row["edge"]] = count.get(row["edge"], 0) + 1
        row["order"] = count[row["edge"]]
    return rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin order file of a block abstract")
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--macro", required=True, help="the block's name in the LEF")
    parser.add_argument("--out", required=True, help="CSV file to write")
    arguments = parser.parse_args()

    size, shapes = read_abstract(arguments.lef, arguments.macro)
    rows = pin_rows(size, shapes)

    with open(arguments.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([
                row["pin"], row["direction"], row["use"], row["edge"], row["layer"],
                row["order"], "" if row["offset"] is None else number(row["offset"]),
                number(row["x"]), number(row["y"]), number(row["width"]), number(row["height"]),
            ])

    edges = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
    summary = ", ".join(f"{edge} {total}" for edge, total in edges.items() if total)
    print(f"pin order {arguments.macro}: {number(size[0])} x {number(size[1])} um, "
          f"{len(rows)} shapes ({summary})")


if __name__ == "__main__":
    main()
