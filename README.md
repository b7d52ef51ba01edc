<!-- =========================================================================
     README.md : Cliffside-CTP at a glance
     ========================================================================= -->

# Cliffside-CTP

Cliffside-CTP is the cluster and energy-sum core of a Level-1 calorimeter
trigger chip. Each bunch crossing it takes a 24 x 24 tower region with a
one-tower halo as 13 input words, calibrates the towers, subtracts a pile-up
estimate from the median of 48 region sums, finds 3 x 3 clusters around local
maxima, and returns the best eight clusters with ΣET, Ex and Ey. It accepts
one crossing every 25 cycles of its 998 ps clock (950 ps in the grade), with
a fixed latency, and loads its tables through a byte ring on its own 50 MHz
clock. It is built on ASAP7 as eight identical hardened tiles in one row and
a top level with the feeder, four replay SRAMs, the median, the merge and the
sums.

This is release 1.6, which adds a second speed grade
([*Cliffside-CTP release 1.6*](doc/release_1_6.rst)). Chip integration can
take either of two products.

- **Release 1.5, 998 ps** ([release note](doc/release_1_5.rst)): the
  function with flagged crossings reporting no cluster, made in metal on
  release 1.4's spares. Its layouts, configurations and views are unchanged.
- **Release 1.6, the 950 ps grade** ([release note](doc/release_1_6.rst)):
  the same function with both levels laid out again and closed with `clk` at
  950 ps at SS, so that parts run the 1.002 GHz system clock with 5% of
  margin. It is a drop-in part with release 1.5's outlines, pins, abstracts
  and pin orders.

Both are signed off: `make release` from a clean clone of commit 58004c1 (run
2026-12-21-grade) gave SIGNOFF PASS for every configuration under the
sign-off command's release bars and passed every check of the project's own,
with a verdict for each product (MAKE RELEASE PASS (release 1.5) and MAKE
RELEASE PASS (950 ps grade)).

![The routed 950 ps grade block: eight tiles in one row, an SRAM pair at each end](runs/2026-12-21-grade-top-route.png)

The picture shows the grade's routed block of run 2026-12-21-grade-trials
(trial B3, which `make grade` builds), without its M8 and M9 supply mesh.
The grade's routed tile is in
[runs/2026-12-21-grade-tile-route.png](runs/2026-12-21-grade-tile-route.png)
and release 1.5's block in
[runs/2026-12-21-flag-top-route.png](runs/2026-12-21-flag-top-route.png).

## Targets and results

The targets are compared below with the figures of the release run, `make
release` of commit 58004c1 from a clean clone (run 2026-12-21-grade), which
judges both products. Setup is timed at SS (0.63 V, 100 C) and hold at FF,
on sign-off's extraction with 5% OCV. "Flat" marks the block timed with both
levels' netlists and parasitics. Where a target differs between the
products, the grade's is given after a slash.

| Item | Target | Release 1.5, 998 ps | Release 1.6, 950 ps |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS under the release bars, 29 checks | PASS under the release bars, 29 checks |
| Sign-off, block | SIGNOFF PASS | PASS, 31 checks; the 1.3 and 1.4 configurations pass in the same run | PASS, 31 checks |
| Project's own checks | every check passes | MAKE RELEASE PASS (release 1.5), hand-off read back | MAKE RELEASE PASS (950 ps grade), hand-off read back |
| `clk` period | 998 ps / at most 950 ps | 998 ps | 950 ps |
| Setup, mode func | at least 0 | tile +44.4, block +20.7, flat +8.4 ps | tile +17.4, block +26.6, flat +16.9 ps |
| Hold at FF | at least 0 | tile +10.6, block +3.3, flat +8.8 ps | tile +7.5, block +8.4, flat +9.6 ps |
| Scan shift | 100 MHz | setup block +4,478.4 ps, every chain shifted | setup block +4,521.7 ps, every chain shifted |
| Port delays | 400 ps in, 450 ps out, ring 10 ns | met in every mode and corner | met, the same absolute budgets |
| Function | the patched copy's bench and equivalence on the final netlists | pass, proved | pass, proved |
| Flagged crossings | no valid cluster slot (specification, section 20.1) | bench and 7 of 7 gate mutants | the same RTL and bench |
| Insertion delay | 350 ps tile, 595 ps block | 201.0, 459.3 ps | 211.4, 465.0 ps |
| Skew | 80 ps tile, 100 ps block | 13.8, 80.8 ps | 10.7, 71.0 ps |
| Tile models | within 10 ps of flat timing | 8.5 ps at SS | 2.0 ps at FF, 1.3 ps at SS |
| Tile utilization | 58% +/- 1 point, spares included | 58.7% | 58.5% |
| Cell area, top | at most 3,870 / 4,000 um2 | 3,814.2 um2 | 3,867.9 um2 |
| SLVT share | at most 25% a partition | tile 3.1%, top 10.1% | tile 1.5%, top 10.0% |
| Block power, workload at TT | - / at most 42.0 mW | 39.06 mW | 39.81 mW |
| Top's own power | within 0.02 mW of 4.4125 mW / - | 4.4128 mW | 4.637 mW |
| Hold buffers, top | at most 1,000 | 682 | 928 |
| Spare groups | 12 a tile, at least 24 in the top, reach 20 um | 12 and 31, farthest 19.0 um | 12 and 31, farthest 18.8 um |
| Pins and abstracts | frozen / release 1.5's | release 1.4's, byte for byte | release 1.5's pin orders and LEFs, byte for byte |
| Die area | tile 2,700, block 41,350 um2 | 2,699.3 and 41,340.9 um2 | the same outlines |
| Routing layers | tile M1 to M5, top to M7 | no routing violation | no routing violation |
| IR drop | 3% a rail (1% tile, 2% top) | 1.19% together | 1.24% together |
| Latency and throughput | at most 72 cycles, one crossing in 25 | 66 cycles, 25 cycles | 66 cycles, 25 cycles |
| Coverage and mutants | lines and branches; 85% and 70% | 100%; tile 28/30 and 16/20, top 29/30 and 16/20 | the same |
| Cells | tile 22,000, top 17,000, block about 193,000 (estimates) | 9,350 and 24,871 placed, 99,671 in the block | 9,306 and 24,686 placed, 99,134 in the block |

## Status

The specification, interface description, design review (findings DR-1 to
DR-58), RTL at full size, reference model and self-checking testbench are
closed. Both products are built to GDS with SIGNOFF PASS at every level, and
their hand-off views are written and read back. The RTL was frozen at commit
71fb8c8 and changed since for DR-15 and DR-16 and for release 1.3's clock
gates (specification, section 15.6). Release 1.4 added spare groups, 1.5
changed the function on three of them in metal alone, and 1.6 lays release
1.5's function out again at 950 ps (sections 19 to 21). Each release has its
note: [1.0](doc/release.rst), [1.1](doc/release_1_1.rst),
[1.2](doc/release_1_2.rst), [1.3](doc/release_1_3.rst),
[1.4](doc/release_1_4.rst), [1.5](doc/release_1_5.rst) and
[1.6](doc/release_1_6.rst).

Nothing stands in `signoff/pending`. The known weaknesses below stay open,
each with the place that describes it.

- Eleven mutants survive sign-off's testbench, which watches the block
  ports alone. The probes fail on nine, and no test catches the other two
  (release 1.3, section 7).
- A core reset while an update's second load is owed drops that load
  (specification, section 12.2), and a crossing that runs before the first
  tables are taken is not checked (release 1.0, section 5).
- LVS, DRC, the RTL check and scan timing run in part, and the ring clock,
  model reset pins and drop sum are not judged (release 1.0, sections 3 and
  5).
- The SRAMs have a typical-only view and no layout, so their paths, the
  block's power and its drop are estimates (release 1.3, section 6).
- The cell counts are far under the estimates (design review, DR-11).
- Release 1.5's tile models differ from flat timing by up to 8.5 ps, its
  top's registers lead the tiles' by 20 ps (flat setup +8.4 ps), and its
  hold repairs use delay cells that the platform bars (release 1.3,
  section 7).
- Release 1.4's spare stage and release 1.5's change leave the weaknesses
  listed in their notes' section 7: coupling of the tie wires, uncounted
  markers of the held routes, the tap on a scan hop's hold buffer, and
  trials run outside make.
- The grade's tile keeps +17.4 ps of setup, its budgets rest on release
  1.5's routed block, and its trials T2, T3 and B2 are not kept (release
  1.6, section 6).
- The grade's top holds 928 hold buffers against 1,000, 747 of them on the
  tower inputs, which pad those paths by 46.9 ps on the mean where sign-off
  needs 12.1 ps. The hold repair ran on a wire estimate that clocks the
  feeder registers 11 ps later against the reference register than the
  extraction does. An estimate from the extraction rules would leave about
  600 (run 2026-12-21-grade-hold-padding).
- The project's flat timing check and hold buffer table run in the layout
  tool's timer. It times an output against its reference register's early
  clock, 49.4 ps more strictly than sign-off on `scan_out[38]` in the
  block's timing, and gives
  some complex cells slower arcs (run 2026-12-21-grade-first-timing,
  section 4).
- A chip closed on release 1.5 must time its interface again with the
  grade's models, whose arcs move by up to 438.1 ps at SS (integration
  notes, section 5.9).

## Running

`make ci` runs the checks of every landing and ends with a pass count: the
model's self-tests, the function checks at both levels for release 1.0, the
tile's on release 1.1's patched copy and the block's on release 1.5's, the
rule, reset and probe checks, the mutants of release 1.5's gate, the tile
through global placement with its equivalence and early sign-off, the top's
early sign-off on the routed tile's views, and the same two steps for the
grade. After the model and the patched copies it runs its checks in three
lanes side by side. `.ci/run` calls it, and it passed 18 checks in 17 min
29 s on commit 7f92a44 beside a `make signoff`, against the 20 minutes aimed
at (run one check after another, it took 22 min 8 s on commit 3ad407f
beside the same kind of run).

`make signoff` rebuilds every layout from a clean checkout to GDS: release
1.5's chain (release 1.0's tile, release 1.1's ECO tile, release 1.2's block
from its own commit, release 1.3's block, both levels with spare groups and
release 1.5's change) and the 950 ps grade in `build/grade`. It runs the
sign-off command with the tile's 1.1, 1.4 and grade configurations and the
block's 1.3, 1.4, 1.5 and grade configurations, and the project's own
checks on both products, outside CI, and prints a verdict for each product.
`make handoff` and `make handoff-grade` write the hand-off views into
`build/handoff` and `build/handoff_950`, and `make release` does all of it
under the release bars, also at the commits of releases 1.0 to 1.5, which
the integration notes list in section 2.4 (a clone holds no tags). `make
release` of commit 58004c1 took 79 min 5 s (run 2026-12-21-grade). `make
signoff` of commit 3ad407f took 132 min 54 s on a second machine, beside two
CI runs, and `make release` of release 1.5's commit a59770c in a fresh clone
after the change passed in 98 min 13 s with views equal to release 1.5's
(run 2026-12-21-grade, section 5). Only SIGNOFF PASS at every level counts
as signed off.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout with its
Python module, ImageMagick, Python 3.11 or later, and git, patch and rsync
for the patched copies of releases 1.1 and 1.5. The tools that run
synthesis, layout, simulation and equivalence, with their versions and
steps, are listed in [tools/README.rst](tools/README.rst).

The specification is [*Cliffside-CTP cluster and sum processor*](doc/plan.rst),
the ports are described in [*Cliffside-CTP interface*](doc/interface.rst), the
hand-off in [*Cliffside-CTP integration notes*](doc/integration.rst), and
[runs/](runs/) holds the run table and a record of each run.
