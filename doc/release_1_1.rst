.. ============================================================================
.. release_1_1.rst : Cliffside-CTP release 1.1
.. ============================================================================

===========================
Cliffside-CTP release 1.1
===========================

1. Release
==========

Release 1.1 was the version of Cliffside-CTP that chip integration took
until release 1.2 replaced it (*Cliffside-CTP release 1.2*). It changes
one rule of release 1.0 as an ECO on the released routed tile, and the
block's own layout is unchanged. Its figures come from run
2026-12-20-eco, in which ``make release`` built release 1.0 and then the ECO
from a clean checkout, judged each level with its 1.1 configuration under
the sign-off command's release bars, ran every check of the project's own,
and wrote, read back and checked the hand-off views, all in one verdict. It
ran on commit 19131b2 in 23 min 48 s and again on commit 4e2e97c in 22 min 35
s, after the make rules of the block's GDS merge and of ``make clean``, the
CI entry script, comments and documents had changed, with the same figures
and views. The release commit differs from commit 4e2e97c in documents only.
``make release`` of release 1.0's commit a1cb5f5 still passes (run
2026-12-20-release-check). Everything that this note leaves out is as in
*Cliffside-CTP release 1.0*, with the figures of run 2026-12-20-eco that
section 4 gives.

2. Change
=========

A tower is a seed only when its e is greater than its tile's threshold
(specification, section 6.3). Release 1.0 also took a tower whose e equals
the threshold. A threshold of 511 therefore turns a tile's clusters off,
while ΣET, Ex and Ey are unchanged, and a threshold of 0 gives the same seeds
as before. A loader that wants the seeds of release 1.0 at a threshold T of
1 or more loads T - 1. The ports, the ring byte map, the tables, the
schedule, the latency of 66 cycles and the 25 cycles a crossing are those of
release 1.0.

The change is six AND2 cells in each tile, one for each seed compare, with
12 input pins rewired and 18 nets rerouted. No cell of release 1.0 moved,
was removed or was resized. The ECO flow, its frozen items and its targets
are described in the specification, section 16.

The rule is changed by one patch of the RTL, the reference model, the cases
and the testbench (``eco/seed_strict.patch``), which make applies to a copy
of the frozen sources. CI runs the function checks of release 1.1 on that
copy. The review of the ECO plan found DR-18 to DR-22 (*Cliffside-CTP design
review*), each covered by a run or check of the ECO.

3. Views
========

``make release`` writes the views into ``build/handoff/LEVEL`` as for release
1.0 (integration notes, section 2). The views of run 2026-12-20-eco are listed
below with their sizes in bytes. A view marked as changed differs from that
of release 1.0, and every other view is equal to it byte for byte, except
for the date in the header of the block's parasitics (integration notes,
section 2.5, and run 2026-12-20-release-check).

===============  ======================  ==========  =======  =================  ==========  =======
View             Tile file               Bytes       Changed  Block file         Bytes       Changed
===============  ======================  ==========  =======  =================  ==========  =======
GDS              ``ctp_tile.gds``        12,035,118  yes      ``ctp.gds``        63,406,788  yes
LEF              ``ctp_tile.lef``            67,063  no       ``ctp.lef``            98,354  no
Liberty, SS      ``ctp_tile_ss.lib``      1,241,167  yes      ``ctp_ss.lib``      1,686,934  yes
Liberty, TT      ``ctp_tile_tt.lib``      1,237,462  yes      ``ctp_tt.lib``      1,701,041  yes
Liberty, FF      ``ctp_tile_ff.lib``      1,274,757  yes      ``ctp_ff.lib``      1,688,850  yes
Netlist          ``ctp_tile.v``           1,182,651  yes      ``ctp.v``           3,218,187  no
SPEF, SS         ``ctp_tile_ss.spef``    13,207,044  yes      ``ctp_ss.spef``    66,017,664  no
SPEF, TT         ``ctp_tile_tt.spef``    13,207,044  yes      ``ctp_tt.spef``    66,017,664  no
SPEF, FF         ``ctp_tile_ff.spef``    13,207,044  yes      ``ctp_ff.spef``    66,017,664  no
SDC, mode func   ``ctp_tile.func.sdc``      173,984  no       ``ctp.func.sdc``      274,562  no
SDC, mode shift  ``ctp_tile.shift.sdc``     173,775  no       ``ctp.shift.sdc``     274,505  no
Pin order        ``ctp_tile.pins.csv``       33,574  no       ``ctp.pins.csv``       51,296  no
===============  ======================  ==========  =======  =================  ==========  =======

4. Checks
=========

The checks of the release and their results in run 2026-12-20-eco are listed
below.

=====================================  ==========================================================
Check                                  Result in run 2026-12-20-eco
=====================================  ==========================================================
Bump feed points of the drop           committed copy equal to the grid step's
Sign-off of ``ctp_tile``, release      SIGNOFF PASS, 29 checks passed, frozen among them, 5 not
bars                                   applicable (macros, antenna, rebuilt, levels, faults)
Sign-off of ``ctp``, release bars      SIGNOFF PASS, 31 checks passed, frozen and levels among
                                       them, 3 not applicable (antenna, rebuilt, faults)
ECO targets (goals)                    tile 6 cells added, 0 removed, resized or moved, 18 nets
                                       rerouted; block 0 of each, all at their targets
ECO equivalence                        the routed ECO tile proved equal to the patched RTL
Rule check                             the 1.0 testbench fails on the 1.1 RTL (14 result
                                       mismatches), the 1.1 run ``thresholds`` fails on the
                                       1.0 RTL, and each passes on its own RTL
Gate and tile-port probes              12 runs pass on the patched RTL
Four-state reset                       no control output unknown after reset, patched RTL
Scan shift                             5 chains of 1,772 flops in the tile and 48 chains of
                                       19,752 flops in the block shifted
Flat timing                            setup +18.7 ps at SS, hold +6.1 ps at FF, shift setup
                                       +4,512.2 ps, no failing endpoint
Clock trees                            block insertion 480.1 ps and skew 70.9 ps, tile
                                       insertion at most 200.9 ps and skew 13.8 ps
Tile models against flat timing        at most 8.6 ps at SS, 5.8 ps at TT, 3.8 ps at FF, in
                                       both modes
Block models against the routed block  at most 6.5 ps at SS, 5.8 ps at TT, 4.3 ps at FF, in
                                       both modes, reset pins not judged
Pin match, floorplan, block targets    44 of 44 east pins at their west partners, both
                                       floorplans within their targets, channels 5.130 um,
                                       3.85 : 1, drops together 1.20%
Hand-off read-back                     each level's views read in OpenROAD and its GDS in
                                       KLayout
=====================================  ==========================================================

5. Known weaknesses
===================

The checks not run, the estimates and the weaknesses of release 1.0 hold for
release 1.1 (*Cliffside-CTP release 1.0*, sections 3 to 5), with the figures
of this run and the changes below. A tile has 9,170 placed cells and the
block 100,955. The command's rtl check rests 79 of 5,589 compare points of
the tile and 266 of 19,187 of the block on random cycles.

- The block's surviving mutants are numbered 30, 95, 98 and 99 in this run,
  since the block's draw has a new mutant on the patched compare, which is
  caught. They are the same mutants as in release 1.0. The tile's survivors
  are those of release 1.0.
- The patch search compares registers by random simulation. It only
  proposes the edits, and the proofs after the ECO (ECO equivalence, and the
  command's equiv and rtl checks) decide.
- The directed case gives tile 6 a threshold of 511, so under release 1.1
  tile 6 never seeds in it and its tile-list ties of 511 towers are no longer
  checked there. Case ``thresholds`` and the other cases cover tile-list
  ties.
- The random cases never put an e of exactly 511 on a threshold of 511, so
  the 511 rule rests on the directed crossings of case ``thresholds``.
- The incremental global route of the ECO reports no overflow figure. The
  router's own check and the command's routing check found no violation.
