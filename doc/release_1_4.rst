.. ============================================================================
.. release_1_4.rst : Cliffside-CTP release 1.4
.. ============================================================================

===========================
Cliffside-CTP release 1.4
===========================

1. Release
==========

Release 1.4 is the version of Cliffside-CTP that chip integration takes from
now on. It adds groups of spare cells to the routed layouts of both levels,
so that a later change of a few gates can be made in metal and vias alone.
The tile holds 12 groups (180 cells) and the block's top 31 (470 cells). No
start cell moved and no start net changed at either level. The function, the
RTL, the testbench, the constraints, both abstracts and both pin orders are
those of release 1.3.

Its figures are those of run 2026-12-20-spares, ``make release`` of the
release commit from a clean clone. The run builds release 1.0's tile, the
ECO tile of release 1.1, release 1.3's block on it, and the spare groups of
both levels. It judges both levels with their 1.4 configurations under the
sign-off command's release bars, runs every check of the project's own, and
writes, reads back and checks the hand-off views, all in one verdict.
Everything that this note leaves out is as in *Cliffside-CTP release 1.3*.

2. Change
=========

Each group holds 13 spares (two each of ``NAND2x1``, ``NOR2x1`` and
``INVx1``, one each of ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``XNOR2x2``,
``AOI22x1``, ``OAI22x1`` and ``BUFx2``) and a ``TIELOx1`` in each row that
it spans, all LVT. Every spare input is on its row's tie and every output is
open. The groups, their places, the insertion stage and the targets are
described in the specification, section 19, and the six trials of the stage
in run 2026-12-20-spares-trials.

========  ======  ================  ===========  ============================  ==================
Level     Groups  Rows              Cells        Farthest functional cell      Largest group box
========  ======  ================  ===========  ============================  ==================
tile      12      two each          156 spares,  12.2 um (``output212``)       4.9 by 1.6 um
                                    24 ties
top       31      26 of two, five   403 spares,  19.0 um                       4.9 by 3.2 um
                  of three          67 ties      (``u_core_reset_sync.meta``)
========  ======  ================  ===========  ============================  ==================

The top's 31 groups are the 26 of its grid and five that the stage added for
cells beyond 19 um of the grid's groups: three in the south strip, one in
the west SRAM column and one in the north strip. Five of its groups span
three rows, where no two runs of fillers held the group.

The stage places each group on fillers under clear M2 tracks that its pins
reach, away from the tracks beside the nets that set the level's port arcs,
and routes only the tie nets, on M1 to M3, in a session where every other
net is held as special wiring. No start net changed at either level
(``flow/spare/moved_nets.py``), and the frozen checks of both levels found
no start cell added elsewhere, moved, removed or resized.

The XOR and XNOR of the group are the x2 cells rather than the x1 cells
that the plan named, since the x1 cells' M2 pins clash with the wires held
over the fillers. Neither sign-off configuration lists the spares under
``[[allow]]``, because the structure check reports no finding on them, and
an entry that matches nothing fails (specification, section 19.5).

3. Views
========

``make release`` writes the views into ``build/handoff/LEVEL`` as for
release 1.3 (integration notes, section 2). The views of run
2026-12-20-spares are listed below with their sizes in bytes. A view marked
as changed differs from that of release 1.3 (run 2026-12-20-gating). The
hand-off compares both levels' abstracts and pin orders with release 1.3's
byte for byte (integration notes, section 2.9).

===============  ======================  ==========  =======  =================  ==========  =======
View             Tile file               Bytes       Changed  Block file         Bytes       Changed
===============  ======================  ==========  =======  =================  ==========  =======
GDS              ``ctp_tile.gds``        12,123,362  yes      ``ctp.gds``        62,052,720  yes
LEF              ``ctp_tile.lef``            67,063  no       ``ctp.lef``            98,354  no
Liberty, SS      ``ctp_tile_ss.lib``      1,241,090  yes      ``ctp_ss.lib``      1,666,322  yes
Liberty, TT      ``ctp_tile_tt.lib``      1,237,476  yes      ``ctp_tt.lib``      1,677,513  yes
Liberty, FF      ``ctp_tile_ff.lib``      1,274,814  yes      ``ctp_ff.lib``      1,667,300  yes
Netlist          ``ctp_tile.v``           1,198,635  yes      ``ctp.v``           3,036,134  yes
SPEF, SS         ``ctp_tile_ss.spef``    13,264,314  yes      ``ctp_ss.spef``    63,568,052  yes
SPEF, TT         ``ctp_tile_tt.spef``    13,264,314  yes      ``ctp_tt.spef``    63,568,052  yes
SPEF, FF         ``ctp_tile_ff.spef``    13,264,314  yes      ``ctp_ff.spef``    63,568,052  yes
SDC, mode func   ``ctp_tile.func.sdc``      173,984  no       ``ctp.func.sdc``      267,752  no
SDC, mode shift  ``ctp_tile.shift.sdc``     173,775  no       ``ctp.shift.sdc``     267,707  no
Pin order        ``ctp_tile.pins.csv``       33,574  no       ``ctp.pins.csv``       51,296  no
===============  ======================  ==========  =======  =================  ==========  =======

The arcs of both levels' models moved by at most 0.4 ps from release 1.3's
(integration notes, section 5.7).

4. Targets and figures
======================

The targets of release 1.4 (specification, section 19.6) are compared below
with the figures of release 1.3 (run 2026-12-20-gating) and of release 1.4
(run 2026-12-20-spares). Timing is from sign-off's extraction, with setup at
SS (0.63 V, 100 C) and hold at FF, and with 5% OCV. "Flat" marks the block
timed with both levels' netlists and parasitics.

===============================  =========================  ============================  ============================
Figure                           Target                     Release 1.3                   Release 1.4
===============================  =========================  ============================  ============================
Spare and tie cells              180 in the tile, 360 or    none                          180 in the tile, 470 in the
                                 more in the top                                          top
Placed cells                     release 1.3's and the      9,170 in the tile, 24,401 in  9,350 and 24,871, which are
                                 spares and ties            the top                       release 1.3's and the spares
Cells moved, removed, resized    0                          not counted                   0, 0, 0 at both levels
Start nets changed               none planned               not counted                   0 at both levels
Cell area of the top             at most 3,870 um2          3,771.0 um2                   3,814.2 um2
Setup, mode ``func``             no worse than release      tile +44.4, block +20.7,      tile +44.4, block +20.7,
                                 1.3 by more than 1 ps      flat +8.3 ps                  flat +8.3 ps
Hold, mode ``func``              as setup                   tile +10.6, block +2.5, flat  tile +10.6, block +2.5, flat
                                                            +8.8 ps                       +8.8 ps
Setup, mode ``shift``            as setup                   tile +4,724.4, block          tile +4,724.4, block
                                                            +4,478.4, flat +4,478.1 ps    +4,478.4, flat +4,478.1 ps
Port arcs of the models          within 1 ps of release     the reference                 tile 0.4, 0.2, 0.1 ps, block
                                 1.3's                                                    0.3, 0.2, 0.1 ps at SS, TT,
                                                                                          FF
Top's own power, workload, TT    at most 4.432 mW           4.412 mW                      4.412 mW
Hold buffers of the top          682                        682                           682
Tile utilization                 within one point of 58%    58.0%                         58.7% with the spares, 58.0%
                                                                                          of the frozen cells
Farthest functional cell from    at most 20 um              no groups                     tile 12.2 um, top 19.0 um
a group's centre
Abstracts and pin orders         equal to release 1.3's     the reference                 equal byte for byte
===============================  =========================  ============================  ============================

The frozen checks count 180 cells added and 24 nets routed in the tile, and
470 cells added and 67 nets routed in the block, which are the spares, ties
and tie nets alone, with no cell removed, moved or resized. The spares draw
0.43 uW in the top and 0.17 uW in each tile, all leakage, since every input
is held low. The top's own power rose by 0.6 uW, to 4.4125 mW, and the
block's to 39.062 mW. Of the slacks that sign-off reports in each mode and
corner, the largest move is -0.29 ps, the tile's setup at TT, and the
block's are within 0.02 ps. The flat timing, the clock tree (insertion
459.3 ps, skew 80.8 ps), the tile models (8.5 ps at SS, 5.8 ps at TT,
3.8 ps at FF) and the block models are those of release 1.3. The targets of
the requirements that the table leaves out are met with release 1.3's
figures.

5. Checks
=========

The release is checked by ``make release`` of the release commit, in run
2026-12-20-spares. Its checks are those of release 1.3, with the 1.4
configurations of both levels, whose frozen starts are release 1.1's ECO
tile and release 1.3's block, the equivalence of the spare tile in place of
the ECO tile's, ``make check-spares`` (groups, mix, ties, box and reach at
both levels), and both levels' abstracts and pin orders compared with
release 1.3's, which the hand-off writes from release 1.3's layouts with
that commit's scripts. ``make signoff`` no longer builds release 1.2's block.
The configurations of release 1.1's tile and release 1.3's block stay on
main, since make still builds what they judge.

Run 2026-12-20-spares, ``make release`` from a clean clone of commit
0847be8, passed in 29 min 22 s (MAKE RELEASE PASS), with 29 checks passed at
the tile and 31 at the block. ``make signoff`` from another clean clone of
the same commit passed in 25 min 12 s, against 30 min 32 s for release 1.3.
Release 1.3, built again by ``make release`` of its commit a213ae9 in a
fresh clone after the change, passed in 24 min 43 s with views equal to its
release run's. CI (``.ci/run``) in a clean clone of commit 0847be8 with an
empty HOME passed 14 checks in 16 min 16 s, beside the ``make release``.

6. Estimates
============

The SRAMs have a typical-only timing view and no layout, as in release 1.3,
so every path through them, the block's power and its drop are estimates.

7. Known weaknesses
===================

- The block's arcs in the trials were read on the flow's extraction at SS
  only; the release's figures are the hand-off views' on sign-off's
  parasitics (integration notes, section 5.7).
- The held route reports about 9,300 violations in the tile's session and
  21,000 in the block's between held wires and the blocks beside them,
  which the stage does not count. Only violations of the tie nets or of two
  held wires fail it, and sign-off's DRC and routing checks judge the final
  layout.
- The guard covers the nets on the four worst paths of each port at SS. A
  port arc set by another path or corner could still move, which only the
  arc comparison of the release shows.
- The top's farthest functional cell lies 19.0 um from a group's centre,
  1 um inside the 20 um target.
- A group spans up to three rows and 3.2 um, and five of the top's groups
  take three ties, so the mix is not the same in every group's rows.
- The GDS holds time stamps, so a tile built again needs its own sign-off
  before the block's, which make release keeps in that order.
- Trials A to E ran outside make, and their layouts are not kept (run
  2026-12-20-spares-trials).
