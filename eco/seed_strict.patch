--- a/rtl/ctp_tile_pass_two.sv
+++ b/rtl/ctp_tile_pass_two.sv
@@ -265,7 +265,7 @@
                      && !(above[COLUMN] > value)
                      && !(above[COLUMN+1] > value);
 
-      assign seed[RINGS_PER_TILE*row + ring] = value >= threshold && lower_ok && upper_ok;
+      assign seed[RINGS_PER_TILE*row + ring] = value > threshold && lower_ok && upper_ok;
     end
   end
 
--- a/model/ctp_model.py
+++ b/model/ctp_model.py
@@ -231,7 +231,7 @@
 def is_seed(energy, eta, phi, threshold):
     centre = energy.get(eta, phi)
 
-    if centre < threshold:
+    if centre <= threshold:
         return False
 
     for step_eta, step_phi in LOWER_NEIGHBOURS:
--- a/model/README.rst
+++ b/model/README.rst
@@ -129,6 +129,9 @@
                                      ``in_first`` at edges 0, 13 and 26
 resets        41         2           core and ring resets in mid-traffic, with a partly
                                      shifted ring
+thresholds    25         4           seeds at and one above each tile's threshold on every
+                                     local ring and tile edge, thresholds of 511 and 0, and a
+                                     threshold change between two crossings in flight
 ============  =========  ==========  ===========================================================
 
 Each directed crossing carries its intended seeds, sums or ρ, worked out by
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,11 +21,12 @@
 DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
 
 # Fixed seeds, one a case
-SEED_RANDOM   = 1101
-SEED_WORKLOAD = 2202
-SEED_UPDATE   = 3303
-SEED_ERRORS   = 4404
-SEED_RESETS   = 5505
+SEED_RANDOM     = 1101
+SEED_WORKLOAD   = 2202
+SEED_UPDATE     = 3303
+SEED_ERRORS     = 4404
+SEED_RESETS     = 5505
+SEED_THRESHOLDS = 6606
 
 
 # -----------------------------------------------------------------------------
@@ -237,7 +238,7 @@
 
 
 def edge_seed_raw(tile):
-    # Raw meeting each directed threshold
+    # Raw of each tile's edge tower
     values = [100, 90, 80, 180, 60, 50, 255, 30]
     return values[tile]
 
@@ -288,10 +289,11 @@
         entries.append((eta, phi, edge_seed_raw(tile)))
         entries.append((eta - 1, phi, 7))
     crossing = crossing_of(entries)
-    seeds = [(518, 18, 19), (367, 9, 10), (107, 0, 1), (97, 3, 4), (87, 6, 7),
+    seeds = [(367, 9, 10), (107, 0, 1), (97, 3, 4), (87, 6, 7),
              (67, 12, 13), (57, 15, 16), (37, 21, 22)]
-    case.add(crossing, "one seed on the west ring (3t) of every tile, its west neighbour (7) in the "
-                       "previous tile or in the ring -1 halo",
+    case.add(crossing, "one tower on the west ring (3t) of every tile, its west neighbour (7) in the "
+                       "previous tile or in the ring -1 halo: a seed in every tile but tile 6, whose "
+                       "511 only equals its threshold",
              expected={"seeds": seeds})
 
     # East rings of each tile
@@ -301,10 +303,11 @@
         phi = 2 + 3 * tile
         entries.append((eta, phi, edge_seed_raw(tile)))
         entries.append((eta + 1, phi, 9))
-    seeds = [(520, 20, 20), (369, 11, 11), (109, 2, 2), (99, 5, 5), (89, 8, 8),
+    seeds = [(369, 11, 11), (109, 2, 2), (99, 5, 5), (89, 8, 8),
              (69, 14, 14), (59, 17, 17), (39, 23, 23)]
-    case.add(crossing_of(entries), "one seed on the east ring (3t+2) of every tile, its east neighbour (9) "
-                                   "in the next tile or in the ring 24 halo",
+    case.add(crossing_of(entries), "one tower on the east ring (3t+2) of every tile, its east neighbour (9) "
+                                   "in the next tile or in the ring 24 halo: a seed in every tile but "
+                                   "tile 6, whose 511 only equals its threshold",
              expected={"seeds": seeds})
 
     # Ties and suppression across tile edges
@@ -312,8 +315,9 @@
                             (12, 10, 100), (15, 12, 70), (14, 13, 70), (20, 16, 255), (21, 16, 255)])
     case.add(crossing, "ties and suppression across tile edges: equal pair over tiles 1 and 2, a tower "
                        "of tile 2 suppressed by a larger diagonal neighbour of tile 3, equal diagonal pair "
-                       "over tiles 4 and 5, equal 511 pair over tiles 6 and 7",
-             expected={"seeds": [(1022, 20, 16), (500, 11, 9), (140, 15, 12), (80, 5, 3)]})
+                       "over tiles 4 and 5, equal 511 pair over tiles 6 and 7 with no seed (tile 6 "
+                       "at its threshold, tile 7 losing the tie)",
+             expected={"seeds": [(500, 11, 9), (140, 15, 12), (80, 5, 3)]})
 
     # Ring -1 halo
     crossing = crossing_of([(0, 2, 50), (-1, 2, 50), (0, 6, 50), (-1, 7, 50), (0, 10, 50), (-1, 9, 49),
@@ -339,16 +343,17 @@
                             (1, 0, 200), (19, 24, 255), (19, 23, 255)])
     case.add(crossing, "rows 0 and 23 beside the raw halo rows -1 and 24: equal lower halo suppresses, "
                        "equal upper halo does not, a halo row tower calibrated through gain 128 (raw 130 "
-                       "to 260) and through gain 255 (raw 255 to 511)",
-             expected={"seeds": [(1022, 19, 23), (660, 1, 0), (80, 16, 23), (79, 12, 0)]})
+                       "to 260), and a 511 pair through gain 255 in tile 6, which only meets the "
+                       "threshold of 511",
+             expected={"seeds": [(660, 1, 0), (80, 16, 23), (79, 12, 0)]})
 
     # Thresholds
     crossing = crossing_of([(1, 2, 1), (4, 2, 9), (4, 5, 10), (10, 2, 149), (10, 5, 150), (16, 2, 1),
                             (19, 8, 223), (19, 11, 224), (22, 2, 1), (22, 5, 2), (13, 8, 1)])
     case.add(crossing, "each tile's threshold at and one step below: 1, 10, 300 (bit 8 set), 0, 511 "
-                       "and 2; seven clusters, one empty slot",
-             expected={"seeds": [(511, 19, 11), (300, 10, 5), (10, 4, 5), (2, 22, 5), (1, 1, 2),
-                                 (1, 16, 2), (1, 13, 8)]})
+                       "and 2; no tower at or below its threshold is a seed, so only the 1 of tile 5 "
+                       "(threshold 0) remains, seven empty slots",
+             expected={"seeds": [(1, 16, 2)]})
 
     case.add(crossing_of([(11, 12, 223)]), "a single cluster, seven empty slots",
              expected={"seeds": [(446, 11, 12)]})
@@ -385,8 +390,9 @@
         return crossing
 
     case.add(median_crossing(range(23)), "24 regions at zero, 22 at 108, one at 199 and one at 511: the "
-                                         "24th smallest is 0, rho 0, the plateau of 9 keeps one seed at (0, 0)",
-             expected={"seeds": [(511, 18, 5), (172, 4, 12), (36, 0, 0)], "rho": 0})
+                                         "24th smallest is 0, rho 0, the plateau of 9 keeps one seed at (0, 0), "
+                                         "and the 511 tower of tile 6 only meets its threshold",
+             expected={"seeds": [(172, 4, 12), (36, 0, 0)], "rho": 0})
 
     case.add(median_crossing(range(24)), "23 regions at zero, 23 at 108, one at 199 and one at 511: the "
                                          "24th smallest is 108, rho 9 removes the plateau and takes the 511 "
@@ -403,8 +409,9 @@
                             (16, 14, 20)):
         crossing.set(eta, phi, value)
     case.add(crossing, "noise of 20 everywhere gives rho 20: towers at rho become zero, a halo tower "
-                       "less rho still suppresses or adds, thresholds apply after rho",
-             expected={"seeds": [(75, 0, 19), (30, 2, 3), (30, 23, 4), (10, 5, 7), (1, 12, 21)],
+                       "less rho still suppresses or adds, thresholds apply after rho (towers of 30 "
+                       "and 21 leave exactly the thresholds 10 and 1, so no seeds)",
+             expected={"seeds": [(75, 0, 19), (30, 2, 3), (30, 23, 4)],
                        "rho": 20})
 
 
@@ -466,9 +473,10 @@
         else:
             values = [100 + 3 * tile + number for number in range(5)] + [127]
         entries += [(eta, phi, value) for (eta, phi), value in zip(places, values)]
-    case.add(crossing_of(entries), "six seeds in every tile but tile 3, which has three, all in rows 0 to "
-                                   "11 so that rho stays 0: seven lists full, six ties of 511 in tile 6 "
-                                   "of which four are kept, the last slot to the lowest of six equal 127s",
+    case.add(crossing_of(entries), "six towers in every tile but tile 3, which has three, all in rows 0 to "
+                                   "11 so that rho stays 0: six lists full, no seed among the six 511 "
+                                   "towers of tile 6, which only meet its threshold, the last slot to the "
+                                   "lowest of six equal 127s",
              expected={"rho": 0})
 
 
@@ -575,6 +583,157 @@
 
 
 # -----------------------------------------------------------------------------
+# Threshold case
+# -----------------------------------------------------------------------------
+# Each threshold and the value one above it are reachable through the gains
+# below, and tile 3 has bit 8 set.
+STEPPED_THRESHOLDS = [1, 37, 100, 300, 190, 510, 0, 64]
+
+# First crossing with every tower one above its threshold
+FIRST_ABOVE = 6
+
+
+def threshold_gains():
+    # ET = raw to raw 191, 1.5 raw in bin 6, 2.25 raw in bin 7
+    return [[64, 64, 64, 64, 64, 64, 96, 144] for _ in range(model.RINGS)]
+
+
+def raw_of(tables, eta, energy):
+    for raw in range(model.RAW_MAX + 1):
+        if model.calibrate(raw, tables.gains[eta]) == energy:
+            return raw
+    raise ValueError(f"no raw value of ring {eta} gives {energy}")
+
+
+# Towers are (3 x 3 sum, ring, row, e), each placed so that it is a seed
+# exactly when e is above its tile's threshold.
+def seeds_above(towers, thresholds):
+    found = [Cluster(total, eta, phi) for total, eta, phi, energy in towers
+             if energy > thresholds[eta // model.RINGS_PER_TILE]]
+    return sorted(found, key=model.rank_key)
+
+
+def threshold_expected(towers, table_sets):
+    return {"rho": 0,
+            "by_configuration": {number: {"seeds": seeds_above(towers, tables.thresholds)}
+                                 for number, (tables, _, _, _) in enumerate(table_sets)}}
+
+
+def threshold_crossing(tables, local_ring, row_parity, step):
+    crossing = Grid()
+    towers = []
+    for tile in range(model.TILES):
+        eta    = model.RINGS_PER_TILE * tile + local_ring
+        phi    = (6 * tile + 2 * local_ring + row_parity) % model.ROWS
+        energy = tables.thresholds[tile] + step
+        raw    = raw_of(tables, eta, energy)
+        crossing.set(eta, phi, raw)
+        total  = energy
+
+        # Smaller neighbour, west or east on ring 2
+        side = eta + 1 if local_ring == model.RINGS_PER_TILE - 1 else eta - 1
+        if side in (-1, model.RINGS):
+            crossing.set(side, phi, energy // 2)
+            total += energy // 2
+        else:
+            crossing.set(side, phi, raw // 2)
+            total += model.calibrate(raw // 2, tables.gains[side])
+
+        # Smaller neighbour in a phi halo row
+        if phi in (0, model.ROWS - 1):
+            crossing.set(eta, -1 if phi == 0 else model.ROWS, raw // 2)
+            total += model.calibrate(raw // 2, tables.gains[eta])
+
+        if energy > 0:
+            towers.append((total, eta, phi, energy))
+    return crossing, towers
+
+
+def thresholds_case():
+    rng = random.Random(SEED_THRESHOLDS)
+    case = Case("thresholds", [
+        "Crossings for the seed threshold, which a seed's tower must exceed. Every configuration has",
+        "the same gains and coefficients, so that only the clusters differ between them.",
+        "Configuration 0 has a stepped threshold a tile, configuration 3 the same raised by one,",
+        "and configurations 1 and 2 have 511 and 0 on every tile.",
+        "",
+        "Crossings 0 to 5 hold one tower a tile at its threshold of configuration 0 (none in tile",
+        "6, whose threshold is 0), on each local ring and row parity, with a smaller neighbour",
+        "across the tile edge, in the eta halo or in a phi halo row. Crossings 6 to 11 repeat them",
+        "one above the threshold, so that each gives a different result on configurations 0 and 3.",
+        "Crossing 12 holds towers of 511, crossing 13 towers of 1 and 2, and crossings 14 to 24",
+        "random traffic. Configuration 1 admits no seed, so every result cluster slot is empty",
+        "there while the sums are those of the other configurations. No input errors.",
+    ])
+
+    first = TableSet(threshold_gains(), list(STEPPED_THRESHOLDS), *unit_coefficients(rng, 1.0))
+    table_sets = [
+        (first, "stepped thresholds " + ", ".join(str(value) for value in STEPPED_THRESHOLDS)
+         + " for tiles 0 to 7; gains 64 for bins 0 to 5 (ET = raw), 96 for bin 6 and 144 for bin 7 "
+         "(ET 504 to 511) on every ring; unit coefficients"),
+        (TableSet(first.gains, [model.CAL_MAX] * model.TILES, first.cx, first.cy),
+         "threshold 511 on every tile, otherwise configuration 0"),
+        (TableSet(first.gains, [0] * model.TILES, first.cx, first.cy),
+         "threshold 0 on every tile, otherwise configuration 0"),
+        (TableSet(first.gains, [value + 1 for value in STEPPED_THRESHOLDS], first.cx, first.cy),
+         "the thresholds of configuration 0 raised by one, otherwise configuration 0"),
+    ]
+    for tables, note in table_sets:
+        case.add_tables(tables, note)
+
+    # At the threshold, then one above
+    for step, text in ((0, "at"), (1, "one above")):
+        for local_ring in range(model.RINGS_PER_TILE):
+            for row_parity in (0, 1):
+                crossing, towers = threshold_crossing(first, local_ring, row_parity, step)
+                parity = "even" if row_parity == 0 else "odd"
+                case.add(crossing, f"one tower a tile {text} its threshold, local ring {local_ring}, "
+                                   f"{parity} rows", expected=threshold_expected(towers, case.table_sets))
+
+    # Handover crossings tell configurations 0 and 3 apart
+    clusters_per_tile = model.read_clusters_per_tile()
+    for crossing, control, _, _ in case.crossings[FIRST_ABOVE:]:
+        words = [model.run_crossing(crossing, control, case.table_sets[number][0], 0, clusters_per_tile).words
+                 for number in (0, 3)]
+        assert words[0] != words[1]
+
+    # Saturated towers, one below a halo row tower of 508
+    crossing = Grid()
+    towers = []
+    for tile in range(model.TILES):
+        eta = model.RINGS_PER_TILE * tile + tile % model.RINGS_PER_TILE
+        phi = 3 * tile + 1
+        crossing.set(eta, phi, model.RAW_MAX)
+        towers.append((model.CAL_MAX, eta, phi, model.CAL_MAX))
+    crossing.set(19, 23, model.RAW_MAX)
+    crossing.set(19, 24, 226)
+    towers.append((model.CAL_MAX + 508, 19, 23, model.CAL_MAX))
+    case.add(crossing, "a tower of 511 in every tile and a second in tile 6 below a halo row tower of 508 "
+                       "(raw 226): seeds only where the threshold is below 511",
+             expected=threshold_expected(towers, case.table_sets))
+
+    # Towers of 1 and 2
+    crossing = Grid()
+    towers = []
+    for tile in range(model.TILES):
+        for energy, eta, phi in ((1, 3 * tile + 1, 2 * tile + 1),
+                                 (2, 3 * tile + 2 * (tile % 2), (2 * tile + 13) % model.ROWS)):
+            crossing.set(eta, phi, energy)
+            towers.append((energy, eta, phi, energy))
+    case.add(crossing, "a tower of 1 and one of 2 in every tile, zero elsewhere: all 16 are seeds on "
+                       "threshold 0 and none on 511",
+             expected=threshold_expected(towers, case.table_sets))
+
+    # Traffic, no seed on configuration 1
+    styles = ["typical", "hot", "pileup", "ties", "typical", "hot", "quiet", "pileup", "hot", "typical", "ties"]
+    for style in styles:
+        case.add(random_crossing(rng, style), f"random, {style}",
+                 expected={"by_configuration": {1: {"seeds": []}}})
+
+    return case
+
+
+# -----------------------------------------------------------------------------
 # Random cases
 # -----------------------------------------------------------------------------
 def random_case():
@@ -798,9 +957,11 @@
     results = []
     for index, (crossing, control, _, expected) in enumerate(case.crossings):
         row = []
-        for tables, _, _, _ in case.table_sets:
+        for number, (tables, _, _, _) in enumerate(case.table_sets):
             result = model.run_crossing(crossing, control, tables, index, clusters_per_tile)
-            verify(case.name, index, result, expected, clusters_per_tile)
+            checks = dict(expected)
+            checks.update(expected.get("by_configuration", {}).get(number, {}))
+            verify(case.name, index, result, checks, clusters_per_tile)
             row.append(result)
         results.append(row)
 
@@ -851,7 +1012,8 @@
 
 
 def all_cases():
-    return [directed_case(), random_case(), workload_case(), update_case(), errors_case(), resets_case()]
+    return [directed_case(), random_case(), workload_case(), update_case(), errors_case(), resets_case(),
+            thresholds_case()]
 
 
 def main():
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -5,6 +5,7 @@
 
 import filecmp
 import os
+import random
 import shutil
 import subprocess
 import sys
@@ -17,9 +18,10 @@
 sys.path.insert(0, os.path.join(REPOSITORY, "model"))
 
 import ctp_model as model
+import gen_cases
 from ctp_model import Cluster, Grid, InputControl, TableSet
 
-CASE_NAMES = ["directed", "random", "workload", "update", "errors", "resets"]
+CASE_NAMES = ["directed", "random", "workload", "update", "errors", "resets", "thresholds"]
 
 # Mixed configurations: case, configuration, the configuration whose ring
 # bytes it carries in cfg.hex, and the one whose coefficients it takes
@@ -162,7 +164,8 @@
     expect(seeds_of(around), [Cluster(86, 5, 5)], "3 x 3 sum")
 
     expect(seeds_of([(5, 5, 50)], identity_tables(51)), [], "below threshold")
-    expect(seeds_of([(5, 5, 50)], identity_tables(50)), [Cluster(50, 5, 5)], "at threshold")
+    expect(seeds_of([(5, 5, 50)], identity_tables(50)), [], "at threshold")
+    expect(seeds_of([(5, 5, 50)], identity_tables(49)), [Cluster(50, 5, 5)], "one above threshold")
 
     tables = identity_tables()
     tables.thresholds[1] = 60
@@ -172,6 +175,107 @@
     expect(seeds_of([(5, 5, 10), (5, 6, 5)], rho=10), [], "tower at rho")
 
 
+def energy_of(entries):
+    energy = Grid()
+    for eta, phi, value in entries:
+        energy.set(eta, phi, value)
+    return energy
+
+
+def test_threshold_strict():
+    for threshold in (0, 1, 2, 37, 255, 256, 300, 510, 511):
+        tables = identity_tables(threshold)
+        for tile in range(8):
+            for local_ring in range(3):
+                eta = 3 * tile + local_ring
+                phi = 4 + local_ring + tile % 2
+                where = f"threshold {threshold}, ring {eta}, row {phi}"
+                expect(model.is_seed(energy_of([(eta, phi, threshold)]), eta, phi, threshold), False,
+                       f"{where}: e at threshold")
+                if threshold < 511:
+                    energy = energy_of([(eta, phi, threshold + 1)])
+                    expect(model.seeds(energy, tables), [Cluster(threshold + 1, eta, phi)],
+                           f"{where}: e one above")
+
+    # Each tile's own threshold
+    tables = identity_tables()
+    tables.thresholds = [10 * tile + 5 for tile in range(8)]
+    at_threshold = [(3 * tile, 2 * tile, 10 * tile + 5) for tile in range(8)]
+    one_above = [(3 * tile + 2, 2 * tile + 8, 10 * tile + 6) for tile in range(8)]
+    found = sorted(model.seeds(energy_of(at_threshold + one_above), tables), key=model.rank_key)
+    wanted = sorted((Cluster(value, eta, phi) for eta, phi, value in one_above), key=model.rank_key)
+    expect(found, wanted, "only towers one above their own tile's threshold")
+
+    # Halo side of a tile edge
+    energy = energy_of([(0, 0, 20), (-1, 0, 19), (0, -1, 19), (23, 23, 20), (24, 23, 20), (23, 24, 20)])
+    expect(model.is_seed(energy, 0, 0, 20), False, "ring 0 at threshold beside the halo")
+    expect(model.is_seed(energy, 0, 0, 19), True, "ring 0 one above threshold beside the halo")
+    expect(model.is_seed(energy, 23, 23, 20), False, "ring 23 at threshold beside the halo")
+    expect(model.is_seed(energy, 23, 23, 19), True, "ring 23 one above threshold beside the halo")
+
+
+def traffic_grids():
+    rng = random.Random(77)
+    grids = [gen_cases.random_crossing(rng, style) for style in gen_cases.STYLES for _ in range(3)]
+
+    # Towers of 511 with rho 0
+    saturated = Grid()
+    for phi in range(3, 24, 8):
+        for eta in range(1, 24, 6):
+            saturated.set(eta, phi, 255)
+    return grids + [saturated]
+
+
+def traffic_tables(threshold):
+    tables = identity_tables(threshold)
+    tables.gains = [[64, 64, 64, 64, 128, 128, 160, 255] for _ in range(24)]
+    tables.cx = [1024 - 80 * phi for phi in range(24)]
+    tables.cy = [-700 + 60 * phi for phi in range(24)]
+    return tables
+
+
+def test_threshold_511():
+    clusters_per_tile = model.read_clusters_per_tile()
+    for index, crossing in enumerate(traffic_grids()):
+        closed = model.run_crossing(crossing, InputControl(), traffic_tables(511), index, clusters_per_tile)
+        low = model.run_crossing(crossing, InputControl(), traffic_tables(3), index, clusters_per_tile)
+        where = f"traffic crossing {index}"
+        expect(bool(low.seeds), True, f"{where}: seeds on threshold 3")
+        expect(closed.seeds, [], f"{where}: no seed")
+        expect(closed.tile_lists, [[]] * 8, f"{where}: empty tile lists")
+        expect(closed.words[1:], [0, 0, 0], f"{where}: empty result cluster slots")
+        expect((closed.sum_et, closed.ex, closed.ey), (low.sum_et, low.ex, low.ey), f"{where}: sums")
+        expect(closed.words[0], low.words[0], f"{where}: word 0")
+
+
+# Seeds of a threshold that e need only meet, as a cross-check at threshold 0
+def seeds_meeting(energy, threshold):
+    found = []
+    for phi in range(24):
+        for eta in range(24):
+            centre = energy.get(eta, phi)
+            lower = [energy.get(eta + step[0], phi + step[1]) for step in model.LOWER_NEIGHBOURS]
+            upper = [energy.get(eta + step[0], phi + step[1]) for step in model.UPPER_NEIGHBOURS]
+            if centre >= threshold and all(centre > value for value in lower) \
+                    and all(centre >= value for value in upper):
+                found.append(Cluster(model.window_sum(energy, eta, phi), eta, phi))
+    return found
+
+
+def test_threshold_zero():
+    expect(seeds_of([], identity_tables(0)), [], "all zero")
+    expect(seeds_of([(7, 7, 1)], identity_tables(0)), [Cluster(1, 7, 7)], "a tower of 1 among zeros")
+
+    clusters_per_tile = model.read_clusters_per_tile()
+    for index, crossing in enumerate(traffic_grids()):
+        tables = traffic_tables(0)
+        result = model.run_crossing(crossing, InputControl(), tables, index, clusters_per_tile)
+        energy = model.pass_two(crossing, tables, result.rho)
+        expect(result.seeds, seeds_meeting(energy, 0), f"traffic crossing {index}: seeds on threshold 0")
+        expect(all(energy.get(seed.eta, seed.phi) > 0 for seed in result.seeds), True,
+               f"traffic crossing {index}: no zero tower is a seed")
+
+
 def test_halo_neighbours():
     halo = [(eta, phi, 511) for eta in (-1, 24) for phi in range(-1, 25)]
     expect(seeds_of(halo), [], "halo alone")
@@ -466,6 +570,35 @@
         expect(results[start:start + 4] != results[start + 4:start + 8], True, f"resets crossing {index} differs")
 
 
+def test_thresholds_configurations():
+    crossing_count, set_count, _, _, results, ring = case_files("thresholds")
+    expect(set_count, 4, "thresholds case configurations")
+    tables = [model.ring_to_tables(ring[304 * number:304 * number + 304]) for number in range(4)]
+
+    # Same gains and coefficients, thresholds stepped, 511, 0 and stepped plus one
+    for number in (1, 2, 3):
+        expect((tables[number].gains, tables[number].cx, tables[number].cy),
+               (tables[0].gains, tables[0].cx, tables[0].cy), f"configuration {number} beside 0")
+    expect(tables[1].thresholds, [511] * 8, "configuration 1 thresholds")
+    expect(tables[2].thresholds, [0] * 8, "configuration 2 thresholds")
+    expect(tables[3].thresholds, [value + 1 for value in tables[0].thresholds], "configuration 3 thresholds")
+
+    def words(index, number):
+        start = 4 * (set_count * index + number)
+        return results[start:start + 4]
+
+    for index in range(crossing_count):
+        expect(len({words(index, number)[0] for number in range(4)}), 1,
+               f"crossing {index} word 0 on every configuration")
+        expect(words(index, 1)[1:], [0, 0, 0], f"crossing {index} on threshold 511")
+        expect(any(words(index, 2)[1:]), True, f"crossing {index} on threshold 0")
+    for index in range(gen_cases.FIRST_ABOVE):
+        expect(words(index, 0)[1:], [0, 0, 0], f"crossing {index}, towers at threshold")
+    for index in range(gen_cases.FIRST_ABOVE, 2 * gen_cases.FIRST_ABOVE):
+        expect(words(index, 0)[1:] != words(index, 3)[1:], True, f"crossing {index} on configurations 0 and 3")
+        expect(words(index, 3)[1:], [0, 0, 0], f"crossing {index}, towers at the raised threshold")
+
+
 def test_cases_match_generator():
     output = os.path.join(BUILD, "regenerated")
     shutil.rmtree(output, ignore_errors=True)
--- a/tb/ctp_tb.sv
+++ b/tb/ctp_tb.sv
@@ -56,6 +56,7 @@
   // ---------------------------------------------------------------------------
   string test_name;
   string case_name;
+  string case_root;
   int    seed;
   real   period_ns;
 
@@ -163,7 +164,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, name, "/"};
 
     case_meta[0] = '0;
     case_meta[1] = '0;
@@ -2645,6 +2646,98 @@
     send(4 * case_crossings, SLOT, SLOT + 5);
   endtask
 
+  // Threshold case configurations
+  localparam int CFG_STEPPED  = 0;
+  localparam int CFG_CLOSED   = 1;
+  localparam int CFG_OPEN     = 2;
+  localparam int CFG_RAISED   = 3;
+
+  // First crossing one above the stepped thresholds
+  localparam int SOURCE_ABOVE = 6;
+
+  // Every crossing on both table sets
+  task automatic send_both_parities();
+    src_next = 0;
+    send(case_crossings, SLOT, SLOT);
+    if (case_crossings % 2 == 0) begin
+      send(1, SLOT, SLOT);
+    end
+    src_next = 0;
+    send(case_crossings, SLOT, SLOT);
+  endtask
+
+  // Update taken by the second of two crossings in flight. The first runs on
+  // the old thresholds from the set of its parity while the taker, of the
+  // given parity, runs on the new ones from the other set.
+  task automatic threshold_handover(input int cfg, input int parity);
+    int base;
+    int previous;
+    int taker;
+
+    // Taker parity
+    quiesce();
+    if ((crossing_count + 1) % 2 != parity) begin
+      send(1, SLOT, SLOT);
+    end
+    $display("update to configuration %0d between two crossings in flight, taker of parity %0d", cfg, parity);
+
+    update_begin(cfg);
+    ring_load(cfg, 1'b1, REQUEST_NONE);
+    @(negedge ring_clk);
+    ring_update = 1'b1;
+    base        = edge_count;
+    gap_min     = SLOT;
+    gap_max     = SLOT;
+    src_next    = SOURCE_ABOVE + 2 * parity;
+    start_one_at(base + 20, previous);
+    start_one_at(base + 45, taker);
+    update_finish();
+
+    if (serial_count[taker] % 2 != parity) begin
+      fail($sformatf("threshold handover: taker serial %0d has count %0d, not of parity %0d",
+                     taker, serial_count[taker], parity));
+    end
+    if (upd_switch_serial != taker) begin
+      fail($sformatf("threshold handover: serial %0d took the update, not %0d", upd_switch_serial, taker));
+    end
+  endtask
+
+  // Seed thresholds
+  task automatic run_thresholds();
+    if (case_configs <= CFG_RAISED || case_crossings < SOURCE_ABOVE + 4) begin
+      fail($sformatf("case %s has no threshold configurations", case_name));
+      return;
+    end
+
+    run_start(CFG_STEPPED, 0);
+    parity_begin();
+    send_both_parities();
+    parity_end(CFG_STEPPED, "with stepped thresholds");
+
+    // Thresholds raised by one and back
+    threshold_handover(CFG_RAISED, 0);
+    parity_begin();
+    send_both_parities();
+    parity_end(CFG_RAISED, "with the stepped thresholds raised by one");
+    threshold_handover(CFG_STEPPED, 1);
+    parity_begin();
+    send(4, SLOT, SLOT);
+    parity_end(CFG_STEPPED, "after the second handover");
+
+    // Thresholds 511 and 0
+    update(CFG_CLOSED, 0);
+    parity_begin();
+    send_both_parities();
+    parity_end(CFG_CLOSED, "with threshold 511");
+    update(CFG_OPEN, 0);
+    parity_begin();
+    send_both_parities();
+    parity_end(CFG_OPEN, "with threshold 0");
+
+    // Ring contents after traffic
+    ring_load(CFG_OPEN, 1'b1, REQUEST_NONE);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
@@ -2677,6 +2770,18 @@
     end
 
     void'($urandom(seed));
+
+    // Cases of this release are generated in its build copy, and tests/cases/
+    // under the project root holds those of release 1.0, so the case folder
+    // has no default.
+    if (!$value$plusargs("cases=%s", case_root)) begin
+      fail("no case folder, +cases= missing");
+      finish_run();
+    end
+    if (case_root.len() > 0 && case_root[case_root.len() - 1] != "/") begin
+      case_root = {case_root, "/"};
+    end
+
     if (!$value$plusargs("case=%s", case_name)) begin
       case (test_name)
         "directed"      : case_name = "directed";
@@ -2685,10 +2790,11 @@
         "errors"        : case_name = "errors";
         "early_first"   : case_name = "random";
         "core_reset"    : case_name = "resets";
+        "thresholds"    : case_name = "thresholds";
         default         : case_name = "update";
       endcase
     end
-    $display("run %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);
+    $display("run %s, case %s%s, seed %0d, clk period %0.3f ns", test_name, case_root, case_name, seed, period_ns);
     load_case(case_name);
 
     case (test_name)
@@ -2703,6 +2809,7 @@
       "update_reset"   : run_update_reset();
       "errors"         : run_errors();
       "early_first"    : run_early_first();
+      "thresholds"     : run_thresholds();
       default          : fail($sformatf("unknown test %s", test_name));
     endcase
 
