<!-- =========================================================================
     README.md : Cliffside-CTP at a glance
     ========================================================================= -->

# Cliffside-CTP

Cliffside-CTP is the cluster and energy-sum core of a Level-1 calorimeter
trigger chip. Each bunch crossing it takes a 24 x 24 tower region with a
one-tower halo as 13 input words, calibrates the towers, subtracts a pile-up
estimate from the median of 48 region sums, finds 3 x 3 clusters around local
maxima, and returns the best eight clusters with ΣET, Ex and Ey. It accepts
one crossing every 25 cycles of its 998 ps clock, with a fixed latency, and
loads its tables through a byte ring on its own 50 MHz clock. It is built on
ASAP7 as eight identical hardened tiles in one row and a top level with the
feeder, four replay SRAMs, the median, the merge and the sums.

This is release 1.4, which chip integration takes ([*Cliffside-CTP release
1.4*](doc/release_1_4.rst)). It adds groups of spare cells to the routed
layouts of both levels, so that a later change of a few gates can be made in
metal alone. Release 1.3's function, abstracts and pin orders stand, and its
timing and power within 0.3 ps and 0.001 mW. It is signed off: `make release` from a clean clone of commit
0847be8 (run 2026-12-20-spares) gave SIGNOFF PASS at both levels under the
sign-off command's release bars and passed every check of the project's own.

![The routed block: eight tiles in one row, an SRAM pair at each end](runs/2026-12-20-spares-top-route.png)

The picture shows the routed block of run 2026-12-20-spares, without its M8
and M9 supply mesh. Its spare groups are marked in
[runs/2026-12-20-spares-top-groups.png](runs/2026-12-20-spares-top-groups.png),
and a close view of one of a tile's 12 groups with its tie wires is
[runs/2026-12-20-spares-tile-close.png](runs/2026-12-20-spares-tile-close.png).

## Targets and results

The targets are compared below with the figures of the release run, `make
release` of commit 0847be8 from a clean clone. Setup is timed at SS (0.63 V,
100 C) and hold at FF, on sign-off's extraction with 5% OCV. "Flat" marks
the block timed with both levels' netlists and parasitics.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed | 2026-12-20-spares | 0847be8 |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks passed | 2026-12-20-spares | 0847be8 |
| Project's own checks | every check passes | MAKE RELEASE PASS, every check passed and the hand-off read back (release 1.4, section 5) | 2026-12-20-spares | 0847be8 |
| Spare groups | 12 in the tile, at least 24 in the top (specification, section 19) | 12 in the tile (156 spares, 24 ties), 31 in the top (403 spares, 67 ties) | 2026-12-20-spares | 0847be8 |
| Reach of the spare groups | every functional cell within 20 um of a group's centre, each group within a 5 um box | farthest cell 12.2 um in the tile, 19.0 um in the top; largest box 4.9 x 3.2 um | 2026-12-20-spares | 0847be8 |
| Frozen items, both levels | netlist, placement, clock tree, ports, pins, pin order and outline of release 1.3's layouts, spares aside | kept: 0 cells moved, removed or resized, 0 start nets changed, tie wires on M1 to M3 only | 2026-12-20-spares | 0847be8 |
| Abstracts | LEF and pin order of both levels equal to release 1.3's | equal byte for byte | 2026-12-20-spares | 0847be8 |
| Port arcs of the models | within 1 ps of release 1.3's | tile 0.4, 0.2, 0.1 ps, block 0.3, 0.2, 0.1 ps at SS, TT, FF | 2026-12-20-spares | 0847be8 |
| Top's own power, workload at TT | at most 4.432 mW (specification, section 19.6) | 4.4125 mW (release 1.3: 4.4119 mW) | 2026-12-20-spares | 0847be8 |
| Hold buffers, top | 682 | 682 | 2026-12-20-spares | 0847be8 |
| Placed cells | release 1.3's and the spares and ties | tile 9,350, top 24,871 (24,401 and 470) | 2026-12-20-spares | 0847be8 |
| Cell area, top | at most 3,870 um2 | 3,814.2 um2 (release 1.3: 3,771.0 um2) | 2026-12-20-spares | 0847be8 |
| Die area, tile | at most 2,700 um2 (frozen outline) | 2,699.3 um2 (32.886 x 82.080 um) | 2026-12-20-spares | 0847be8 |
| Die area, block | at most 41,350 um2 (frozen outline) | 41,340.9 um2 (398.736 x 103.680 um) | 2026-12-20-spares | 0847be8 |
| Setup, mode func | core clock 998 ps and ring clock 20 ns, 30 ps uncertainty; no worse than release 1.3 by more than 1 ps | tile +44.4 ps, block +20.7 ps, flat +8.3 ps, no failing endpoint | 2026-12-20-spares | 0847be8 |
| Hold | 8 ps uncertainty, at SS and FF; as setup | tile +10.6 ps, block +2.5 ps, flat +8.8 ps, worst at FF | 2026-12-20-spares | 0847be8 |
| Clock gate enables, flat at SS | setup met | feeder word gates +50.1 to +107.1 ps, the other gates +158.6 to +341.4 ps | 2026-12-20-spares | 0847be8 |
| Scan shift | 100 MHz | setup tile +4,724.4 ps, block +4,478.4 ps, flat +4,478.1 ps, and every chain shifted in simulation | 2026-12-20-spares | 0847be8 |
| Port delays | 400 ps in, 450 ps out, ring 10 ns | in the constraints of both levels and met in every mode and corner | 2026-12-20-spares | 0847be8 |
| Insertion delay | 350 ps tile, 595 ps block | tile 201.0 ps from its pin, block 459.3 ps from the block pin (flat) | 2026-12-20-spares | 0847be8 |
| Skew | 80 ps tile, 100 ps block | tile 13.8 ps, block 80.8 ps (flat) | 2026-12-20-spares | 0847be8 |
| Tile models, modes func and shift | within 10 ps of flat timing on every path through a tile port | worst 8.5 ps at SS, 5.8 ps at TT, 3.8 ps at FF | 2026-12-20-spares | 0847be8 |
| Block models | within 10 ps of the routed block at every port (not a stated target) | worst 5.5 ps at SS, 5.8 ps at TT, 4.7 ps at FF, in both modes | 2026-12-20-spares | 0847be8 |
| Pin match | each east pin at its west partner's offset and layer | 44 of 44 | 2026-12-20-spares | 0847be8 |
| Outline | tiles in one row, about 4:1 | 3.85 : 1 | 2026-12-20-spares | 0847be8 |
| Tile utilization | 58% at RTL freeze, within the floorplan check's one point | 58.7% with the spares, 58.0% of the frozen cells (core 30.726 x 79.920 um) | 2026-12-20-spares | 0847be8 |
| Channels between tiles | at most 10 um | 5.130 um | 2026-12-20-spares | 0847be8 |
| SLVT share | at most 25% a partition | tile 3.1%, top 10.1% of cells | 2026-12-20-spares | 0847be8 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | tile signals on M2 to M5, top on M2 to M7, and routing violations 0 at both levels | 2026-12-20-spares | 0847be8 |
| IR drop | 3% a rail (1% tile, 2% top) | tile 0.11%, top 1.07%, together 1.19% (estimate, SRAMs at 4 mW each) | 2026-12-20-spares | 0847be8 |
| Latency | at most 72 cycles, the same every crossing | 66 cycles, spread 0 | 2026-12-20-spares | 0847be8 |
| Throughput | one crossing per 25 cycles | 25 cycles a crossing, sustained run | 2026-12-20-spares | 0847be8 |
| Testbench coverage | lines and branches | 100% at both levels, twelve runs | 2026-12-20-spares | 0847be8 |
| Mutants caught | at least 85% of all, 70% of control | tile 28 of 30 and 16 of 20, top 29 of 30 and 16 of 20 | 2026-12-20-spares | 0847be8 |
| Tile cells | estimate 22,000 | 7,955 synthesized, 9,350 placed with the spares | 2026-12-20-spares | 0847be8 |
| Top cells | estimate 17,000 | 18,008 synthesized, 24,871 placed with the spares | 2026-12-20-spares | 0847be8 |
| Block cells | about 193,000 placed | 99,671 placed (8 x 9,350 and 24,871) | 2026-12-20-spares | 0847be8 |

## Status

Closed are the specification, the interface description, the design review
(with the second review's findings DR-14 to DR-17), the RTL of both levels
at full size, its reference model and the self-checking testbench (eleven
runs for release 1.0, twelve for 1.1). Both levels are built to GDS with
SIGNOFF PASS, and the hand-off views are written and read back. The RTL was
frozen at commit 71fb8c8, first signed off in run 2026-12-20-closure, and
changed since for DR-15 and DR-16 (commits 56c00f7 and e456ea0) and for
release 1.3's clock gates (commit 480a49c, specification, section 15.6).
Release 1.4 adds spare groups to both routed levels without changing the
RTL (specification, section 19). Each release has its note:
[1.0](doc/release.rst), [1.1](doc/release_1_1.rst) (strict seed threshold as
an ECO), [1.2](doc/release_1_2.rst) (fewer hold buffers in the top),
[1.3](doc/release_1_3.rst) (clock gates) and [1.4](doc/release_1_4.rst)
(spare groups).

Nothing stands in `signoff/pending`. The known weaknesses below stay open,
each with the place that describes it.

- Eleven mutants survive sign-off's testbench, which watches the block
  ports alone. The probes fail on nine, and no test catches the other two
  (release 1.3, section 7).
- A core reset while an update's second load is owed drops that load
  (specification, section 12.2), and a crossing that runs before the first
  tables are taken is not checked (release 1.0, section 5).
- The tile models differ from flat timing by up to 8.5 ps at SS, against the
  10 ps bound, mostly through their own extraction (release 1.0, section 5).
- LVS, DRC, the RTL check and scan timing run in part, and the ring clock,
  model reset pins and drop sum are not judged (release 1.0, sections 3 and
  5, with release 1.2's figures in its section 7).
- The SRAMs have a typical-only timing view and no layout, which the
  integrator supplies, so their paths, the block's power and its drop are
  estimates (release 1.3, section 6, and integration notes, section 2.8).
- The cell counts are far under the estimates (design review, DR-11).
- The ECO's patch search only proposes edits, its incremental route gives no
  overflow figure, and the ties at a threshold of 511 rest on case
  `thresholds` (release 1.1, section 5).
- Release 1.3 moves the block's port arcs, so a chip closed on release 1.2
  must time its interface again (integration notes, section 5.6).
- The top's registers lead the tiles' by 20 ps, which widens the flat skew
  to 80.8 ps and leaves +8.3 ps of flat setup (release 1.3, section 7).
- The tower inputs are over-constrained by about 23 ps in the layout, and
  the hold repair after routing leaves +2.5 ps at FF (release 1.3, section 7).
- The hold repairs use delay cells that the platform bars, and two trial
  layouts of release 1.3 ran outside make (release 1.3, section 7).
- The top's own power of 4.41 mW is that of the sign-off workload, and an
  estimated 5.06 mW in steady traffic (release 1.3, section 6).
- The gated registers' stale values rest on the testbench and the probes,
  since a sequential equivalence against release 1.2 was not decided
  ([runs/2026-12-20-gating.rst](runs/2026-12-20-gating.rst), section 7).
- The spare groups change no start net, but their tie wires' coupling moves
  port arcs by up to 0.4 ps and the tile's setup at TT by 0.3 ps, and the
  guard covers each port's four worst paths at SS (release 1.4, section 7).
- The held tie route leaves about 30,000 spacing markers between held wires
  and its own track blocks, which exist only in that session and are not
  counted (release 1.4, section 7).
- A spare group spans up to three rows, and the top's farthest functional
  cell lies 19.0 um from a group's centre, 1 um inside the target (release
  1.4, sections 2 and 7).
- Trials A to E of the spare stage ran outside make, and their layouts are
  not kept ([runs/2026-12-20-spares-trials.rst](runs/2026-12-20-spares-trials.rst)).

## Running

`make ci` runs the checks of every landing and ends with a pass count: the
model's self-tests, the function checks at both levels for release 1.0 and,
on the patched copy, release 1.1, the rule, reset and probe checks, the tile
through global placement with its equivalence and early sign-off, and the
top's early sign-off on the routed tile's views. `.ci/run` calls it, and it
took 16 min 16 s on commit 0847be8, against the 20 minutes aimed at.

`make signoff` rebuilds every level from a clean checkout to GDS (release
1.0's tile, release 1.1's ECO tile, release 1.3's block on it and both levels
with spare groups) and runs the sign-off command and the project's own
checks, outside CI. It no longer builds release 1.2's block. `make handoff`
writes the hand-off views into `build/handoff`, and `make release` does both
under the release bars in one verdict, also at tags v1.0 to v1.3. On commit
0847be8 `make release` took 29 min 22 s and `make signoff` 25 min 12 s, and
`make release` of tag v1.3 after the change passed in 24 min 43 s. Only
SIGNOFF PASS at every level counts as signed off.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout with its
Python module, ImageMagick, Python 3.11 or later, and git, patch and rsync
for the patched copy of release 1.1. The tools that run synthesis, layout,
simulation and equivalence, with their versions and steps, are listed in
[tools/README.rst](tools/README.rst).

The specification is [*Cliffside-CTP cluster and sum processor*](doc/plan.rst),
the ports are described in [*Cliffside-CTP interface*](doc/interface.rst), the
hand-off in [*Cliffside-CTP integration notes*](doc/integration.rst), and
[runs/](runs/) holds the run table and a record of each run.
