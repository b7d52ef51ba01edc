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

This is release 1.5, which chip integration takes ([*Cliffside-CTP release
1.5*](doc/release_1_5.rst)). A crossing whose result word 0 carries the input
error flag now reports every cluster slot with its valid bit low. The change
is made in metal and vias alone, on release 1.4's routed block with three of
its spares, and changes only the M1 to M4 and V1 to V3 masks of the block's
top cell. Release 1.4's tile, abstracts, pin orders and constraints stand. It
is signed off: `make release` from a clean clone of commit 12d64b7 (run
2026-12-21-flag) gave SIGNOFF PASS for the tile and the block under the
sign-off command's release bars, together with the 1.3 and 1.4 block
configurations, and passed every check of the project's own.

![The routed block: eight tiles in one row, an SRAM pair at each end](runs/2026-12-21-flag-top-route.png)

The picture shows the routed block of run 2026-12-21-flag, without its M8
and M9 supply mesh. The change's wires and spares are marked in
[runs/2026-12-21-flag-route.png](runs/2026-12-21-flag-route.png), and the
gate beside its register in
[runs/2026-12-21-flag-close.png](runs/2026-12-21-flag-close.png).

## Targets and results

The targets are compared below with the figures of the release run, `make
release` of commit 12d64b7 from a clean clone. Setup is timed at SS (0.63 V,
100 C) and hold at FF, on sign-off's extraction with 5% OCV. "Flat" marks
the block timed with both levels' netlists and parasitics.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed | 2026-12-21-flag | 12d64b7 |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks passed (1.5 configuration); the 1.3 and 1.4 configurations pass in the same run | 2026-12-21-flag | 12d64b7 |
| Project's own checks | every check passes | MAKE RELEASE PASS, every check passed and the hand-off read back (release 1.5, section 5) | 2026-12-21-flag | 12d64b7 |
| Flagged crossings | every cluster slot of a crossing with the input error flag has its valid bit low (specification, section 20.1) | the testbench passes on the RTL and the final netlist, with new errors-run steps; 7 of 7 mutants of the gate caught; the block proved equal to the patched RTL | 2026-12-21-flag | 12d64b7 |
| Spare groups | 12 in the tile, at least 24 in the top (specification, section 19) | 12 in the tile, 31 in the top; 3 of the top's spares used by release 1.5, their groups keeping every other cell | 2026-12-21-flag | 12d64b7 |
| Reach of the spare groups | every functional cell within 20 um of a group's centre, each group within a 5 um box | farthest cell 12.2 um in the tile, 19.0 um in the top, the used spares counted as functional; largest box 4.9 x 3.2 um | 2026-12-21-flag | 12d64b7 |
| Frozen items, block | base layers, placement, clock tree, ports, pins, pin order and outline of release 1.4's block, and M5 to M9 with V4 to V9 (specification, section 20.5) | kept: 0 cells added, removed, moved or resized, 8 nets rerouted (at most 10), their wires on M1 to M4 and V1 to V3 | 2026-12-21-flag | 12d64b7 |
| Abstracts | block LEF and pin order equal to release 1.4's | equal byte for byte; the tile's views are release 1.4's | 2026-12-21-flag | 12d64b7 |
| Masks changed | M1 to M4 and V1 to V3 at most | M1, V1, M2, V2, M3, V3 and M4 of the block's top cell; every other layer and cell equal to release 1.4's | 2026-12-21-flag | 12d64b7 |
| Port arcs of the block models | within 1 ps of release 1.4's | 0.4, 0.2, 0.2 ps at SS, TT, FF | 2026-12-21-flag | 12d64b7 |
| Top's own power, workload at TT | within 0.02 mW of release 1.4's 4.4125 mW | 4.4128 mW | 2026-12-21-flag | 12d64b7 |
| Hold buffers, top | 682 | 682 | 2026-12-21-flag | 12d64b7 |
| Placed cells | release 1.4's | tile 9,350, top 24,871 | 2026-12-21-flag | 12d64b7 |
| Cell area, top | at most 3,870 um2 | 3,814.2 um2 (release 1.3: 3,771.0 um2) | 2026-12-21-flag | 12d64b7 |
| Die area, tile | at most 2,700 um2 (frozen outline) | 2,699.3 um2 (32.886 x 82.080 um) | 2026-12-21-flag | 12d64b7 |
| Die area, block | at most 41,350 um2 (frozen outline) | 41,340.9 um2 (398.736 x 103.680 um) | 2026-12-21-flag | 12d64b7 |
| Setup, mode func | core clock 998 ps and ring clock 20 ns, 30 ps uncertainty; no worse than release 1.4 by more than 1 ps | tile +44.4 ps, block +20.7 ps, flat +8.4 ps, no failing endpoint | 2026-12-21-flag | 12d64b7 |
| Hold | 8 ps uncertainty, at SS and FF; as setup | tile +10.6 ps, block +3.3 ps, flat +8.8 ps, worst at FF | 2026-12-21-flag | 12d64b7 |
| Clock gate enables, flat at SS | setup met | feeder word gates +49.9 to +106.8 ps, the other gates +158.5 to +341.4 ps | 2026-12-21-flag | 12d64b7 |
| Scan shift | 100 MHz | setup tile +4,724.4 ps, block +4,478.4 ps, flat +4,478.1 ps, and every chain shifted in simulation | 2026-12-21-flag | 12d64b7 |
| Port delays | 400 ps in, 450 ps out, ring 10 ns | in the constraints of both levels and met in every mode and corner | 2026-12-21-flag | 12d64b7 |
| Insertion delay | 350 ps tile, 595 ps block | tile 201.0 ps from its pin, block 459.3 ps from the block pin (flat) | 2026-12-21-flag | 12d64b7 |
| Skew | 80 ps tile, 100 ps block | tile 13.8 ps, block 80.8 ps (flat) | 2026-12-21-flag | 12d64b7 |
| Tile models, modes func and shift | within 10 ps of flat timing on every path through a tile port | worst 8.5 ps at SS, 5.8 ps at TT, 3.8 ps at FF | 2026-12-21-flag | 12d64b7 |
| Block models | within 10 ps of the routed block at every port (not a stated target) | worst 5.5 ps at SS, 5.8 ps at TT, 4.7 ps at FF, in both modes | 2026-12-21-flag | 12d64b7 |
| Pin match | each east pin at its west partner's offset and layer | 44 of 44 | 2026-12-21-flag | 12d64b7 |
| Outline | tiles in one row, about 4:1 | 3.85 : 1 | 2026-12-21-flag | 12d64b7 |
| Tile utilization | 58% at RTL freeze, within the floorplan check's one point | 58.7% with the spares, 58.0% of the frozen cells (core 30.726 x 79.920 um) | 2026-12-21-flag | 12d64b7 |
| Channels between tiles | at most 10 um | 5.130 um | 2026-12-21-flag | 12d64b7 |
| SLVT share | at most 25% a partition | tile 3.1%, top 10.1% of cells | 2026-12-21-flag | 12d64b7 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | tile signals on M2 to M5, top on M2 to M7, and routing violations 0 at both levels | 2026-12-21-flag | 12d64b7 |
| IR drop | 3% a rail (1% tile, 2% top) | tile 0.11%, top 1.07%, together 1.19% (estimate, SRAMs at 4 mW each) | 2026-12-21-flag | 12d64b7 |
| Latency | at most 72 cycles, the same every crossing | 66 cycles, spread 0 | 2026-12-21-flag | 12d64b7 |
| Throughput | one crossing per 25 cycles | 25 cycles a crossing, sustained run | 2026-12-21-flag | 12d64b7 |
| Testbench coverage | lines and branches | 100% at both levels, twelve runs | 2026-12-21-flag | 12d64b7 |
| Mutants caught | at least 85% of all, 70% of control | tile 28 of 30 and 16 of 20, top 29 of 30 and 16 of 20 | 2026-12-21-flag | 12d64b7 |
| Tile cells | estimate 22,000 | 7,955 synthesized, 9,350 placed with the spares | 2026-12-21-flag | 12d64b7 |
| Top cells | estimate 17,000 | 18,007 synthesized from release 1.5's RTL, 24,871 placed with the spares | 2026-12-21-flag | 12d64b7 |
| Block cells | about 193,000 placed | 99,671 placed (8 x 9,350 and 24,871) | 2026-12-21-flag | 12d64b7 |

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
RTL (specification, section 19), and release 1.5 changes the function on
three of them in metal alone (section 20). Each release has its note:
[1.0](doc/release.rst), [1.1](doc/release_1_1.rst) (strict seed threshold as
an ECO), [1.2](doc/release_1_2.rst) (fewer hold buffers in the top),
[1.3](doc/release_1_3.rst) (clock gates), [1.4](doc/release_1_4.rst)
(spare groups) and [1.5](doc/release_1_5.rst) (no clusters from a flagged
crossing).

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
- Release 1.5 takes the inverted flag from the hold buffer on a scan hop, the
  only net of the flag routed on M1 to M4 alone, and its gate costs the
  winner's valid path 42.1 ps of its 89.0 ps (release 1.5, section 7).
- Sign-off counts release 1.5's eight rerouted nets but not which wires
  moved, and the three trials of its stage ran outside make
  ([runs/2026-12-21-flag-trials.rst](runs/2026-12-21-flag-trials.rst)).

## Running

`make ci` runs the checks of every landing and ends with a pass count: the
model's self-tests, the function checks at both levels for release 1.0, the
tile's on release 1.1's patched copy and the block's on release 1.5's, which
holds release 1.1's change too, the rule, reset and probe checks, the
mutants of release 1.5's gate, the tile through global placement with its
equivalence and early sign-off, and the top's early sign-off on the routed
tile's views. `.ci/run` calls it, and it took 13 min 8 s on commit 12d64b7,
against the 20 minutes aimed at.

`make signoff` rebuilds every level from a clean checkout to GDS (release
1.0's tile, release 1.1's ECO tile, release 1.2's block from its own commit,
release 1.3's block, both levels with spare groups, and release 1.5's
change) and runs the sign-off command with the tile's 1.1 and 1.4
configurations and the block's 1.3, 1.4 and 1.5 configurations, and the
project's own checks, outside CI. `make handoff` writes the hand-off views
into `build/handoff`, and `make release` does both under the release bars in
one verdict, also at tags v1.0 to v1.4. On commit 12d64b7 `make release`
took 56 min 40 s and `make signoff` 54 min 59 s, and `make release` of tag
v1.4 after the change passed in 23 min 41 s. Only SIGNOFF PASS at every level
counts as signed off.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout with its
Python module, ImageMagick, Python 3.11 or later, and git, patch and rsync
for the patched copies of releases 1.1 and 1.5. The tools that run synthesis, layout,
simulation and equivalence, with their versions and steps, are listed in
[tools/README.rst](tools/README.rst).

The specification is [*Cliffside-CTP cluster and sum processor*](doc/plan.rst),
the ports are described in [*Cliffside-CTP interface*](doc/interface.rst), the
hand-off in [*Cliffside-CTP integration notes*](doc/integration.rst), and
[runs/](runs/) holds the run table and a record of each run.
