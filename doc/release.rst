.. ============================================================================
.. release.rst : Cliffside-CTP release 1.0
.. ============================================================================

===========================
Cliffside-CTP release 1.0
===========================

1. Release
==========

Release 1.0 was the version of Cliffside-CTP that chip integration took
until release 1.1 replaced it (*Cliffside-CTP release 1.1*). Release 1.0 took
a tower whose e equals its tile's threshold as a seed (specification, section
16.5). Its figures come from run 2026-12-20-release, in which ``make release`` built both
levels from a clean checkout of commit 7c0145c, judged each under the sign-off
command's release bars, ran every check of the project's own, and wrote, read
back and checked the hand-off views, all in one verdict, in 16 min 16 s. The
release commit, which brings the documents to that run, differs from commit
7c0145c in documents, run records and pictures only. The design, its ports and
its hand-off are described in the specification (*Cliffside-CTP cluster and sum
processor*), *Cliffside-CTP interface* and *Cliffside-CTP integration notes*,
which now describe release 1.1.

2. Contents
===========

2.1 Levels
----------

The release holds the two hardened levels listed below.

============  ============================================  ======================  ===============
Level         Content                                       Die                     Placed cells
============  ============================================  ======================  ===============
``ctp_tile``  pass one, pass two, tables and cluster list   32.886 x 82.080 um      9,164
              of three η rings
``ctp``       eight tiles, feeder, four SRAMs, median,      398.736 x 103.680 um    27,595, and
              merge, sums, results and configuration ring                           eight tiles
============  ============================================  ======================  ===============

2.2 Views
---------

``make release`` writes the views of each level into ``build/handoff/LEVEL``
(integration notes, section 2). They are built, not committed, and each
level's ``manifest.csv`` gives every file's size and SHA-256. The views of
run 2026-12-20-release are listed below, with their sizes in bytes.

===============  ======================  ==========  =================  ==========
View             Tile file               Bytes       Block file         Bytes
===============  ======================  ==========  =================  ==========
GDS              ``ctp_tile.gds``        12,029,762  ``ctp.gds``        63,401,432
LEF              ``ctp_tile.lef``            67,063  ``ctp.lef``            98,354
Liberty, SS      ``ctp_tile_ss.lib``      1,241,055  ``ctp_ss.lib``      1,686,965
Liberty, TT      ``ctp_tile_tt.lib``      1,237,506  ``ctp_tt.lib``      1,701,036
Liberty, FF      ``ctp_tile_ff.lib``      1,274,725  ``ctp_ff.lib``      1,688,827
Netlist          ``ctp_tile.v``           1,182,039  ``ctp.v``           3,218,187
SPEF, SS         ``ctp_tile_ss.spef``    13,201,488  ``ctp_ss.spef``    66,017,664
SPEF, TT         ``ctp_tile_tt.spef``    13,201,488  ``ctp_tt.spef``    66,017,664
SPEF, FF         ``ctp_tile_ff.spef``    13,201,488  ``ctp_ff.spef``    66,017,664
SDC, mode func   ``ctp_tile.func.sdc``      173,984  ``ctp.func.sdc``      274,562
SDC, mode shift  ``ctp_tile.shift.sdc``     173,775  ``ctp.shift.sdc``     274,505
Pin order        ``ctp_tile.pins.csv``       33,574  ``ctp.pins.csv``       51,296
===============  ======================  ==========  =================  ==========

2.3 Checks
----------

The checks of the release and their results in run 2026-12-20-release are
listed below.

=====================================  ==========================================================
Check                                  Result in run 2026-12-20-release
=====================================  ==========================================================
Sign-off of ``ctp_tile``, release      SIGNOFF PASS, 28 checks passed, 6 not applicable (frozen,
bars                                   macros, antenna, rebuilt, levels, faults)
Sign-off of ``ctp``, release bars      SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen,
                                       antenna, rebuilt, faults)
Bump feed points of the drop           committed copy equal to the grid step's
Gate and tile-port probes              11 runs pass on the RTL
Scan shift                             5 chains of 1,772 flops in the tile and 48 chains of
                                       19,752 flops in the block shifted
Flat timing                            setup +18.7 ps at SS, hold +6.1 ps at FF, shift setup
                                       +4,512.2 ps, no failing endpoint
Clock trees                            block insertion 480.0 ps and skew 70.7 ps, tile
                                       insertion at most 200.8 ps and skew 13.7 ps
Tile models against flat timing        at most 8.6 ps at SS, 5.8 ps at TT, 3.8 ps at FF, in
                                       both modes
Block models against the routed block  at most 6.5 ps at SS, 5.8 ps at TT, 4.3 ps at FF, in
                                       both modes, reset pins not judged
Pin match                              44 of 44 east pins at their west partners
Floorplan of both levels               utilization, keep-outs, pin edges and layers, chains,
                                       routing layers and SLVT share within their targets
Block targets                          tiles in one row, channels 5.130 um, 3.85 : 1, drops
                                       together 1.20%
Hand-off read-back                     each level's abstract, timing models, netlist with its
                                       SS parasitics and both modes' constraints read in
                                       OpenROAD, and its GDS in KLayout
=====================================  ==========================================================

3. Checks not run
=================

The checks below were not run, or not run in full, for the reasons given.

==========================================  ===================================================
Check                                       Reason
==========================================  ===================================================
LVS at device level                         ASAP7 has no LVS deck, so sign-off traces the GDS's
                                            metal and vias to the cells' pins and extracts no
                                            device
DRC of the whole block                      the deck runs on 88 of the block's 440 windows of
                                            10 um, and markers in the 15 rules that stock
                                            blocks also break are not judged
DRC and LVS inside the SRAMs                the kit's SRAM has no layout, so both take its LEF
                                            pins
Antenna rules                               ASAP7 has none
RTL against netlists, in full               266 of 19,187 compare points at the block (80 of
                                            5,589 at the tile) rest on 20,000 random cycles
                                            instead of a proof
Equivalence in mode ``shift``               equivalence holds ``scan_en`` at 0 and leaves out
                                            the scan outputs, which the scan shift simulation
                                            covers
Crossings in mode ``shift``                 the command searches mode ``func`` only, as mode
                                            ``shift`` only shifts the chains
Scan shift with delays                      the shift simulation runs without delays, so shift
                                            timing rests on flat timing in mode ``shift``
Gate and tile-port probes on netlists       the probes run on the RTL only, since the
                                            command's bench may not bind into the design and
                                            its netlist runs flatten the gate cells
Ring clock insertion and skew               measured and not judged, since the specification
                                            sets no target
Glitch power                                the power's activity comes from a run without
                                            cell delays
==========================================  ===================================================

4. Estimates
============

The SRAMs have a typical-only timing view, which every corner reads with a 10%
derate, and no layout. Every path into or out of an SRAM is therefore an
estimate, at the slow and fast corners above all. The block's power on the
sustained workload at TT, 40.82 mW, and its drop, 1.09% on VDD and 0.52% on VSS
at the block, take each SRAM at its estimated 4 mW and are estimates too.

5. Known weaknesses
===================

The known weaknesses of the release are listed below.

- Ten mutants survive the command's testbench, which watches the block's
  ports alone. Eight of them break the gate table of the specification
  (section 11) or the tile-port rules of the interface, and the project's
  gate and tile-port probes fail on each. The lost resets of pass two's
  ``product_valid`` and ``window_valid`` show at no port or tile interface,
  because the stage before each clears it at the first of the tile's two or
  more reset edges.
- A core reset that comes while the core still owes the second load of an
  update whose request has already fallen (after a ring reset or an early
  fall of ``ring_update``) drops that load, and the two table
  sets differ until the loader repeats the update (specification, section
  12.2, and integration notes, section 9).
- In each testbench run, a crossing that runs before the first tables are
  taken is not checked, since the tables have no reset.
- The tile's timing models differ from flat timing by up to 8.6 ps at SS,
  against the bound of 10 ps, mostly through the extraction in their own
  session.
- The block models' reset pins are not judged, because their 5 ns bound
  leaves out the clock latency that the models' setup arcs hold.
- The drop check adds the worst rail of each level, which bounds the sum of
  the drops on any rail but is not that sum.
- Each level has far fewer cells than its estimate (9,164 placed in a
  tile at K = 6 against 22,000, and 100,907 in the block against about
  193,000), at every accepted number of clusters, because the tile needs no
  sorting network (design review, DR-10 and DR-11). No logic was added to
  reach a size.
