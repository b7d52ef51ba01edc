.. ============================================================================
.. 2026-12-20-release.rst : release 1.0 sign-off and hand-off
.. ============================================================================

=============
Release 1.0
=============

1. Run
======

``make release`` ran twice, each time in a fresh clone with an empty build
folder. The first run, of commit 5848cbe, passed in 18 min 18 s. The
comments of the testbench, the case generator and the CI scripts were then
tightened, with their code unchanged, and the second run, of commit 7c0145c,
passed in 16 min 16 s with the same figures, layouts and view sizes. Release
1.0 takes the second. Each run built both levels to GDS, ran the
sign-off command at each level under its release bars (``--release``), ran
every check of the project's own with no open item allowed, and then wrote
the hand-off views, read them back and held the block's models to the
routed block, all in one verdict. The last lines of the second run are
listed below.

.. code-block:: text

   step                         verdict
   power_sources                PASS
   signoff_ctp_tile             PASS
       SIGNOFF PASS ctp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff_ctp                  PASS
       SIGNOFF PASS ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   probes                       PASS
   scan_shift_tile              PASS
   scan_shift_top               PASS
   flat_timing                  PASS
   clock_tree                   PASS
   model_agreement              PASS
   pin_match                    PASS
   floorplan_top                PASS
   block_targets                PASS
   handoff                      PASS
   MAKE RELEASE PASS

The release bars found nothing open. ``signoff/pending`` does not exist,
and both reports carry the release flag. The survivors of the mutant check
and the compare points of the RTL check that rest on random cycles are
notes, which the release bars accept, and are listed in *Cliffside-CTP
release 1.0*, sections 3 and 5.

2. Figures
==========

Commit 7c0145c differs from that of run 2026-12-20-closure in documents, run
records, comments and CI's top function step (the goals left to ``make
signoff``) only, and every layout and figure came out the same. The sign-off
reports of the two release runs differ only in the simulator's time, and the
views only in the time stamps inside the GDS files.
The main figures are listed below.

=========================================  =====================  =====================
Figure                                     Closure run            This run
=========================================  =====================  =====================
Tile setup, hold (ps)                      +44.4, +10.6           +44.4, +10.6
Top setup, hold (ps)                       +26.3, +9.7            +26.3, +9.7
Flat setup, hold (ps)                      +18.7, +6.1            +18.7, +6.1
Tile and block models, worst at SS (ps)    8.6, 6.5               8.6, 6.5
Drop, tile and top                         0.11%, 1.09%           0.11%, 1.09%
Placed cells, tile and top                 9,164, 27,595          9,164, 27,595
Die area, tile and block (um2)             2,699.3, 41,340.9      2,699.3, 41,340.9
Mutants caught, tile and top               28/30, 29/30           28/30, 29/30
=========================================  =====================  =====================

The hand-off read back 442 signal pins and 9,164 instances for the tile
and 608 signal pins and 27,607 instances for the block, and the block's
GDS holds ``ctp_tile`` eight times and four empty ``fakeram7_64x256``
cells. The sizes of the views are listed in *Cliffside-CTP release 1.0*,
section 2.2. The pictures ``2026-12-20-release-top-route.png`` and
``2026-12-20-release-tile-route.png`` beside this record are drawn from this
run's final DEFs. The block's comes from ``make picture-route-top``,
without its M8 and M9 mesh, reduced to 32 colours with ``convert -colors
32``, and the tile's from ``make picture-route-tile``, which reduces it.

3. Not checked or estimated
===========================

As in run 2026-12-20-closure, the SRAMs' paths, the block's power and its
drop are estimates, ASAP7 has no LVS deck, the block's DRC ran on 88 of 440
windows, and the RTL check rests 266 of 19,187 compare points at the block
(80 of 5,589 at the tile) on random cycles. The probes ran on the RTL only.
