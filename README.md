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

This is release 1.7, which repairs the configuration ring's update
handshake in both products ([*Cliffside-CTP release 1.7*](doc/release_1_7.rst)).
A shift is taken at every ring edge at which the loader samples `ring_done`
low, and `ring_done` falls at ring edge 4 after the release, also after a
core reset near the release and after `ring_update` is raised again in
Released. The repair comes in two products.

- **Release 1.7, 998 ps**: release 1.5's function with the repair, its top
  synthesized and laid out again on release 1.5's tile inside release 1.5's
  outline, pins and pin order. It replaces release 1.5.
- **Release 1.7, the 950 ps grade**: the same function on release 1.6's
  grade tile, its top laid out again with `clk` at 950 ps at SS, so that
  parts run the 1.002 GHz system clock with 5% of margin. It replaces
  release 1.6, with the same outlines, pins and pin orders.

Both products are signed off. `make release` of commit 6b168c3 from a
clean clone (run 2026-12-22-ring-balance) built every layout, gave SIGNOFF
PASS at both levels of every configuration under the sign-off command's
release bars, wrote the three hand-offs, and gave MAKE RELEASE PASS for
release 1.5's chain, release 1.7 and the 950 ps grade. The grade's top
takes a stage after detailed routing that clocks its ring registers after
the tiles', as the clock tree aims them (specification, section 22.3).

![The routed 998 ps block of release 1.7: eight tiles in one row, an SRAM pair at each end](runs/2026-12-22-handshake-top-route.png)

The picture shows release 1.7's routed 998 ps block (`make handshake`),
without its M8 and M9 supply mesh. The grade's block is in
[runs/2026-12-22-grade-top-route.png](runs/2026-12-22-grade-top-route.png)
(`make picture-grade`, run 2026-12-22-ring-balance),
and the tiles, which release 1.7 keeps, in
[runs/2026-12-20-spares-tile.png](runs/2026-12-20-spares-tile.png) and
[runs/2026-12-21-grade-tile-route.png](runs/2026-12-21-grade-tile-route.png).

## Targets and results

The targets are compared below with the figures of the release run, `make
release` of commit 6b168c3 from a clean clone (run 2026-12-22-ring-balance),
which judges every product (release 1.7, section 6). Setup is timed at SS (0.63 V, 100 C) and hold at
FF, on sign-off's extraction with 5% OCV. "Flat" marks the block timed with
both levels' netlists and parasitics. Where a target differs between the
products, the grade's is given after a slash.

| Item | Target | Release 1.7, 998 ps | Release 1.7, 950 ps grade |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS under the release bars, 29 checks (release 1.5's tile) | PASS under the release bars, 29 checks (release 1.6's tile) |
| Sign-off, block | SIGNOFF PASS | PASS under the release bars, 31 checks | PASS under the release bars, 31 checks |
| Project's own checks | every check passes | MAKE RELEASE PASS (release 1.7), hand-off written | MAKE RELEASE PASS (950 ps grade), hand-off written |
| Update handshake | a shift at every edge with `ring_done` low, fall at ring edge 4 | bench: 3,162 runs, 0 failures (release 1.5: 1,137) | the same RTL, bench at 950 ps: 0 failures |
| `clk` period | 998 ps / at most 950 ps | 998 ps | 950 ps |
| Setup, mode func | at least 0 | tile +44.4, block +50.4, flat +44.1 ps | tile +17.4, block +48.2, flat +16.9 ps |
| Hold at FF | at least 0 | tile +10.6, block +7.7, flat +7.6 ps | tile +7.5, block +8.3, flat +9.3 ps |
| Scan shift | 100 MHz | setup block +4,515.9 ps, every chain shifted | setup block +4,519.4 ps, every chain shifted |
| Port delays | 400 ps in, 450 ps out, ring 10 ns | met in every mode and corner | met, the same absolute budgets |
| Function | the patched copy's bench and equivalence on the final netlists | pass, proved | pass, proved |
| Insertion delay | 350 ps tile, 595 ps block | 200.8, 449.2 ps | 210.4, 491.1 ps |
| Skew | 80 ps tile, 100 ps block | 13.8, 51.3 ps | 10.7, 62.4 ps |
| Tile models | within 10 ps of flat timing | 8.6 ps at SS | 1.6 ps at SS, 2.0 ps at FF |
| Tile utilization | 58% +/- 1 point, spares included | 58.7% | 58.5% |
| Cell area, top | at most 3,870 / 4,000 um2 | 3,835.7 um2 | 3,775.1 um2 |
| SLVT share | at most 25% a partition | tile 3.1%, top 5.0% | tile 1.5%, top 9.6% |
| Block power, workload at TT | - / at most 42.0 mW | 39.10 mW | 39.71 mW |
| Top's own power | at most 4.70 mW / - | 4.447 mW | 4.536 mW |
| Hold buffers, top | at most 1,000 | 761 | 674 |
| Spare groups | 12 a tile, at least 24 in the top, reach 20 um | 12 and 31, farthest 18.9 um | 12 and 32, farthest 18.9 um |
| Pins and abstracts | release 1.5's | held by sign-off's frozen check; the hand-off's pin order equal byte for byte, abstract equal in every pin, the outline and obstructions | the same, at both levels |
| Die area | tile 2,700, block 41,350 um2 | 2,699.3 and 41,340.9 um2 | the same outlines |
| Routing layers | tile M1 to M5, top to M7 | no routing violation | no routing violation |
| IR drop | 3% a rail (1% tile, 2% top) | 1.19% together | 1.24% together |
| Latency and throughput | at most 72 cycles, one crossing in 25 | 66 cycles, 25 cycles | 66 cycles, 25 cycles |
| Coverage and mutants | lines and branches; 85% and 70% | 100%; tile 28/30 and 16/20, top 29/30 and 16/20 | the same |
| Cells | tile 22,000, top 17,000, block about 193,000 (estimates) | 9,350 and 24,815 placed, 99,615 in the block | 9,306 and 24,381 placed, 98,829 in the block |

## Status

The specification, interface description, design review (findings DR-1 to
DR-58), RTL at full size, reference model and self-checking testbench are
closed. Both products are built to GDS with SIGNOFF PASS at every level
and MAKE RELEASE PASS, and their hand-offs are written. The RTL was frozen at commit
71fb8c8 and changed since for DR-15 and DR-16 and for release 1.3's clock
gates (specification, section 15.6). Release 1.4 added spare groups, 1.5
changed the function on three of them in metal alone, 1.6 lays release
1.5's function out again at 950 ps, and 1.7 repairs the update handshake in
the top of both products by a patch of its own (sections 19 to 22). Each
release has its note: [1.0](doc/release.rst), [1.1](doc/release_1_1.rst),
[1.2](doc/release_1_2.rst), [1.3](doc/release_1_3.rst),
[1.4](doc/release_1_4.rst), [1.5](doc/release_1_5.rst),
[1.6](doc/release_1_6.rst) and [1.7](doc/release_1_7.rst).

No row stands in `signoff/pending`. The known weaknesses below stay open,
each with the place that describes it.

- The 998 ps block's top ring registers are clocked 18.0 ps before the
  tiles' on the mean at FF, against the clock tree's aim of 20 ps after,
  the same disagreement that the grade's ring balance stage corrects. Its
  ring outputs keep +33.9 ps of flat hold, and the stage runs in the grade
  alone, so that release 1.7's 998 ps layout and figures stand (run
  2026-12-22-ring-balance, section 2).
- The ring balance stage measures the tiles' ring registers by the tile
  pins and the FF view's insertion, not by the tiles' netlists: it reads
  the grade's top registers 13.8 ps after the tiles', and flat timing 9.2
  ps on the mean of the late arrivals (run 2026-12-22-ring-balance,
  section 4).
- Eleven mutants survive sign-off's testbench, which watches the block
  ports alone. The probes fail on nine, and no test catches the other two
  (release 1.3, section 7).
- A core reset while an update's second load is owed drops that load
  (specification, section 12.2), and a crossing that runs before the first
  tables are taken is not checked (release 1.0, section 5).
- The update handshake bench runs with a 20 ns ring clock, at 998 and
  950 ps only. The one restart that a core reset can still cause after
  `ring_done` rises ends within 55 `clk` cycles, inside three ring edges,
  which holds for `clk` periods up to about 1.09 ns (specification, section
  12.2).
- LVS, DRC, the RTL check and scan timing run in part, and the ring clock,
  model reset pins and drop sum are not judged (release 1.0, sections 3 and
  5).
- The SRAMs have a typical-only view and no layout, so their paths, the
  block's power and its drop are estimates (release 1.3, section 6).
- The cell counts are far under the estimates (design review, DR-11).
- Release 1.7's 998 ps tile models differ from flat timing by up to
  8.6 ps, and the hold repairs of both products use delay cells that the
  platform bars (release 1.3, section 7).
- Release 1.4's spare stage and release 1.5's change leave the weaknesses
  listed in their notes' section 7: coupling of the tie wires, uncounted
  markers of the held routes, the tap on a scan hop's hold buffer, and
  trials run outside make.
- The grade's tile keeps +17.4 ps of setup, its budgets rest on release
  1.5's routed block, and its trials T2, T3 and B2 are not kept (release
  1.6, section 6).
- Release 1.7's layout hooks (room for the south strip's spare groups, the
  reset port buffers, the ring bytes, the SRAM clock feeds and the
  rule-based estimates of the hold repair) came from failed first runs of
  this release, and only the last run is built by make (run
  2026-12-22-handshake, section 4). The tower inputs' hold padding of the
  new layouts was not measured again.
- The project's flat timing check and hold buffer table run in the layout
  tool's timer. It times an output against its reference register's early
  clock, 49.4 ps more strictly than sign-off on `scan_out[38]` in the
  block's timing, and gives
  some complex cells slower arcs (run 2026-12-21-grade-first-timing,
  section 4).
- Both blocks of release 1.7 are laid out again, so a chip closed on
  release 1.5 or 1.6 must time its interface again with release 1.7's
  models (integration notes, section 2.12).

## Running

`make ci` runs the checks of every landing and ends with a pass count: the
model's self-tests, the function checks at both levels for release 1.0, the
tile's on release 1.1's patched copy and the block's on release 1.5's and
release 1.7's, the rule, reset and probe checks, the mutants of release
1.5's gate, the update handshake bench, the tile through global placement
with its equivalence and early sign-off, the top's early sign-off on the
routed tile's views, and the same two steps for the grade. After the model
and the patched copies it runs its checks in four lanes side by side.
`.ci/run` calls it, and it passed 23 checks in 8 min 8 s on commit
6b168c3 from a clean clone with an empty HOME, with no other run on the
machine, against the 20 minutes aimed at (run 2026-12-22-ring-balance).
Later commits change documents only.

`make signoff` rebuilds every layout from a clean checkout to GDS: release
1.5's chain (release 1.0's tile, release 1.1's ECO tile, release 1.2's block
from its own commit, release 1.3's block, both levels with spare groups and
release 1.5's change), release 1.7's 998 ps block in `build/handshake` and
the 950 ps grade in `build/grade`. It runs the sign-off command with the
tile's 1.1, 1.4 and grade configurations and the block's 1.3, 1.4, 1.5, 1.7
and grade configurations, and the project's own checks on the products,
outside CI, and prints a verdict for release 1.5's chain, release 1.7 and
the grade. `make handoff`, `make handoff-handshake` and `make
handoff-grade` write the hand-off views into `build/handoff`,
`build/handoff_1_7` and `build/handoff_950`, and `make release` does all of
it under the release bars. The commits of releases 1.0 to 1.7 are listed in
section 2.4 of the integration notes (a clone holds no tags). In run
2026-12-22-ring-balance `make release` of commit 6b168c3 built every layout
from a clean clone in 17 min 41 s, ran all its steps in 69 minutes and gave
MAKE RELEASE PASS for all three products (release 1.7, section 6). Only
SIGNOFF PASS at every level counts as signed off.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout with its
Python module, ImageMagick, Python 3.11 or later, and git, patch and rsync
for the patched copies of releases 1.1, 1.5 and 1.7. The tools that run
synthesis, layout, simulation and equivalence, with their versions and
steps, are listed in [tools/README.rst](tools/README.rst).

The specification is [*Cliffside-CTP cluster and sum processor*](doc/plan.rst),
the ports are described in [*Cliffside-CTP interface*](doc/interface.rst), the
hand-off in [*Cliffside-CTP integration notes*](doc/integration.rst), and
[runs/](runs/) holds the run table and a record of each run.
