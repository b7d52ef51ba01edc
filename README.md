<!-- =========================================================================
     README.md : Cliffside-CTP at a glance
     ========================================================================= -->

# Cliffside-CTP

Cliffside-CTP is the cluster and energy-sum core of a Level-1 calorimeter
trigger chip. Each bunch crossing it takes a 24 x 24 tower region with a
one-tower halo as 13 input words, calibrates the towers, subtracts a pile-up
estimate from the median of 48 region sums, finds 3 x 3 clusters around local
maxima, and returns the best eight clusters with ΣET, Ex and Ey as four result
words. It accepts one crossing every 25 cycles of its 998 ps clock, with a
fixed latency. Gains, thresholds and coefficients are loaded through a byte
ring on its own 50 MHz clock. The design is built on ASAP7 as eight identical
hardened tiles in one row and a top level with the feeder, four replay SRAMs,
the median, the merge and the sums.

This is release 1.1 of the design, the version that chip integration takes
([*Cliffside-CTP release 1.1*](doc/release_1_1.rst)). A tower is a seed only
when its energy is greater than its tile's threshold, where release 1.0 (tag
v1.0, [*Cliffside-CTP release 1.0*](doc/release.rst)) also took a tower at the
threshold. Release 1.1 was made as an ECO on the routed tile of release 1.0:
six AND2 cells in each tile, no cell moved, and the block's own layout
unchanged (specification, section 16). It is signed off. A run of `make
release` from a clean checkout of commit 19131b2 (run 2026-12-20-eco) built
release 1.0 and then the ECO, gave SIGNOFF PASS at both levels with their 1.1
configurations under the sign-off command's release bars, with the frozen
outlines and the ECO's targets as goals, passed every check of the project's
own, and wrote and read back the hand-off views. The same run of commit
4e2e97c, whose code is that of the release, gave the same figures. Nothing is open in
`signoff/pending`. The known weaknesses are listed under Status below.

![The routed block: eight tiles in one row, an SRAM pair at each end](runs/2026-12-20-release-top-route.png)

The picture shows the routed block of run 2026-12-20-release, without its M8
and M9 supply mesh. The ECO left the block's layout as it is, and the run
record of run 2026-12-20-eco shows the ECO tile with its six new cells
marked.

## Targets and results

The targets of the requirements and of the ECO are compared below with the
figures of the release run. Every figure is from run 2026-12-20-eco, which
built commit 19131b2 from a clean checkout: release 1.0 on the RTL of commit
e456ea0, then the ECO with the patch of that commit.
Timing is from sign-off's extraction, at SS (0.63 V, 100 C) for setup and at
FF for hold, with 5% OCV. "Flat" marks the block timed with each level's
netlist and parasitics, tile registers included.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed | 2026-12-20-eco | 19131b2 |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks passed | 2026-12-20-eco | 19131b2 |
| Project's own checks | every check passes | MAKE RELEASE PASS: feed points, ECO equivalence, gate and tile-port probes, four-state reset and rule checks on 1.1, scan shift, flat timing, clock tree, model agreement, pin match, floorplan, block targets, and the hand-off read back with the block models | 2026-12-20-eco | 19131b2 |
| ECO cells added | tile 6, block 0 (specification, section 16.4) | tile 6, block 0 | 2026-12-20-eco | 19131b2 |
| ECO cells removed, resized, moved | 0 at both levels | 0 at both levels | 2026-12-20-eco | 19131b2 |
| ECO nets rerouted | tile 18, block 0 | tile 18, block 0 | 2026-12-20-eco | 19131b2 |
| ECO frozen items | tile pins, pin order, outline, clock tree, placement; block netlist, placement, clock tree, pins, outline, layers M1 to M9 | 0 changes at both levels | 2026-12-20-eco | 19131b2 |
| ECO equivalence | routed ECO tile equal to the patched RTL | proved | 2026-12-20-eco | 19131b2 |
| Die area, tile | at most 2,700 um2 (frozen outline) | 2,699.3 um2 (32.886 x 82.080 um), goal passed | 2026-12-20-eco | 19131b2 |
| Die area, block | at most 41,350 um2 (frozen outline) | 41,340.9 um2 (398.736 x 103.680 um), goal passed | 2026-12-20-eco | 19131b2 |
| Setup, mode func | core clock 998 ps and ring clock 20 ns, 30 ps uncertainty | tile +44.4 ps, block +26.3 ps, flat +18.7 ps, no failing endpoint | 2026-12-20-eco | 19131b2 |
| Hold | 8 ps uncertainty, at SS and FF | tile +10.6 ps, block +9.7 ps, flat +6.1 ps, worst at FF | 2026-12-20-eco | 19131b2 |
| Scan shift | 100 MHz | setup tile +4,724.4 ps, block +4,545.0 ps (recovery), flat +4,512.2 ps, and all 48 chains (19,752 flops) shifted in simulation | 2026-12-20-eco | 19131b2 |
| Port delays | 400 ps in, 450 ps out, ring 10 ns | in the constraints of both levels and met in every mode and corner | 2026-12-20-eco | 19131b2 |
| Insertion delay | 350 ps tile, 595 ps block | tile 200.9 ps from its pin, block 480.1 ps from the block pin (flat) | 2026-12-20-eco | 19131b2 |
| Skew | 80 ps tile, 100 ps block | tile 13.8 ps, block 70.9 ps (flat) | 2026-12-20-eco | 19131b2 |
| Tile models, mode func | within 10 ps of flat timing on every path through a tile port | worst 8.6 ps at SS, 5.8 ps at TT, 3.8 ps at FF | 2026-12-20-eco | 19131b2 |
| Tile models, mode shift | within 10 ps of flat timing on every path through a tile port | worst 8.6 ps at SS, 5.8 ps at TT, 3.8 ps at FF | 2026-12-20-eco | 19131b2 |
| Block models | within 10 ps of the routed block at every port (not a stated target) | worst 6.5 ps at SS, 5.8 ps at TT, 4.3 ps at FF, in both modes | 2026-12-20-eco | 19131b2 |
| Pin match | each east pin at its west partner's offset and layer | 44 of 44 | 2026-12-20-eco | 19131b2 |
| Outline | tiles in one row, about 4:1 | 3.85 : 1 | 2026-12-20-eco | 19131b2 |
| Tile utilization | 58% at RTL freeze | placed cells 58.0% of the core (core 30.726 x 79.920 um) | 2026-12-20-eco | 19131b2 |
| Channels between tiles | at most 10 um | 5.130 um | 2026-12-20-eco | 19131b2 |
| SLVT share | at most 25% a partition | tile 3.2%, top 9.4% of cells | 2026-12-20-eco | 19131b2 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | tile signals on M2 to M5, top on M2 to M7, and routing violations 0 at both levels | 2026-12-20-eco | 19131b2 |
| IR drop | 3% a rail (1% tile, 2% top) | tile 0.11%, top 1.09%, together 1.20% (estimate, SRAMs at 4 mW each) | 2026-12-20-eco | 19131b2 |
| Latency | at most 72 cycles, the same every crossing | 66 cycles, spread 0 | 2026-12-20-eco | 19131b2 |
| Throughput | one crossing per 25 cycles | 25 cycles a crossing, sustained run | 2026-12-20-eco | 19131b2 |
| Testbench coverage | lines and branches | 100% at both levels, twelve runs | 2026-12-20-eco | 19131b2 |
| Mutants caught | at least 85% of all, 70% of control | tile 28 of 30 and 16 of 20, top 29 of 30 and 17 of 20 | 2026-12-20-eco | 19131b2 |
| Tile cells | estimate 22,000 | 7,955 synthesized from the patched RTL, 9,170 placed | 2026-12-20-eco | 19131b2 |
| Top cells | estimate 17,000 | 17,975 synthesized, 27,595 placed | 2026-12-20-eco | 19131b2 |
| Block cells | about 193,000 placed | 100,955 placed (8 x 9,170 and 27,595) | 2026-12-20-eco | 19131b2 |

The tiles stay well under their estimate (9,170 placed cells against 22,000 at
K = 6) at every accepted number of clusters, because the estimate assumed a
sorting network that the tile does not need. The design review (DR-10 and
DR-11) gives the reasons, and no logic was added to reach a size.

## Status

Closed:

- the specification with its floorplan, clocking and sign-off plan, the
  interface description and the design review
- the RTL of both levels at full size, frozen at the RTL of commit 71fb8c8
  and changed once since, for design review findings DR-15 and DR-16, in two
  commits (56c00f7 and e456ea0, specification, section 15.6), with the
  reference model, its cases and the self-checking testbench, whose eleven
  runs pass at both levels on the RTL of release 1.0, and twelve on that of
  release 1.1
- the cases of a second review of the plan (design review, DR-14 to DR-17)
- the frozen outlines as goals of the limits, passed at both levels
- both levels from a clean checkout to GDS by `make signoff` (run
  2026-12-20-closure) and by `make release`, with SIGNOFF PASS at both levels
  and every project check passing: the drop's feed points, scan shift through
  every chain, the clock gate and tile-port probes, flat timing in both modes,
  insertion and skew, the tile models against flat timing in both modes, the
  pin match, the floorplan and the block targets
- the hand-off views of both levels (GDS, LEF, Liberty at three corners,
  netlist, SPEF and SDC of both modes, pin order), which `make handoff`
  writes from the signed-off layouts and reads back, with the block's own
  models held to the routed block, as described in the integration notes
  ([*Cliffside-CTP integration notes*](doc/integration.rst))
- release 1.0: `make release` from a clean checkout, with both levels under
  the sign-off command's release bars and the hand-off in one verdict, its
  contents, checks and estimates in the release notes
  ([*Cliffside-CTP release 1.0*](doc/release.rst)), and the integrator's duties and the
  configuration loader's rules in the integration notes
- release 1.1: the strict seed threshold as one patch of the RTL, model,
  cases and testbench (`eco/seed_strict.patch`) on the frozen sources, made
  as a scripted ECO on the routed tile of release 1.0 (six AND2 cells a tile,
  proved equal to the patched RTL), with a sign-off configuration of each
  level that holds the frozen items and the ECO's targets as goals, a rule
  check that each release's testbench fails on the other's RTL, the 1.1
  function checks in CI, the ECO plan's review findings DR-18 to DR-22, and
  the views that changed in the integration notes, section 2.5
  ([*Cliffside-CTP release 1.1*](doc/release_1_1.rst))

Nothing stands in `signoff/pending`. From the freeze on, a change to the RTL
needs a reason from a run record, a review finding or a failing test.

The known weaknesses are listed below.

- Ten mutants survive sign-off's testbench, which watches the block ports
  alone, since none of them changes a block port. Eight break the gate table
  of the specification (section 11) or the tile-port rules of the interface,
  and `make check-probes`, which runs every testbench run with probes bound
  to the clock gate cells and the tiles, fails on each of them. These are
  clock-gate enables stuck open (tile 6, 92, 100 and 102, top 29 and 99),
  the feeder's `tw_valid` held high in a crossing's idle slots (top 95), and
  the handshake's first load decoded without its state (top 98). The probes
  run on the RTL only, because sign-off's bench may not bind into the design
  and its netlist runs flatten the gate cells. In run 2026-12-20-eco the top's
  draw holds one more mutant, on the patched compare, which is caught, so the
  top's survivor 29 is numbered 30 there. The survivors are the same mutants
  in both releases.
- No test can catch the lost resets of the pass-two valid flags
  `product_valid` and `window_valid` (tile 27 and 97). The tile's reset lasts
  at least two edges and each flag takes the stage before it, which the first
  reset edge clears, so both flags are clear after the second edge whatever
  their own reset does. The run `core_reset` tries one-cycle resets at every
  odd edge of pass two.
- A core reset that comes while the core still owes the second load of an
  update whose request has already fallen (after a ring reset or an early
  fall of `ring_update`) drops that load, and the two table sets differ until
  the loader repeats the update (specification, section 12.2).
- In each testbench run, a crossing that runs before the first tables are
  taken is not checked, since the tables have no reset.
- The tile's timing models are written on the layout session's own
  extraction, which sets most of their 8.6 ps difference from flat timing at
  SS, against the 10 ps bound.
- The block models' reset pins are listed but not judged, because their 5 ns
  bound ignores the clock latency that the models' setup arcs hold.
- The scan shift simulation has no delays, so shift timing rests on flat
  timing in mode shift.
- The ring clock's insertion and skew are measured but not judged, since the
  specification sets none.
- The drop check adds the worst rail of each level, which bounds the sum of
  the drops on any rail but is not that sum.
- The SRAMs have a typical-only timing view and no layout, so every path
  through them, the block's power (40.82 mW on the workload at TT) and its
  drop are estimates, and DRC and LVS take them as their LEF pins. The
  integrator must supply their layout.
- ASAP7 has no LVS deck, so sign-off's LVS traces the GDS's metal and vias
  to the cells' pins and extracts no device. At the block, the DRC deck ran
  on 88 of the die's 440 windows, and markers in the 15 rules that stock
  blocks also break are not judged.
- Sign-off's check of the netlists against the RTL rests 266 of 19,187
  compare points at the block (79 of 5,589 at the tile) on 20,000 random
  cycles instead of a proof.
- The cell counts are far under the estimates (design review, DR-11).
- The ECO's patch search compares registers by random simulation, so it only
  proposes the edits. The proofs after the ECO decide.
- Under release 1.1 tile 6 never seeds in the directed case, whose tables
  give it a threshold of 511, so the ties of 511 towers in its tile list are
  checked only by other crossings. The random cases never put an energy of
  exactly 511 on a threshold of 511, which rests on case `thresholds`.
- The ECO's incremental global route reports no overflow figure. The
  router's own check and sign-off's routing check found no violation.

## Running

`make ci` runs the checks of every landing and ends with a pass count. It
covers the model's self-tests, the function checks at both levels (testbench,
coverage and mutants) for release 1.0 and, on the patched copy, for release
1.1 with the copy's self-tests, the rule check, the four-state reset check
and the gate and tile-port probes of both releases, the tile through global
placement with its equivalence, layout, floorplan and early sign-off checks,
then the tile routed to the timing views that the top is synthesized against,
and the top's early sign-off. `.ci/run` calls it, and it took 10 min 56 s in a clean clone of commit 8424435 with an empty HOME (14 checks passed), against
the 20 minutes aimed at. `make signoff` rebuilds every level from a clean
checkout to GDS, release 1.0 first and then the ECO of release 1.1, and runs
the sign-off command with the 1.1 configurations and the project's own
checks, outside CI, and `make handoff` then writes the hand-off views into
`build/handoff`. `make release` does both, with the sign-off command's
release bars, in one verdict. `make signoff` at tag v1.0 signs off release
1.0.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, KLayout with its
Python module, ImageMagick, Python 3.11 or later, and git, patch and rsync,
with which make builds the patched copy of release 1.1. The tools that run
synthesis, layout, simulation and equivalence, with their versions and the
steps that each runs, are listed in [tools/README.rst](tools/README.rst).

The specification is [*Cliffside-CTP cluster and sum processor*](doc/plan.rst),
the ports and handshake are described in [*Cliffside-CTP
interface*](doc/interface.rst), the hand-off in [*Cliffside-CTP integration
notes*](doc/integration.rst), and [runs/](runs/) holds the run
table and a record of each run.
