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

This is release 1.3 of the design, the version that chip integration takes
([*Cliffside-CTP release 1.3*](doc/release_1_3.rst)). It has the function and
the tile of release 1.1 (tag v1.1, [*Cliffside-CTP release
1.1*](doc/release_1_1.rst)), in which a tower is a seed only when its energy
is greater than its tile's threshold, and the block's abstract of release 1.2
(tag v1.2) byte for byte. Its top gates the clocks of the feeder and replay
registers, which earlier releases clocked at every edge, and is synthesized
and laid out again on the same tile (specification, section 18). It is
signed off. A run of `make release` from a clean clone of commit 8102090
(run 2026-12-20-gating), whose code this commit keeps, built release 1.0's
tile, release 1.1's ECO tile, release 1.2's block from its own commit and
the block of release 1.3, gave
SIGNOFF PASS at both levels under the sign-off command's release bars,
passed every check of the project's own, and wrote and read back the
hand-off views, with the block's abstract equal to release 1.2's. The top
now draws 4.41 mW of its own on the workload against 5.96 mW, with 682 hold
buffers and 24,401 placed cells. Nothing is open in `signoff/pending`. The
known weaknesses are listed under Status below.

![The routed block: eight tiles in one row, an SRAM pair at each end](runs/2026-12-20-gating-top-route.png)

The picture shows the routed block of run 2026-12-20-gating, without its
M8 and M9 supply mesh.

## Targets and results

The targets of the requirements and of release 1.3 are compared below with
the figures of the release run. Every figure is from run 2026-12-20-gating,
`make release` from a clean clone of commit 8102090, which built release
1.0's tile, release 1.1's ECO tile, release 1.2's block from its own commit
as the frozen start, and the block of release 1.3. Timing is from sign-off's
extraction, at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV.
"Flat" marks the block timed with each level's netlist and parasitics, tile
registers included.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed | 2026-12-20-gating | 8102090 |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks passed | 2026-12-20-gating | 8102090 |
| Project's own checks | every check passes | MAKE RELEASE PASS: feed points, ECO equivalence, gate and tile-port probes, four-state reset and rule checks, scan shift, flat timing, clock tree, model agreement, pin match, floorplan, block targets, hold buffers, and the hand-off read back with the block models and the abstract compared with release 1.2's | 2026-12-20-gating | 8102090 |
| Top's own power, workload at TT | at most 4.70 mW (specification, section 18.6) | 4.412 mW (release 1.2: 5.964 mW, estimate 4.45 mW) | 2026-12-20-gating | 8102090 |
| Hold buffers, top | at most 1,000 | 682 (release 1.2: 828) | 2026-12-20-gating | 8102090 |
| Placed cells, top | at most 24,700 | 24,401 (release 1.2: 24,350) | 2026-12-20-gating | 8102090 |
| Cell area, top | at most 3,870 um2 | 3,771.0 um2 (release 1.2: 3,830.4 um2) | 2026-12-20-gating | 8102090 |
| Frozen items, block | ports, pins, pin order and outline of release 1.2's block | unchanged, against release 1.2's block rebuilt from commit cc7b6ba | 2026-12-20-gating | 8102090 |
| Block abstract | LEF and pin order equal to release 1.2's | equal byte for byte | 2026-12-20-gating | 8102090 |
| Die area, tile | at most 2,700 um2 (frozen outline) | 2,699.3 um2 (32.886 x 82.080 um) | 2026-12-20-gating | 8102090 |
| Die area, block | at most 41,350 um2 (frozen outline) | 41,340.9 um2 (398.736 x 103.680 um) | 2026-12-20-gating | 8102090 |
| Setup, mode func | core clock 998 ps and ring clock 20 ns, 30 ps uncertainty | tile +44.4 ps, block +20.7 ps, flat +8.3 ps, no failing endpoint | 2026-12-20-gating | 8102090 |
| Hold | 8 ps uncertainty, at SS and FF | tile +10.6 ps, block +2.5 ps, flat +8.8 ps, worst at FF | 2026-12-20-gating | 8102090 |
| Clock gate enables, flat at SS | setup met | feeder word gates +50.1 to +107.1 ps, the other new gates +158.6 to +341.4 ps | 2026-12-20-gating | 8102090 |
| Scan shift | 100 MHz | setup tile +4,724.4 ps, block +4,478.4 ps, flat +4,478.1 ps, and every chain shifted in simulation | 2026-12-20-gating | 8102090 |
| Port delays | 400 ps in, 450 ps out, ring 10 ns | in the constraints of both levels and met in every mode and corner | 2026-12-20-gating | 8102090 |
| Insertion delay | 350 ps tile, 595 ps block | tile 201.0 ps from its pin, block 459.3 ps from the block pin (flat) | 2026-12-20-gating | 8102090 |
| Skew | 80 ps tile, 100 ps block | tile 13.8 ps, block 80.8 ps (flat) | 2026-12-20-gating | 8102090 |
| Tile models, modes func and shift | within 10 ps of flat timing on every path through a tile port | worst 8.5 ps at SS, 5.8 ps at TT, 3.8 ps at FF | 2026-12-20-gating | 8102090 |
| Block models | within 10 ps of the routed block at every port (not a stated target) | worst 5.5 ps at SS, 5.8 ps at TT, 4.7 ps at FF, in both modes | 2026-12-20-gating | 8102090 |
| Pin match | each east pin at its west partner's offset and layer | 44 of 44 | 2026-12-20-gating | 8102090 |
| Outline | tiles in one row, about 4:1 | 3.85 : 1 | 2026-12-20-gating | 8102090 |
| Tile utilization | 58% at RTL freeze | placed cells 58.0% of the core (core 30.726 x 79.920 um) | 2026-12-20-gating | 8102090 |
| Channels between tiles | at most 10 um | 5.130 um | 2026-12-20-gating | 8102090 |
| SLVT share | at most 25% a partition | tile 3.2%, top 10.3% of cells | 2026-12-20-gating | 8102090 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | tile signals on M2 to M5, top on M2 to M7, and routing violations 0 at both levels | 2026-12-20-gating | 8102090 |
| IR drop | 3% a rail (1% tile, 2% top) | tile 0.11%, top 1.07%, together 1.19% (estimate, SRAMs at 4 mW each) | 2026-12-20-gating | 8102090 |
| Latency | at most 72 cycles, the same every crossing | 66 cycles, spread 0 | 2026-12-20-gating | 8102090 |
| Throughput | one crossing per 25 cycles | 25 cycles a crossing, sustained run | 2026-12-20-gating | 8102090 |
| Testbench coverage | lines and branches | 100% at both levels, twelve runs | 2026-12-20-gating | 8102090 |
| Mutants caught | at least 85% of all, 70% of control | tile 28 of 30 and 16 of 20, top 29 of 30 and 16 of 20 | 2026-12-20-gating | 8102090 |
| Tile cells | estimate 22,000 | 7,955 synthesized, 9,170 placed | 2026-12-20-gating | 8102090 |
| Top cells | estimate 17,000 | 18,008 synthesized, 24,401 placed | 2026-12-20-gating | 8102090 |
| Block cells | about 193,000 placed | 97,761 placed (8 x 9,170 and 24,401) | 2026-12-20-gating | 8102090 |

The tiles stay well under their estimate (9,170 placed cells against 22,000 at
K = 6) at every accepted number of clusters, because the estimate assumed a
sorting network that the tile does not need. The design review (DR-10 and
DR-11) gives the reasons, and no logic was added to reach a size.

## Gating

The feeder's and the replay's 1,404 data registers were clocked at every
edge and drew 1.82 mW of release 1.2's 5.96 mW of own power. Release 1.3
puts them behind 20 clock gates (specification, section 18) that open only
at the edges at which each register takes its stage of a crossing: the
feeder word gates at edges 0 to 12 (one a tile), the write-data gates at 1
to 13, the replay word gates at 26 to 38 (one a tile) and the halo gates at
26 to 42. On the sign-off workload, which holds 223 crossings in 11,884
edges, they pass 24.6% and 32.1% of the edges. The top's own power on the
workload at TT is compared below by group, from sign-off's power of each
instance, with the estimate that was made before the layout (run
2026-12-20-gating-estimate). The SRAMs and the tiles are not part of it.

| Group | Release 1.2 (mW) | Estimate (mW) | Release 1.3 (mW) |
|---|---|---|---|
| registers and clock gates | 2.935 | 1.703 | 1.701 |
| clock buffers | 1.799 | 1.508 | 1.522 |
| repair buffers | 0.601 | | 0.595 |
| hold buffers | 0.019 | | 0.015 |
| port and load buffers | 0.153 | | 0.130 |
| other logic | 0.457 | | 0.449 |
| top's own power | 5.964 | 4.45 (4.27 to 4.51) | 4.412 |
| block (`power_mw`) | 40.62 | | 39.06 |

The gated registers alone drew 1.818 mW in release 1.2 and draw 0.564 mW,
against 0.567 mW estimated. The hold buffers of the top are compared below
by the class of their worst path at FF, as `make check-hold-buffers` counts
them on sign-off's netlist and parasitics.

| Class | Release 1.2 | Release 1.3 |
|---|---|---|
| block inputs into the feeder | 616 | 394 |
| tile pins into the median, sums and merge | 43 | 42 |
| register into SRAM pin | 1 | 10 |
| register to register inside the top | 43 | 156 |
| scan inputs and scan hops | 113 | 62 |
| ring | 12 | 18 |
| total | 828 | 682 |

Of the 394 buffers on the block inputs, 172 are delay cells that the top's
hold repair after routing placed (specification, section 14.12), because
behind the word gates the feeder registers sit later against the mean clock
arrival once extracted than on the global routes. The top's registers are
now aimed 20 ps ahead of the tiles' registers (section 14.10), which keeps
the tile outputs' padding where release 1.2 had it but widens the block's
flat skew from 42.3 to 80.8 ps, within the 100 ps target. Release 1.2's
recovery of hold buffers, cells and power is described in [*Cliffside-CTP
release 1.2*](doc/release_1_2.rst).

## Status

Closed:

- the specification with its floorplan, clocking and sign-off plan, the
  interface description and the design review
- the RTL of both levels at full size, frozen at the RTL of commit 71fb8c8
  and changed twice since, for design review findings DR-15 and DR-16 in two
  commits (56c00f7 and e456ea0), and for release 1.3's clock gates in
  commit 480a49c (specification, section 15.6), with the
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
- release 1.2: release 1.1's top was measured by the class of path that
  each hold and repair buffer serves, with the clock arrivals of each group
  and the power by group (run 2026-12-20-recovery-table). The causes were
  fixed in the top's flow and constraints, class by class, after seven
  trials (run 2026-12-20-recovery-trials). The targets were set from that
  table and are held as goals of `signoff/ctp_1_2.toml` (at tag v1.2) and by `make
  check-hold-buffers`. Release 1.1's block is rebuilt by the make of its own
  commit as the frozen start, and the hand-off compares the block's abstract
  with release 1.1's. The plan's review findings are DR-23 to DR-28. `make
  release` of tag v1.1 in a fresh clone after the change passed in 26 min
  55 s, with the same views as release 1.1's release run (run
  2026-12-20-recovery).
- release 1.3: the feeder and replay registers behind 20 clock gates, with
  the power estimated before the layout (run 2026-12-20-gating-estimate) and
  the target set from it, the testbench's gate table and window of crossings
  in flight extended for the new gates, each new gate's enable held open
  caught by the probes and held closed by the testbench, five trial layouts
  (run 2026-12-20-gating-trials), the top's registers aimed ahead of the
  tiles' and a hold repair on the extracted routed top, release 1.2's block
  rebuilt by its own commit as the frozen start, the plan's review findings
  DR-29 to DR-34, and the port arcs' moves from release 1.2 in the
  integration notes, section 5.6. `signoff/ctp.toml` names no layout. `make
  release` of tag v1.2 in a fresh clone after the change passed in
  26 min 49 s (run 2026-12-20-gating).

Nothing stands in `signoff/pending`. From the freeze on, a change to the RTL
needs a reason from a run record, a review finding or a failing test.

The known weaknesses are listed below.

- Eleven mutants survive sign-off's testbench, which watches the block
  ports alone, since none of them changes a block port. Nine break the gate
  table of the specification (section 11) or the tile-port rules of the
  interface, and `make check-probes`, which runs every testbench run with
  probes bound to the clock gate cells and the tiles, fails on each of them.
  These are clock-gate enables stuck open (tile 6, 92, 100 and 102, top 30,
  97 and 101), the feeder's `tw_valid` held high in a crossing's idle slots
  (top 95), and the handshake's first load decoded without its state (top
  100). Top 97, the feeder word gates' enable held open, is new in release
  1.3, and the probes fail on it in all 11 runs. The probes run on the RTL
  only, because sign-off's bench may not bind into the design and its
  netlist runs flatten the gate cells. Mutants are numbered as in the
  block's 1.3 configuration.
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
  extraction, which sets most of their 8.5 ps difference from flat timing at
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
  through them, the block's power (39.06 mW on the workload at TT) and its
  drop are estimates, and DRC and LVS take them as their LEF pins. The
  integrator must supply their layout.
- ASAP7 has no LVS deck, so sign-off's LVS traces the GDS's metal and vias
  to the cells' pins and extracts no device. At the block, the DRC deck ran
  on 88 of the die's 440 windows, and markers in the 16 rules that stock
  blocks also break are not judged.
- Sign-off's check of the netlists against the RTL rests 267 of 19,187
  compare points at the block (115 of 5,589 at the tile) on 20,000 random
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
- Release 1.3 moves the block's port arcs, although its abstract is that of
  release 1.2. The feeder word gates' enables add setup endpoints behind
  `in_valid` and `in_first`, whose setup arcs rise by up to 48.9 ps at SS,
  the tower inputs' arcs move by -100.6 to +86.1 ps at SS with the new hold
  padding, and the ring's `ring_dout` clock-to-output arcs by up to 515 ps at
  SS, within its 10 ns budget. A chip closed on release 1.2 must time its
  interface again with release 1.3's models (integration notes, section
  5.6). The port arcs of release 1.2 were read from the hand-off views of
  its release run (run 2026-12-20-recovery).
- The top's registers are aimed 20 ps ahead of the tiles' registers, which
  widens the block's flat skew to 80.8 ps against the 100 ps target (42.3 ps
  in release 1.2). Setup keeps less margin than in release 1.2: +20.7 ps in
  the block and +8.3 ps flat, the latter on a path of tile 7's scan chain
  into `scan_out[38]` in mode func.
- The layout constraints keep the tower inputs' budget 55 ps tighter than
  sign-off's for flat timing, the gap between the mean clock arrival over
  every register and that over the top's own in run 2026-12-20-handshake.
  That gap is about 32 ps in release 1.3 (mid-point arrivals at SS, run
  2026-12-20-gating), so the tower inputs' setup is over-constrained by
  about 23 ps. The feeder word gates' enables, the tightest of these paths,
  keep +50.1 ps in flat timing at SS.
- The top's hold is repaired on the global routes and then on the extracted
  routed top, whose extraction read hold within 1.1 ps of sign-off's in the
  middle on trial B of run 2026-12-20-gating-trials, with 3 ps over
  sign-off's uncertainty. The repair after routing aims at 1 ps of slack
  under those constraints, which left +2.5 ps at FF at sign-off. An
  extraction that agrees less well with sign-off's can leave misses that
  only sign-off shows.
- The hold repairs take the delay cells HB1xp67 to HB4xp67, which the
  platform bars with every fractional-drive cell. Sign-off's electrical
  checks pass on them.
- The top's own power of 4.41 mW is that of the sign-off workload, which
  holds 223 crossings in 11,884 edges, so each gate passes about a quarter of
  the edges. In steady traffic, one crossing every 25 edges, the estimate is
  5.06 mW (run 2026-12-20-gating-estimate).
- Outside their edges the gated registers keep stale values, which the
  tiles and the SRAMs never sample (interface, section 3). That rests on the
  testbench and the probes. A sequential equivalence of the block's RTL against release 1.2's at the block ports was tried and not decided, so it is not part of `make signoff`. With the tiles cut out the check fails for a core reset that comes while `in_valid` is high outside a crossing, because release 1.2 loads that word and a tile takes it in reset, so the tiles' registers differ for a few cycles, and a proof with the tiles and SRAMs on both sides did not fit. With the reset at power-up only, a proof of the signals that the tiles and SRAMs sample passed (run 2026-12-20-gating, section 7).
- `checks/power_groups.py`, which made the power estimate from release
  1.2's report, stops on release 1.3's, because one gated register's cell
  has too few registers of its kind for its energy fit. The release run's
  figures by group were read with its grouping alone (run
  2026-12-20-gating, section 9).
- Trials D and E of run 2026-12-20-gating-trials ran in scratch copies with
  the flow's stages called directly, and only B and D were timed by
  sign-off. The taken flow was then built by make and gave the same layout as
  trial D.

## Running

`make ci` runs the checks of every landing and ends with a pass count. It
covers the model's self-tests, the function checks at both levels (testbench,
coverage and mutants) for release 1.0 and, on the patched copy, for release
1.1 with the copy's self-tests, the rule check, the four-state reset check
and the gate and tile-port probes of both releases, the tile through global
placement with its equivalence, layout, floorplan and early sign-off checks,
then the tile routed to the timing views that the top is synthesized against,
and the top's early sign-off. `.ci/run` calls it, and it took 15 min 36 s in a
clean clone of commit 8102090 with an empty HOME (14 checks passed, beside a `make signoff` on the same
machine), against
the 20 minutes aimed at. `make signoff` rebuilds every level from a clean
checkout to GDS: release 1.0's tile, the ECO tile of release 1.1, the block
of release 1.3 and, from release 1.2's own commit in `build/release_1_2` and
on the tiles built here, the block that is its frozen start. It runs the
sign-off command with the tile's 1.1 configuration and the block's 1.3
configuration and the project's own checks, outside CI. It took
30 min 32 s in a clean clone of commit 8102090. `make handoff` then writes
the hand-off views into `build/handoff` and compares the block's abstract
with release 1.2's. `make release` does both, with the sign-off command's
release bars, in one verdict. `make release` at tags v1.0, v1.1 and v1.2
builds and signs off those releases.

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
