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

This is release 1.2 of the design, the version that chip integration takes
([*Cliffside-CTP release 1.2*](doc/release_1_2.rst)). It has the function and
the tile of release 1.1 (tag v1.1, [*Cliffside-CTP release
1.1*](doc/release_1_1.rst)), in which a tower is a seed only when its energy
is greater than its tile's threshold, and the block's abstract of release 1.1
byte for byte. Its top is laid out again from the same RTL and netlist to
recover the top's hold buffers, area and power (specification, section 17).
It is signed off. A run of `make release` from a clean clone of commit
2c64756 (run 2026-12-20-recovery) built release 1.0's tile, release 1.1's
ECO tile, release 1.1's block from its own commit and the block of release
1.2, gave SIGNOFF PASS at both levels under the sign-off command's release
bars, passed every check of the project's own, and wrote and read back the
hand-off views, with the block's abstract equal to release 1.1's. The top
now holds 828 hold buffers against 3,913, 24,350 placed cells against
27,595, and draws 5.96 mW of its own against 6.16 mW. Nothing is open in
`signoff/pending`. The same run of commit f754fc7, whose code differs only
in comments and one unused line, gave the same figures. The known
weaknesses are listed under Status below.

![The routed block: eight tiles in one row, an SRAM pair at each end](runs/2026-12-20-recovery-top-route.png)

The picture shows the routed block of run 2026-12-20-recovery, without its
M8 and M9 supply mesh.

## Targets and results

The targets of the requirements and of release 1.2 are compared below with
the figures of the release run. Every figure is from run 2026-12-20-recovery,
`make release` from a clean clone of commit 2c64756, which built release
1.0's tile, release 1.1's ECO tile, release 1.1's block from its own commit
as the frozen start, and the block of release 1.2. Timing is from sign-off's
extraction, at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV.
"Flat" marks the block timed with each level's netlist and parasitics, tile
registers included.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed | 2026-12-20-recovery | 2c64756 |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks passed | 2026-12-20-recovery | 2c64756 |
| Project's own checks | every check passes | MAKE RELEASE PASS: feed points, ECO equivalence, gate and tile-port probes, four-state reset and rule checks, scan shift, flat timing, clock tree, model agreement, pin match, floorplan, block targets, hold buffers, and the hand-off read back with the block models and the abstract compared with release 1.1's | 2026-12-20-recovery | 2c64756 |
| Hold buffers, top | at most 1,000 (specification, section 17.5) | 828 (release 1.1: 3,913) | 2026-12-20-recovery | 2c64756 |
| Placed cells, top | at most 24,700 | 24,350 (release 1.1: 27,595) | 2026-12-20-recovery | 2c64756 |
| Cell area, top | at most 3,870 um2 | 3,830.4 um2 (release 1.1: 4,087.1 um2) | 2026-12-20-recovery | 2c64756 |
| Top's own power, workload at TT | at most 6.03 mW | 5.964 mW (release 1.1: 6.158 mW) | 2026-12-20-recovery | 2c64756 |
| Frozen items, block | ports, pins, pin order and outline of release 1.1's block | unchanged, against release 1.1's block rebuilt from commit 620a78a | 2026-12-20-recovery | 2c64756 |
| Block abstract | LEF and pin order equal to release 1.1's | equal byte for byte | 2026-12-20-recovery | 2c64756 |
| Die area, tile | at most 2,700 um2 (frozen outline) | 2,699.3 um2 (32.886 x 82.080 um) | 2026-12-20-recovery | 2c64756 |
| Die area, block | at most 41,350 um2 (frozen outline) | 41,340.9 um2 (398.736 x 103.680 um) | 2026-12-20-recovery | 2c64756 |
| Setup, mode func | core clock 998 ps and ring clock 20 ns, 30 ps uncertainty | tile +44.4 ps, block +57.1 ps, flat +44.1 ps, no failing endpoint | 2026-12-20-recovery | 2c64756 |
| Hold | 8 ps uncertainty, at SS and FF | tile +10.6 ps, block +7.5 ps, flat +3.6 ps, worst at FF | 2026-12-20-recovery | 2c64756 |
| Scan shift | 100 MHz | setup tile +4,724.4 ps, block +4,467.8 ps, flat +4,422.5 ps, and every chain shifted in simulation | 2026-12-20-recovery | 2c64756 |
| Port delays | 400 ps in, 450 ps out, ring 10 ns | in the constraints of both levels and met in every mode and corner | 2026-12-20-recovery | 2c64756 |
| Insertion delay | 350 ps tile, 595 ps block | tile 201.3 ps from its pin, block 450.4 ps from the block pin (flat) | 2026-12-20-recovery | 2c64756 |
| Skew | 80 ps tile, 100 ps block | tile 13.8 ps, block 42.3 ps (flat) | 2026-12-20-recovery | 2c64756 |
| Tile models, modes func and shift | within 10 ps of flat timing on every path through a tile port | worst 8.7 ps at SS, 6.0 ps at TT, 3.9 ps at FF | 2026-12-20-recovery | 2c64756 |
| Block models | within 10 ps of the routed block at every port (not a stated target) | worst 3.6 ps at SS, 3.9 ps at TT, 3.7 ps at FF, in both modes | 2026-12-20-recovery | 2c64756 |
| Pin match | each east pin at its west partner's offset and layer | 44 of 44 | 2026-12-20-recovery | 2c64756 |
| Outline | tiles in one row, about 4:1 | 3.85 : 1 | 2026-12-20-recovery | 2c64756 |
| Tile utilization | 58% at RTL freeze | placed cells 58.0% of the core (core 30.726 x 79.920 um) | 2026-12-20-recovery | 2c64756 |
| Channels between tiles | at most 10 um | 5.130 um | 2026-12-20-recovery | 2c64756 |
| SLVT share | at most 25% a partition | tile 3.2%, top 7.4% of cells | 2026-12-20-recovery | 2c64756 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | tile signals on M2 to M5, top on M2 to M7, and routing violations 0 at both levels | 2026-12-20-recovery | 2c64756 |
| IR drop | 3% a rail (1% tile, 2% top) | tile 0.11%, top 1.09%, together 1.20% (estimate, SRAMs at 4 mW each) | 2026-12-20-recovery | 2c64756 |
| Latency | at most 72 cycles, the same every crossing | 66 cycles, spread 0 | 2026-12-20-recovery | 2c64756 |
| Throughput | one crossing per 25 cycles | 25 cycles a crossing, sustained run | 2026-12-20-recovery | 2c64756 |
| Testbench coverage | lines and branches | 100% at both levels, twelve runs | 2026-12-20-recovery | 2c64756 |
| Mutants caught | at least 85% of all, 70% of control | tile 28 of 30 and 16 of 20, top 29 of 30 and 17 of 20 | 2026-12-20-recovery | 2c64756 |
| Tile cells | estimate 22,000 | 7,955 synthesized, 9,170 placed | 2026-12-20-recovery | 2c64756 |
| Top cells | estimate 17,000 | 17,975 synthesized, 24,350 placed | 2026-12-20-recovery | 2c64756 |
| Block cells | about 193,000 placed | 97,710 placed (8 x 9,170 and 24,350) | 2026-12-20-recovery | 2c64756 |

The tiles stay well under their estimate (9,170 placed cells against 22,000 at
K = 6) at every accepted number of clusters, because the estimate assumed a
sorting network that the tile does not need. The design review (DR-10 and
DR-11) gives the reasons, and no logic was added to reach a size.

## Recovery

Release 1.1's top was measured by the class of path that each hold buffer
serves (run 2026-12-20-recovery-table), and each class was fixed at its cause
(run 2026-12-20-recovery-trials, specification, section 17). The hold
buffers of each class are compared below, counted on sign-off's netlist and
parasitics at FF by `make check-hold-buffers`.

| Class | Release 1.1 | Release 1.2 | Cause and fix |
|---|---|---|---|
| block inputs into the feeder | 1,555 | 616 | The input budgets count from the mean clock arrival read early, against the feeder's late clock. Hold is now repaired on the global routes, with delay cells and 3 ps over sign-off's uncertainty in place of 5. |
| scan hop along a chain | 1,698 | 104 | Chains stitched by place hopped between clock gates. Each chain now takes the flops of one clock net in a run (72 hops between clock nets). |
| register into SRAM pin | 542 | 1 | The SRAM's view holds every input 50 ps after its clock. Each SRAM is now clocked 60 ps ahead of the registers at SS. |
| tile pins into the median, sums and merge | 5 | 43 | The tile clock plan of release 1.1 is kept, since closing the gap cost 1,082 buffers here in trial A. |
| register to register, scan inputs, ring | 113 | 64 | The smaller margin and the repair on the global routes. |
| total | 3,913 | 828 | |

The top's own power on the workload at TT is compared below by group, from
sign-off's power of each instance. The SRAMs count their view's 2.83 mW on
the workload and the 4 mW that the limits add, and each tile its own run's
0.916 mW. Neither is part of the top's own power.

| Group | Release 1.1 (mW) | Release 1.2 (mW) |
|---|---|---|
| registers and clock gates | 2.963 | 2.935 |
| clock buffers | 1.788 | 1.799 |
| repair buffers | 0.643 | 0.601 |
| hold buffers | 0.173 | 0.019 |
| port and load buffers | 0.131 | 0.153 |
| other logic | 0.462 | 0.457 |
| top's own power | 6.158 | 5.964 |
| block (`power_mw`) | 40.82 | 40.62 |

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
- release 1.2: release 1.1's top was measured by the class of path that
  each hold and repair buffer serves, with the clock arrivals of each group
  and the power by group (run 2026-12-20-recovery-table). The causes were
  fixed in the top's flow and constraints, class by class, after seven
  trials (run 2026-12-20-recovery-trials). The targets were set from that
  table and are held as goals of `signoff/ctp_1_2.toml` and by `make
  check-hold-buffers`. Release 1.1's block is rebuilt by the make of its own
  commit as the frozen start, and the hand-off compares the block's abstract
  with release 1.1's. The plan's review findings are DR-23 to DR-28. `make
  release` of tag v1.1 in a fresh clone after the change passed in 26 min
  55 s, with the same views as release 1.1's release run (run
  2026-12-20-recovery).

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
  top's survivor 29 is numbered 30 there, as in run 2026-12-20-recovery. The survivors are the same mutants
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
  extraction, which sets most of their 8.7 ps difference from flat timing at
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
  through them, the block's power (40.62 mW on the workload at TT) and its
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
- Release 1.2 moves the block's port arcs, although its abstract is that of
  release 1.1. The tower inputs' hold arcs rise by up to 66.7 ps at SS and
  27.3 ps at FF where their padding was cut, the scan ports meet other flops
  since the chains were stitched again, and the ring registers are clocked
  23 to 38 ps later, because the ring's tree came out one to two levels
  deeper on the new placement. A chip closed on release 1.1 must time its
  interface again with release 1.2's models (integration notes, section 5.5).
  The port arcs of release 1.1 were read from the hand-off views of its
  release run, which `make release` of tag v1.1 wrote again byte for byte
  (run 2026-12-20-recovery).
- The layout constraints keep the tower inputs' budget 55 ps tighter than
  sign-off's for flat timing, the gap between the mean clock arrival over
  every register and that over the top's own in run 2026-12-20-handshake.
  That gap was 32.5 ps in release 1.1 and is 16 ps in release 1.2, so the
  tower inputs' setup is over-constrained by about 39 ps, which their slack
  spares.
- The top's hold repair on the global routes adds 3 ps to sign-off's
  uncertainty. Sign-off read the tower inputs' hold up to 18 ps worse than
  those routes (run 2026-12-20-recovery-trials), which the repair's own
  excess of about 7 ps and the inputs' spread covered in this layout. A
  change of the repair that leaves less excess can leave hold misses that
  only sign-off shows.
- The hold repair takes the delay cells HB2xp67, HB3xp67 and HB4xp67, which
  the platform bars with every fractional-drive cell. Sign-off's electrical
  checks pass on them.
- The correlation figures of the trials were read by
  `checks/endpoint_slack.tcl`, which has no make target, and trials G and H
  ran on six threads against eight.
- The feeder's and the replay's 1,476 flops are clocked at every edge and
  drew 1.91 mW of the top's 6.16 mW in release 1.1. Gating them would save an estimated 1.2
  to 1.8 mW (run 2026-12-20-recovery-table), but it is a change of the RTL.
- `signoff/ctp.toml`, release 1.0's block configuration, stays on main for
  the function checks and early sign-off of CI. Its layout files are those
  of `build/top`, which now holds release 1.2's block, so a whole run of it
  on main would pair that block with release 1.0's tile. Release 1.0 is
  signed off at tag v1.0.

## Running

`make ci` runs the checks of every landing and ends with a pass count. It
covers the model's self-tests, the function checks at both levels (testbench,
coverage and mutants) for release 1.0 and, on the patched copy, for release
1.1 with the copy's self-tests, the rule check, the four-state reset check
and the gate and tile-port probes of both releases, the tile through global
placement with its equivalence, layout, floorplan and early sign-off checks,
then the tile routed to the timing views that the top is synthesized against,
and the top's early sign-off. `.ci/run` calls it, and it took 11 min 48 s in a
clean clone of commit 2c64756 with an empty HOME (14 checks passed, beside a
`make release` on the same machine), and 11 min 0 s on commit 7a39a51,
against the 20 minutes aimed at. `make signoff` rebuilds every level from a clean
checkout to GDS: release 1.0's tile, the ECO tile of release 1.1, the block
of release 1.2 and, from release 1.1's own commit in `build/release_1_1`,
the block that is its frozen start. It runs the sign-off command with the
tile's 1.1 configuration and the block's 1.2 configuration and the project's
own checks, outside CI, and `make handoff` then writes the hand-off views
into `build/handoff` and compares the block's abstract with release 1.1's.
`make release` does both, with the sign-off command's release bars, in one
verdict. `make release` at tags v1.0 and v1.1 builds and signs off those
releases.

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
