#!/usr/bin/env python3
# ==============================================================================
# mask_changes.py : GDS layers that differ between two releases
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            words = name.split()
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:]) or name
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def instances(cell):
    placed = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
               str(instance.da), str(instance.db))
        placed.setdefault(key, []).append(instance)
    return placed


def moved(old_cell, new_cell):
    """Instances of each side that the other lacks."""
    before, after = instances(old_cell), instances(new_cell)
    lost, added = [], []
    for key in set(before) | set(after):
        count = len(before.get(key, [])) - len(after.get(key, []))
        if count > 0:
            lost.extend(before[key][:count])
        elif count < 0:
            added.extend(after[key][:-count])
    return lost, added


def placed_shapes(layout, index, placements):
    """The shapes of a layer in the listed instances, with their subcells."""
    region = db.Region()
    if index is None:
        return region
    for instance in placements:
        shapes = db.Region(instance.cell.begin_shapes_rec(index))
        for column in range(max(1, instance.na)):
            for row in range(max(1, instance.nb)):
                offset = db.DCplxTrans(instance.da * column + instance.db * row) if instance.is_regular_array() \
                    else db.DCplxTrans()
                trans = (offset * instance.dcplx_trans).to_itrans(layout.dbu)
                region += shapes.transformed(trans)
    return region


def texts(cell, index):
    return sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                  for shape in cell.shapes(index).each() if shape.is_text())


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer, cell by cell.")
    parser.add_argument("--old", required=True, help="earlier release's GDS")
    parser.add_argument("--new", required=True, help="later release's GDS")
    parser.add_argument("--layers", required=True, help="layer properties file, for the layer names")
    parser.add_argument("--out", required=True, help="table of the layers")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    old, new = read(arguments.old), read(arguments.new)
    if old.dbu != new.dbu:
        sys.exit("mask_changes: the database units differ (%g and %g)" % (old.dbu, new.dbu))

    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    only = sorted(set(old_cells) ^ set(new_cells))

    # Layers of either file
    keys = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Instances that differ count with their shapes in the cell that places them
    placements = {}
    for name in set(old_cells) & set(new_cells):
        lost, added = moved(old_cells[name], new_cells[name])
        if lost or added:
            placements[name] = (lost, added)
    changed_instances = sorted(placements)

    rows = []
    for key in sorted(keys):
        old_index = old.find_layer(db.LayerInfo(*key))
        new_index = new.find_layer(db.LayerInfo(*key))
        cells, area, count = [], 0.0, 0
        for name in sorted(set(old_cells) | set(new_cells)):
            before = db.Region()
            after = db.Region()
            before_texts = after_texts = []
            if name in old_cells and old_index is not None:
                before = db.Region(old_cells[name].shapes(old_index))
                before_texts = texts(old_cells[name], old_index)
            if name in new_cells and new_index is not None:
                after = db.Region(new_cells[name].shapes(new_index))
                after_texts = texts(new_cells[name], new_index)
            if name in placements:
                before += placed_shapes(old, old_index, placements[name][0])
                after += placed_shapes(new, new_index, placements[name][1])
            difference = before ^ after
            if not difference.is_empty() or before_texts != after_texts:
                cells.append(name)
                area += difference.area() * old.dbu * old.dbu
                count += difference.count()
        rows.append((key, names.get(key, ""), cells, area, count))

    with open(arguments.out, "w") as handle:
        handle.write("layer\tname\tchanged\tcells\tdifference_um2\tshapes\n")
        for key, name, cells, area, count in rows:
            handle.write("%d/%d\t%s\t%s\t%s\t%.4f\t%d\n" % (key[0], key[1], name, "yes" if cells else "no",
                                                          " ".join(cells), area, count))

    changed = [row for row in rows if row[2]]
    print("mask changes: %d layers in the two files, %d changed" % (len(rows), len(changed)))
    for key, name, cells, area, count in changed:
        print("mask changes: %d/%d %s in %s, %.4f um2 of difference in %d shapes"
              % (key[0], key[1], name, ", ".join(cells), area, count))
    for name in changed_instances:
        lost, added = placements[name]
        kinds = sorted({instance.cell.name for instance in lost + added})
        print("mask changes: %s places %d instances fewer and %d more, of %s"
              % (name, len(lost), len(added), ", ".join(kinds)))
    print("mask changes: cells in one file only: %s" % (", ".join(only) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
