.. ============================================================================
.. 2026-12-21-grade.rst : release 1.6, the 950 ps grade
.. ============================================================================

=====================================================
Release 1.6: the 950 ps grade beside release 1.5
=====================================================

1. Run
======

Release 1.6 lays release 1.5's function out again at both levels with
``clk`` at 950 ps (specification, section 21). This run is ``make release``
from a clean clone of commit 58004c1, with the locked files beside the
clone. It builds release 1.5's chain and the grade, judges both products
under the sign-off command's release bars, runs the project's checks on
both, and writes and reads back both hand-offs. It passed in 79 min 5 s
with a verdict for each product. The grade's synthesized netlists and
final DEFs are byte for byte those of the working build, in which trials
T4 and B3 were made (run 2026-12-21-grade-trials), and its hand-off views
have the working build's sizes, the GDS time stamps and SPEF date lines
aside. Sign-off's record in ``runs/signoff.csv`` was written by ``signoff
run ... --record`` from those layouts in the working build. The commits
after 58004c1 change the prerequisites of CI's early sign-off of the grade
top and documents alone.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ctp_tile_1_1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctp_1_3: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctp_1_4: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ctp: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE RELEASE PASS (release 1.5)
   SIGNOFF PASS ctp_tile_950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctp_950: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK PASS hold_buffers 928 against at most 1000
   pin orders of the tile and the block equal to release 1.5's byte for byte
   lef pins ctp_tile: 444 pins and the outline equal to build/handoff/ctp_tile/ctp_tile.lef, obstructions equal
   lef pins ctp: 610 pins and the outline equal to build/handoff/ctp/ctp.lef, obstructions equal
   port arcs ss: largest move 438.1 ps over 2930 arcs
   MAKE RELEASE PASS (950 ps grade)

Release 1.5's steps are those of run 2026-12-21-flag, and its figures are
unchanged. Every grade step passed: feed points, equivalence of both routed
levels with the patched RTL, both sign-offs, scan shift at both levels,
flat timing, clock tree, model agreement, the tile's floorplan and pin
match, the block's floorplan, block targets, hold buffers, spare groups at
both levels and the grade's hand-off.

3. Figures
==========

The grade's figures are listed below with release 1.5's from the same run,
in ps unless named. Sign-off times the block with the tile's views, and the
flat figures are those of the project's flat timing check.

=================================  =====================  =====================
Figure                             Release 1.5, 998 ps    Grade, 950 ps
=================================  =====================  =====================
setup at SS, tile / block / flat   +44.4 / +20.7 / +8.4   +17.4 / +26.6 / +16.9
hold at FF, tile / block / flat    +10.6 / +3.3 / +8.8    +7.5 / +8.4 / +9.6
hold at SS, flat                   +22.5                  +26.4
shift setup at SS, flat            +4,478.1               +4,504.1
tile cells, final                  1,442.1 um2, 58.7%     1,437.4 um2, 58.5%
top cell area                      3,814.2 um2            3,867.9 um2
SLVT share, tile / top             3.1% / 10.1%           1.5% / 10.0%
block power, workload at TT        39.063 mW              39.809 mW
top's own power                    4.4128 mW              4.637 mW
hold buffers, top                  682                    928
block insertion / skew, flat       459.3 / 80.8           465.0 / 71.0
tile insertion / skew, flat        201.0 / 13.8           211.4 / 10.7
tile models, worst difference      8.5 at SS              1.3 at SS, 2.0 at FF
drop, tile and top together        1.19%                  1.24%
spare groups, farthest cell        19.0 um in the top     18.8 um in the top
=================================  =====================  =====================

4. Release 1.5 unchanged
========================

The constraint files of release 1.x and every other input of a release 1.x
stage are those of release 1.5's commit a59770c byte for byte (``git diff``
of those files against it is empty). In the working build, after the grade
was built, ``make -n`` of release 1.5's products (release 1.0's tile and
views, the ECO tile, release 1.3's block, release 1.2's start, the spare
stage, release 1.5's stage and its synthesized top) listed 41 lines: the two
patched-source copies, which run whenever a tracked file changes and rewrite
no file whose content is the same, and the comparison of release 1.2's tile
sources. It listed no synthesis, layout, equivalence, simulation or sign-off
command.

5. Later runs
=============

These runs were made on a second machine, of the same tools and kit, after
the first one that held the release run's folders was replaced. No locked
files stood beside their clones, so sign-off's lock check was not
applicable and each level passed one check fewer (28 at the tile and 30 at
the block) than in the release run, which had them beside its clone.

- ``make signoff`` from a clean clone of commit 3ad407f, which changes
  only CI's prerequisites and documents against 58004c1, passed in 132 min
  54 s with MAKE SIGNOFF PASS (release 1.5) and MAKE SIGNOFF PASS (950 ps
  grade), every configuration with SIGNOFF PASS. Two CI runs ran beside
  it in its first 45 minutes. Sign-off gave the grade tile +17.4 ps of
  setup at SS and +7.5 ps of hold at FF and the grade block +26.6 and
  +8.4 ps, as in section 2, and the grade's figures of the project's checks
  are those of section 3: flat setup at SS +16.9 ps and hold at FF +9.6 ps (shift
  +4,504.1 ps), block insertion 465.0 ps and skew 71.0 ps, tile insertion
  211.4 ps and skew 10.7 ps, models within 1.3 ps at SS and 2.0 ps at FF,
  928 hold buffers and a drop of 1.24%.
- The hold buffer tables of that run (``make check-hold-buffers``, from the
  FF paths of each buffer) give these classes of the top's hold buffers.

  ===================================  ======================  ======================
  Class                                Release 1.5             Grade
  ===================================  ======================  ======================
  block inputs into the feeder         394 on 378 endpoints    758 on 429 endpoints
  their mean capture clock             231.4 ps                239.7 ps
  register to register inside the top  156 on 115              69 on 54
  scan hops and scan input ports       62 on 52                73 on 65
  others (SRAM pins, ring, tile pins)  70 on 61                28 on 21
  total                                682 on 606              928 on 569
  ===================================  ======================  ======================

- CI, ``.ci/run`` from a clean clone with an empty HOME, passed 18 checks in
  22 min 8 s on commit 3ad407f, one check after another, beside that run.
  Commit 7f92a44 runs its checks in three lanes side by side after the
  model and the patched copies, and CI of it passed 18 checks in 17 min
  29 s beside the same run, against the 20 minutes aimed at. Its steps took
  longer than one after another (the block's function check 526 s against
  243 s), since the machine then ran more threads than it has cores.
- ``make release`` of commit a59770c (release 1.5) in a fresh clone passed
  in 98 min 13 s with MAKE RELEASE PASS. Its LEF, Liberty views, netlists,
  constraints and pin orders at both levels equal byte for byte those that
  ``make handoff`` wrote for release 1.5 in the clean clone of commit 3ad407f
  after its ``make signoff``. Its SPEF files equal those but for the date
  line, its GDS files have the same content in a KLayout comparison of the two
  layouts, time stamps aside, and the manifests differ only in the checksums
  of those two kinds of file. Release 1.5's own release run was on the first
  machine and could not be compared.

6. Not checked
==============

- The grade's tile views were not compared with a second extraction, since
  they are written on sign-off's own parasitics.
- The tile's port arcs against release 1.5's are not part of the hand-off.
  Compared by hand in the working build they move by up to 551.1 ps at SS.
- The first timing run's sessions and the trials' classes table were run in
  the working build, not in this run.
