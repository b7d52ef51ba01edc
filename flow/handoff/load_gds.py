#!/usr/bin/env python3
# ==============================================================================
# load_gds.py : reads a hand-off GDS back in KLayout
# ==============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Read a block's GDS and report its cells")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="name of the expected top cell")
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="outline in um, as the abstract gives it")
    parser.add_argument("--empty", nargs="*", default=[],
                        help="cells that the kit delivers without layout")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"load: {arguments.gds} has the top cells {tops}, not {arguments.top}")

    top = layout.cell(arguments.top)
    box = top.dbbox()
    width, height = arguments.size
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
            or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        sys.exit(f"load: {arguments.top} spans {box}, and its abstract {width} x {height} um")

    # A cell without shapes is a hole in the layout unless the kit gives none.
    empty = []
    for cell in layout.each_cell():
        if cell.bbox().empty() and cell.name not in arguments.empty:
            empty.append(cell.name)
    if empty:
        sys.exit(f"load: cells without layout in {arguments.gds}: {' '.join(sorted(empty))}")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    blocks = ", ".join(f"{name} x{count}" for name, count in sorted(placed.items())
                       if layout.cell(name).child_cells() or layout.cell(name).bbox().empty())
    print(f"LOAD {arguments.top} gds: {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um, "
          f"dbu {layout.dbu} um, blocks: {blocks or 'none'}")


if __name__ == "__main__":
    main()
