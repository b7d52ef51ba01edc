#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-tests of the reference model and cases
# =============================================================================

import filecmp
import os
import shutil
import subprocess
import sys

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
CASES      = os.path.join(REPOSITORY, "tests", "cases")
BUILD      = os.path.join(REPOSITORY, "build", "model")
GENERATOR  = os.path.join(REPOSITORY, "model", "gen_cases.py")

sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import ctp_model as model
from ctp_model import Cluster, Grid, InputControl, TableSet

CASE_NAMES = ["directed", "random", "workload", "update", "errors", "resets"]

# Mixed configurations: case, configuration, the configuration whose ring
# bytes it carries in cfg.hex, and the one whose coefficients it takes
MIXED_SETS = {
    ("update", 2): (0, 1),
}


# Asserts that also hold under python -O
def expect(found, wanted, what=""):
    if found != wanted:
        raise AssertionError(f"{what}: found {found!r}, expected {wanted!r}")


def expect_raises(function, error, what):
    try:
        function()
    except error:
        return
    raise AssertionError(f"{what}: no {error.__name__}")


def identity_tables(threshold=0):
    return TableSet([[64] * 8 for _ in range(24)], [threshold] * 8, [0] * 24, [0] * 24)


def grid_of(entries):
    grid = Grid()
    for eta, phi, value in entries:
        grid.set(eta, phi, value)
    return grid


def seeds_of(entries, tables=None, rho=0):
    tables = tables or identity_tables()
    energy = model.pass_two(grid_of(entries), tables, rho)
    return sorted(model.seeds(energy, tables), key=model.rank_key)


# -----------------------------------------------------------------------------
# Package parameter
# -----------------------------------------------------------------------------
def test_package_parameter():
    os.makedirs(BUILD, exist_ok=True)
    path = os.path.join(BUILD, "package_test.sv")

    expect(3 <= model.read_clusters_per_tile() <= 6, True, "package value in range")

    with open(path, "w") as package:
        package.write("package p;\n  localparam int CLUSTERS_PER_TILE   = 5;\nendpackage\n")
    expect(model.read_clusters_per_tile(path), 5, "parsed value")

    with open(path, "w") as package:
        package.write("package p;\n  localparam int CLUSTERS_PER_TILE = 9;\nendpackage\n")
    expect_raises(lambda: model.read_clusters_per_tile(path), ValueError, "value out of range")

    with open(path, "w") as package:
        package.write("package p;\nendpackage\n")
    expect_raises(lambda: model.read_clusters_per_tile(path), ValueError, "missing value")


# -----------------------------------------------------------------------------
# Calibration
# -----------------------------------------------------------------------------
def test_calibrate():
    rising = [10, 20, 30, 40, 50, 60, 70, 80]
    expect(model.calibrate(0, rising),   0,   "raw 0")
    expect(model.calibrate(31, rising),  4,   "bin 0, 310 / 64")
    expect(model.calibrate(32, rising),  10,  "bin 1, 640 / 64")
    expect(model.calibrate(100, rising), 62,  "bin 3, 4000 / 64")
    expect(model.calibrate(255, rising), 318, "bin 7, 20400 / 64")

    highest = [255] * 8
    expect(model.calibrate(128, highest), 510, "32640 / 64")
    expect(model.calibrate(129, highest), 511, "32895 / 64 saturated")
    expect(model.calibrate(255, highest), 511, "65025 / 64 saturated")

    expect(model.calibrate(200, [0] * 8),  0,   "gain 0")
    expect(model.calibrate(200, [64] * 8), 200, "gain 64")


# -----------------------------------------------------------------------------
# Pass one
# -----------------------------------------------------------------------------
def test_pass_one():
    tables = identity_tables()
    tables.gains[3] = [128] * 8
    crossing = grid_of([(0, 0, 10), (2, 3, 20), (3, 0, 5), (23, 23, 7),
                        (5, -1, 100), (-1, 0, 300), (0, 24, 50), (24, 10, 400)])

    region_sums, row_totals = model.pass_one(crossing, tables)

    wanted_regions = [0] * 48
    wanted_regions[0]  = 30
    wanted_regions[6]  = 10
    wanted_regions[47] = 7
    expect(region_sums, wanted_regions, "region sums")

    wanted_rows = [0] * 24
    wanted_rows[0]  = 20
    wanted_rows[3]  = 20
    wanted_rows[23] = 7
    expect(row_totals, wanted_rows, "row totals")


# -----------------------------------------------------------------------------
# Median and rho
# -----------------------------------------------------------------------------
def test_median_and_rho():
    expect(model.median([0] * 24 + [1] * 24), 0, "24 zeros")
    expect(model.median([5] * 25 + [0] * 23), 5, "23 zeros")
    expect(model.median(list(range(47, -1, -1))), 23, "descending 47 to 0")

    expect(model.rho_of(0),    0,   "m 0")
    expect(model.rho_of(11),   0,   "m 11, 7513 / 8192")
    expect(model.rho_of(12),   1,   "m 12, 8196 / 8192")
    expect(model.rho_of(108),  9,   "m 108")
    expect(model.rho_of(6129), 510, "m 6129")
    expect(model.rho_of(2555), 213, "m 2555, 213.02")
    expect(model.rho_of(6132), 511, "m 6132")


# -----------------------------------------------------------------------------
# Seeds and clusters
# -----------------------------------------------------------------------------
def test_seed_ties():
    expect(seeds_of([(5, 5, 50), (6, 5, 50)]), [Cluster(100, 5, 5)], "equal pair in eta")
    expect(seeds_of([(5, 5, 50), (5, 6, 50)]), [Cluster(100, 5, 5)], "equal pair in phi")
    expect(seeds_of([(5, 5, 50), (6, 6, 50)]), [Cluster(100, 5, 5)], "equal pair on the rising diagonal")
    expect(seeds_of([(6, 5, 50), (5, 6, 50)]), [Cluster(100, 6, 5)], "equal pair on the falling diagonal")
    expect(seeds_of([(5, 5, 50), (5, 6, 51)]), [Cluster(101, 5, 6)], "larger upper neighbour")
    expect(seeds_of([]), [], "all zero")

    square = [(eta, phi, 25) for eta in (8, 9) for phi in (8, 9)]
    expect(seeds_of(square), [Cluster(100, 8, 8)], "2 x 2 plateau")


def test_seed_window_and_threshold():
    around = [(5, 5, 50), (4, 4, 1), (5, 4, 2), (6, 4, 3), (4, 5, 4), (6, 5, 5), (4, 6, 6), (5, 6, 7), (6, 6, 8)]
    expect(seeds_of(around), [Cluster(86, 5, 5)], "3 x 3 sum")

    expect(seeds_of([(5, 5, 50)], identity_tables(51)), [], "below threshold")
    expect(seeds_of([(5, 5, 50)], identity_tables(50)), [Cluster(50, 5, 5)], "at threshold")

    tables = identity_tables()
    tables.thresholds[1] = 60
    expect(seeds_of([(2, 5, 50), (3, 9, 50)], tables), [Cluster(50, 2, 5)], "threshold of tile 1")

    expect(seeds_of([(5, 5, 50), (5, 6, 5)], rho=10), [Cluster(40, 5, 5)], "rho subtracted")
    expect(seeds_of([(5, 5, 10), (5, 6, 5)], rho=10), [], "tower at rho")


def test_halo_neighbours():
    halo = [(eta, phi, 511) for eta in (-1, 24) for phi in range(-1, 25)]
    expect(seeds_of(halo), [], "halo alone")

    expect(seeds_of([(0, 5, 50), (-1, 5, 50)]), [], "equal halo at (-1, phi)")
    expect(seeds_of([(0, 5, 50), (-1, 6, 50)]), [Cluster(100, 0, 5)], "equal halo at (-1, phi+1)")
    expect(seeds_of([(23, 5, 50), (24, 4, 49)]), [Cluster(99, 23, 5)], "smaller halo at (24, phi-1)")
    expect(seeds_of([(23, 5, 50), (24, 4, 50)]), [], "equal halo at (24, phi-1)")
    expect(seeds_of([(0, 5, 50), (-1, 4, 30)], rho=20), [Cluster(40, 0, 5)], "rho on the halo")

    expect(seeds_of([(7, 0, 40), (7, -1, 40)]), [], "equal tower in row -1")
    expect(seeds_of([(7, 23, 40), (7, 24, 40)]), [Cluster(80, 7, 23)], "equal tower in row 24")


# -----------------------------------------------------------------------------
# Tile list and merge
# -----------------------------------------------------------------------------
def test_tile_list_and_merge():
    found = [Cluster(50, 0, 0), Cluster(50, 1, 3), Cluster(60, 2, 1), Cluster(40, 0, 5), Cluster(50, 2, 0),
             Cluster(50, 21, 0), Cluster(70, 23, 23), Cluster(50, 9, 0)]

    lists = [model.tile_list(found, tile, 2) for tile in range(8)]
    expect(lists[0], [Cluster(60, 2, 1), Cluster(50, 0, 0)], "tile 0 keeps two")
    expect(lists[3], [Cluster(50, 9, 0)], "tile 3")
    expect(lists[7], [Cluster(70, 23, 23), Cluster(50, 21, 0)], "tile 7")
    expect(lists[1], [], "tile 1 empty")

    merged = model.merge(lists)
    expect(merged, [Cluster(70, 23, 23), Cluster(60, 2, 1), Cluster(50, 0, 0), Cluster(50, 9, 0),
                    Cluster(50, 21, 0)], "merge")

    full = [[Cluster(100 - tile, 3 * tile, 0), Cluster(50 + tile, 3 * tile, 2)] for tile in range(8)]
    expect(model.merge(full), [Cluster(100 - tile, 3 * tile, 0) for tile in range(8)], "eight of sixteen")

    expect(model.pack_tile_entry(Cluster(60, 2, 1)), 0x10C03C, "tile entry")
    expect(model.pack_tile_entry(Cluster(60, 5, 1)), 0x10C03C, "tile entry, local ring")
    expect(model.pack_tile_entry(None), 0, "empty tile entry")


# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------
def test_sums():
    tables = identity_tables()

    rows = [100, 200] + [0] * 22
    tables.cx = [1024, -512] + [0] * 22
    tables.cy = [1] + [0] * 23
    expect(model.sums(rows, tables), (300, 0, 0), "cancelling rows")

    rows = [1] + [0] * 23
    tables.cx = [-1] + [0] * 23
    expect(model.sums(rows, tables), (1, -1, 0), "floor toward minus infinity")

    rows = [12264] * 24
    tables.cx = [2047] * 24
    tables.cy = [-2048] * 24
    expect(model.sums(rows, tables), (65535, 131071, -131072), "all saturated")

    rows = [12264] * 10 + [8431] + [0] * 13
    tables.cx = [1024] * 24
    tables.cy = [-1024] * 24
    expect(model.sums(rows, tables), (65535, 131071, -131071), "at the positive limit")

    rows = [12264] * 10 + [8432] + [0] * 13
    expect(model.sums(rows, tables), (65535, 131071, -131072), "one over, at the negative limit")

    rows = [12264] * 10 + [8433] + [0] * 13
    expect(model.sums(rows, tables), (65535, 131071, -131072), "both over")

    rows = [12264] * 5 + [4215] + [0] * 18
    expect(model.sums(rows, tables)[0], 65535, "sum of ET 65,535")
    rows[5] += 1
    expect(model.sums(rows, tables)[0], 65535, "sum of ET 65,536")
    rows[5] -= 2
    expect(model.sums(rows, tables)[0], 65534, "sum of ET 65,534")


# -----------------------------------------------------------------------------
# Result words
# -----------------------------------------------------------------------------
def test_pack_result():
    clusters = [Cluster(4599, 23, 23), Cluster(1, 0, 0), Cluster(100, 5, 7)]
    words = model.pack_result(0x1234, -1, 5, True, 2049, clusters)
    expect(["%016X" % word for word in words],
           ["00300017FFFF1234", "A064800001DEF1F7", "000000000000009C", "0000000000000000"], "three clusters")

    clusters = [Cluster(number + 1, number, 2 * number) for number in range(8)]
    words = model.pack_result(0, 0, 0, False, 0, clusters)
    expect("%016X" % words[3], "B8E008B0C007A8A0", "clusters 5 to 7 in word 3")


# -----------------------------------------------------------------------------
# Configuration ring
# -----------------------------------------------------------------------------
def ring_tables():
    gains      = [[(8 * ring + gain_bin) & 0xFF for gain_bin in range(8)] for ring in range(24)]
    thresholds = [0x1AB, 0, 511, 1, 256, 255, 2, 3]
    cx         = [-1, 2047, -2048] + list(range(3, 24))
    cy         = [-phi for phi in range(24)]
    return TableSet(gains, thresholds, cx, cy)


def test_ring_map():
    tables = ring_tables()
    shifted = model.tables_to_ring(tables)
    expect(len(shifted), 304, "ring length")

    # Shift index is 303 less the position
    expect(shifted[303 - 37],  35,   "ring 4, bin 3 at position 37")
    expect(shifted[303 - 24],  0xAB, "tile 0 threshold, low byte")
    expect(shifted[303 - 25],  0x01, "tile 0 threshold, bit 8")
    expect(shifted[303 - 76],  0xFF, "tile 2 threshold, low byte")
    expect(shifted[303 - 77],  0x01, "tile 2 threshold, bit 8")
    expect(shifted[303 - 208], 0xFF, "Cx(0) low byte")
    expect(shifted[303 - 209], 0x0F, "Cx(0) high bits")
    expect(shifted[303 - 216], 0x00, "Cx(2) low byte")
    expect(shifted[303 - 217], 0x08, "Cx(2) high bits")
    expect(shifted[0],         0x0F, "Cy(23) high bits, shifted first")
    expect(shifted[1],         0xE9, "Cy(23) low byte")
    expect(shifted[303],       0,    "ring 0, bin 0, shifted last")

    expect(model.ring_to_tables(shifted), tables, "round trip")

    filled = model.tables_to_ring(tables, [0xFF] * 304)
    expect(filled[303 - 25],  0xFF, "filler in threshold byte")
    expect(filled[303 - 209], 0xFF, "filler in coefficient byte")
    expect(filled[303 - 24],  0xAB, "no filler in a used byte")
    expect(model.ring_to_tables(filled), tables, "filler ignored")


# -----------------------------------------------------------------------------
# Input words and control
# -----------------------------------------------------------------------------
def test_words():
    crossing = grid_of([(0, -1, 0x11), (23, 0, 0x22), (5, 1, 0x33), (-1, -1, 0x1FF),
                        (24, -1, 0x101), (-1, 0, 0x0AA), (24, 24, 0x155)])
    words = model.pack_words(crossing)

    halo_zero = 0x1FF | (0x101 << 9) | (0x0AA << 18)
    expect(words[0], 0x11 | (0x22 << 376) | (halo_zero << 384), "word 0")
    expect(words[1], 0x33 << 40, "word 1")
    expect(words[12], 0x155 << 411, "word 12")
    expect(words[2:12], [0] * 10, "words 2 to 11")
    expect(model.unpack_words(words), crossing, "round trip")


def test_control():
    expect(model.pack_control(InputControl()), 0x1FFF, "no error")
    expect(model.pack_control(InputControl([1, 12])), 0x0FFD, "E1 on words 1 and 12")
    expect(model.pack_control(InputControl([], 12)), 0x19FFF, "E2 on word 12")
    expect(model.pack_control(InputControl([], 0, 24)), 0x301FFF, "E3 at edge 24")

    control = InputControl([1, 12], 12, 24)
    expect(model.pack_control(control), 0x318FFD, "all three")
    expect(model.unpack_control(0x318FFD), control, "round trip")


def test_input_errors():
    crossing = Grid()
    for phi in range(-1, 25):
        for eta in range(-1, 25):
            crossing.set(eta, phi, 1)

    taken, flag = model.apply_input_errors(crossing, InputControl([3]))
    expect(flag, True, "E1 flag")
    zeroed = [(eta, phi) for phi in range(-1, 25) for eta in range(-1, 25) if taken.get(eta, phi) == 0]
    expect(zeroed, [(eta, phi) for phi in (5, 6) for eta in range(-1, 25)], "E1 zeroes rows 5 and 6")

    for control in (InputControl([], 4), InputControl([], 0, 13)):
        taken, flag = model.apply_input_errors(crossing, control)
        expect((taken, flag), (crossing, True), "E2 and E3 flag only")

    expect(model.apply_input_errors(crossing, InputControl()), (crossing, False), "no error")

    taken, flag = model.apply_input_errors(crossing, InputControl([5]))
    zeroed = [(eta, phi) for phi in range(-1, 25) for eta in range(-1, 25) if taken.get(eta, phi) == 0]
    expect(flag, True, "E1 on word 5 alone, flag")
    expect(zeroed, [(eta, phi) for phi in (9, 10) for eta in range(-1, 25)], "E1 on word 5 alone zeroes rows 9 and 10")


# -----------------------------------------------------------------------------
# Whole crossing
# -----------------------------------------------------------------------------
def test_run_crossing():
    tables = identity_tables(1)
    tables.cx = [1024] + [0] * 23
    tables.cy = [0] * 23 + [-1024]
    crossing = grid_of([(2, 0, 10), (10, 23, 30), (11, 23, 30), (23, 12, 5), (24, 12, 3)])

    result = model.run_crossing(crossing, InputControl(), tables, 5, 4)
    expect(result.rho, 0, "rho")
    expect(result.clusters, [Cluster(60, 10, 23), Cluster(10, 2, 0), Cluster(8, 23, 12)], "clusters")
    expect((result.sum_et, result.ex, result.ey), (75, 10, -60), "sums")
    expect(["%016X" % word for word in result.words],
           ["00AFFF10000A004B", "E00880400ADD403C", "00000000000000B2", "0000000000000000"], "words")


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------
def read_hex(path, digits):
    with open(path) as hex_file:
        lines = hex_file.read().splitlines()
    expect(lines[0], "// generated by model/gen_cases.py, do not edit", f"{path} first line")
    for line in lines[1:]:
        expect(len(line), digits, f"{path} entry width")
    return [int(line, 16) for line in lines[1:]]


def test_case_files():
    clusters_per_tile = model.read_clusters_per_tile()
    for name in CASE_NAMES:
        folder = os.path.join(CASES, name)
        crossing_count, set_count = read_hex(os.path.join(folder, "meta.hex"), 8)
        ring = read_hex(os.path.join(folder, "cfg.hex"), 2)
        words = read_hex(os.path.join(folder, "words.hex"), 105)
        controls = read_hex(os.path.join(folder, "ctrl.hex"), 8)
        results = read_hex(os.path.join(folder, "expect.hex"), 16)

        expect(len(ring), 304 * set_count, f"{name} ring bytes")
        expect(len(words), 13 * crossing_count, f"{name} words")
        expect(len(controls), crossing_count, f"{name} control words")
        expect(len(results), 4 * set_count * crossing_count, f"{name} result words")

        # Recompute from the files alone
        table_sets = [model.ring_to_tables(ring[304 * number:304 * number + 304]) for number in range(set_count)]
        for (case_name, number), (image, coefficients) in MIXED_SETS.items():
            if case_name != name:
                continue
            expect(number < set_count, True, f"{name} mixed configuration {number}")
            expect(ring[304 * number:304 * number + 304], ring[304 * image:304 * image + 304],
                   f"{name} configuration {number} ring bytes")
            table_sets[number].cx = table_sets[coefficients].cx
            table_sets[number].cy = table_sets[coefficients].cy
        for index in range(crossing_count):
            crossing = model.unpack_words(words[13 * index:13 * index + 13])
            control = model.unpack_control(controls[index])
            for number, tables in enumerate(table_sets):
                result = model.run_crossing(crossing, control, tables, index, clusters_per_tile)
                start = 4 * (set_count * index + number)
                expect(results[start:start + 4], result.words, f"{name} crossing {index} set {number}")


def case_files(name):
    folder = os.path.join(CASES, name)
    crossing_count, set_count = read_hex(os.path.join(folder, "meta.hex"), 8)
    words = read_hex(os.path.join(folder, "words.hex"), 105)
    controls = read_hex(os.path.join(folder, "ctrl.hex"), 8)
    results = read_hex(os.path.join(folder, "expect.hex"), 16)
    ring = read_hex(os.path.join(folder, "cfg.hex"), 2)
    return crossing_count, set_count, words, controls, results, ring


def test_directed_error_crossings():
    crossing_count, set_count, words, controls, results, ring = case_files("errors")
    expect(crossing_count, 16, "errors case crossings")
    tables = model.ring_to_tables(ring[:304])
    clusters_per_tile = model.read_clusters_per_tile()

    # Crossing 12, E1 on word 5 alone: a block that took each later word one
    # place early would give other clusters and sums
    expect(model.unpack_control(controls[12]), InputControl([5]), "crossing 12 control")
    crossing_words = words[13 * 12:13 * 12 + 13]
    slipped = model.unpack_words(crossing_words[:5] + crossing_words[6:] + [0])
    result = model.run_crossing(slipped, InputControl([5]), tables, 12, clusters_per_tile)
    expected = results[4 * set_count * 12:4 * set_count * 12 + 4]
    expect(result.words[1:] != expected[1:], True, "crossing 12 clusters differ from the slipped words")
    expect(result.words[0] & 0xFFFFFFFFFFFFF != expected[0] & 0xFFFFFFFFFFFFF, True,
           "crossing 12 sums differ from the slipped words")
    expect((expected[0] >> 52) & 1, 1, "crossing 12 flag")

    # Crossings 13 to 15, the source with in_first at edges 0, 13 and 26
    expect(model.unpack_control(controls[13]), InputControl([], 0, 13), "crossing 13 control")
    expect(controls[14:16], [0x1FFF, 0x1FFF], "crossings 14 and 15 control")
    expect([(results[4 * set_count * index] >> 52) & 1 for index in (13, 14, 15)], [1, 0, 0], "flags")


def test_resets_configurations():
    crossing_count, set_count, _, _, results, ring = case_files("resets")
    expect(set_count, 2, "resets case configurations")

    # Configuration 1 holds the complement of every used bit of configuration 0
    first = model.ring_to_tables(ring[:304])
    second = model.ring_to_tables(ring[304:608])
    expect(second.gains, [[255 - gain for gain in gains] for gains in first.gains], "complement gains")
    expect(second.thresholds, [511 - threshold for threshold in first.thresholds], "complement thresholds")
    expect(second.cx, [-value - 1 for value in first.cx], "complement Cx")
    expect(second.cy, [-value - 1 for value in first.cy], "complement Cy")
    for index in range(crossing_count):
        start = 4 * set_count * index
        expect(results[start:start + 4] != results[start + 4:start + 8], True, f"resets crossing {index} differs")


def test_cases_match_generator():
    output = os.path.join(BUILD, "regenerated")
    shutil.rmtree(output, ignore_errors=True)
    subprocess.run([sys.executable, GENERATOR, "--output", output], check=True, stdout=subprocess.DEVNULL)

    for name in CASE_NAMES:
        files = sorted(os.listdir(os.path.join(output, name)))
        expect(files, ["README.txt", "cfg.hex", "ctrl.hex", "expect.hex", "meta.hex", "words.hex"], name)
        for file_name in files:
            same = filecmp.cmp(os.path.join(output, name, file_name), os.path.join(CASES, name, file_name),
                               shallow=False)
            expect(same, True, f"{name}/{file_name} as generated")


# -----------------------------------------------------------------------------
# Plain runner
# -----------------------------------------------------------------------------
def main():
    failures = 0
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
