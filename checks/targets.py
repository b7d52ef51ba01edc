#!/usr/bin/env python3
# ==============================================================================
# targets.py : tile row, outline and shared drop of the block
# ==============================================================================

# The drops of the tile and the top add, so their sum is held to the 3% a rail

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

TILES = 8
TILE_MASTER = "ctp_tile"
CHANNEL_LIMIT = 10.0
ASPECT = 4.0
ASPECT_MARGIN = 0.1
DROP_LIMIT = 3.0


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


# ------------------------------------------------------------------------------
# Tile row and channels
# ------------------------------------------------------------------------------


def check_row(design, sizes, verdict):
    units = design["units"]
    if TILE_MASTER not in sizes:
        raise SystemExit("CHECK FAIL: the LEF has no macro %s" % TILE_MASTER)
    width, height = sizes[TILE_MASTER]

    tiles = {}
    for name, component in design["components"].items():
        if component["master"] == TILE_MASTER:
            if component["place"] is None:
                raise SystemExit("CHECK FAIL: %s is not placed" % name)
            tiles[name] = (component["place"][0] / units, component["place"][1] / units)
    expected = ["u_tile%d" % index for index in range(TILES)]
    if sorted(tiles) != sorted(expected):
        verdict.miss("tile_row", "the layout holds the tiles %s, not u_tile0 to u_tile7" % ", ".join(sorted(tiles)))
        return

    rows = {round(y, 3) for x, y in tiles.values()}
    if len(rows) != 1:
        verdict.miss("tile_row", "the tiles stand at %d heights, not in one row" % len(rows))

    widest = 0.0
    for west, east in zip(expected, expected[1:]):
        channel = tiles[east][0] - (tiles[west][0] + width)
        print("channel %s to %s: %.3f um" % (west, east, channel))
        if channel <= 0:
            verdict.miss("tile_row", "%s is not east of %s with room between (%.3f um)" % (east, west, channel))
        widest = max(widest, channel)
    print("tiles %.3f x %.3f um, widest channel %.3f um" % (width, height, widest))
    if widest > CHANNEL_LIMIT:
        verdict.miss("tile_channel", "%.2f um against %.0f" % (widest, CHANNEL_LIMIT))


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------


def check_outline(design, verdict):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    ratio = width / height
    print("die %.3f x %.3f um, %.2f : 1" % (width, height, ratio))
    if abs(ratio - ASPECT) > ASPECT_MARGIN * ASPECT:
        verdict.miss("outline_aspect", "%.2f : 1 against about %.0f : 1" % (ratio, ASPECT))


# ------------------------------------------------------------------------------
# Static drop of both levels
# ------------------------------------------------------------------------------


def level_drop(path):
    if not os.path.isfile(path):
        raise SystemExit("CHECK FAIL: the sign-off report %s is missing" % path)
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise SystemExit("CHECK FAIL: %s holds no ir_drop_pct; the drop was not measured" % path)
    return float(figures["ir_drop_pct"]), report.get("verdict", "")


def check_drop(tile_report, top_report, verdict):
    # Each level's figure is its worst rail, so the sum bounds every rail
    tile_drop, tile_verdict = level_drop(tile_report)
    top_drop, top_verdict = level_drop(top_report)
    total = tile_drop + top_drop
    print("drop: tile %.2f%%, top %.2f%%, together %.2f%% of the supply" % (tile_drop, top_drop, total))
    if total > DROP_LIMIT:
        verdict.miss("ir_drop_total", "%.2f%% against %.0f%%" % (total, DROP_LIMIT))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Checks the tile row, the outline and the drop of both levels.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--lef", required=True, help="the tile's LEF")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.lef):
        if not os.path.isfile(path):
            print("CHECK FAIL: %s is missing" % path)
            return 1

    verdict = Verdict("block_targets")
    design = read_def(arguments.def_file)
    sizes = read_lef_sizes([arguments.lef])
    check_row(design, sizes, verdict)
    check_outline(design, verdict)
    check_drop(arguments.tile_report, arguments.top_report, verdict)
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
