.. ============================================================================
.. 2026-12-20-spares.rst : release 1.4, spare groups at both levels
.. ============================================================================

========================================
Release 1.4: spare groups at both levels
========================================

1. Run
======

Release 1.4 adds spare groups to release 1.1's routed ECO tile and release
1.3's routed block with the stage of trial F of run
2026-12-20-spares-trials (commit 6399be7 and the commits after it up to
0847be8). This run is ``make release`` from a clean clone of commit
0847be8, with the locked files beside the clone. It passed in 29 min 22 s
(MAKE RELEASE PASS). Sign-off's record in ``runs/signoff.csv`` was written
from the 1.4 layouts by ``signoff run ... --record`` at both levels in the
working build, which built the same layouts, before this run. The release
run's final DEF of each level and its block views are byte for byte those
of the working build. The layout pictures are
``2026-12-20-spares-top-route.png`` (the routed block),
``2026-12-20-spares-top-groups.png`` and ``2026-12-20-spares-tile.png`` (the
groups among the cells) and ``2026-12-20-spares-tile-close.png`` (group
``spare_g06`` of the tile with its tie wires).

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctp: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK PASS hold_buffers 682 against at most 1000
   CHECK PASS spare_groups
   CHECK PASS spare_groups
   abstracts and pin orders of the tile and the block equal to release 1.3's byte for byte
   CHECK PASS block_models
   MAKE RELEASE PASS

Every project step passed: feed points, the spare tile's equivalence with
the patched RTL, the probes (12 runs), reset and rule checks, scan shift at
both levels, flat timing, clock tree, model agreement, pin match, both
floorplans, block targets, hold buffers, spare groups and the hand-off.

3. Groups and frozen figures
============================

The stage's own counts and ``make check-spares`` are listed below.

=============================  ==========================  ==================================
Figure                         Tile                        Block's top
=============================  ==========================  ==================================
groups                         12, two rows each           31 (26 of the grid, 5 for reach),
                                                           5 of three rows
spares and ties                156 and 24                  403 and 67
largest group box              4.914 x 1.620 um            4.914 x 3.240 um
farthest functional cell       12.155 um (``output212``)   18.993 um (``u_core_reset_sync.meta``)
nets on the port paths         1,522                       2,513
start nets changed             0 of 9,966                  0 of 28,909
tie wires                      M1 348, M2 386, M3 22       M1 904, M2 1,062, M3 79 segments
                               segments
frozen: cells added            180                         470
frozen: removed, moved,        0, 0, 0                     0, 0, 0
resized
frozen: nets routed            24, the tie nets            67, the tie nets
=============================  ==========================  ==================================

The frozen checks kept the netlist, placement, clock tree, ports, pins, pin
order and outline of release 1.1's ECO tile and of release 1.3's block, with
``spare_g*`` as the only exception ("netlist: frozen.except allows 180
changes" in the tile, 470 in the block).

4. Targets
==========

The targets of the specification, section 19.6, are compared below with
release 1.3 (run 2026-12-20-gating).

===============================  =======================  ========================  ========================
Figure                           Target                   Release 1.3               Release 1.4
===============================  =======================  ========================  ========================
spare and tie cells              180 / 360 or more        0 / 0                     180 / 470
placed cells, tile / top         1.3's and the spares     9,170 / 24,401            9,350 / 24,871
cell area of the top             at most 3,870 um2        3,771.0 um2               3,814.2 um2
setup SS, tile / block / flat    1.3's less 1 ps          +44.4 / +20.7 / +8.3 ps   +44.4 / +20.7 / +8.3 ps
hold FF, tile / block / flat     1.3's less 1 ps          +10.6 / +2.5 / +8.8 ps    +10.6 / +2.5 / +8.8 ps
shift setup, tile / block        1.3's less 1 ps          +4,724.4 / +4,478.4 ps    +4,724.4 / +4,478.4 ps
port arcs, tile (SS, TT, FF)     within 1 ps              reference                 0.4, 0.2, 0.1 ps
port arcs, block (SS, TT, FF)    within 1 ps              reference                 0.3, 0.2, 0.1 ps
top's own power, workload, TT    at most 4.432 mW         4.4119 mW                 4.4125 mW
hold buffers, top                682                      682                       682
tile utilization                 within one point of 58%  58.0%                     58.7% (58.0% frozen)
farthest cell from a group       at most 20 um            no groups                 12.2 / 19.0 um
===============================  =======================  ========================  ========================

Every goal of both 1.4 configurations passed (16 at the block). Of the
slacks that sign-off reports in each mode and corner, the largest move
against release 1.3 is -0.29 ps, the tile's setup at TT, and the block's
are within 0.02 ps. The latency (66 cycles, no spread), throughput (25
cycles a crossing), coverage (100% of lines and branches), mutants (tile 28
of 30 and 16 of 20 of control, top 29 of 30 and 16 of 20), drop (tile
0.11%, top 1.07%) and the clock tree (block insertion 459.3 ps, skew
80.8 ps, tile insertion 200.1 to 201.0 ps, skew 13.8 ps) are release 1.3's.

5. Port arcs
============

``checks/port_arcs.py --points`` compared the hand-off Liberty views of this
run with those of run 2026-12-20-gating, at each index point of release
1.3's tables.

.. code-block:: text

   ctp_tile ss: largest move 0.4 ps over 2892 arcs
   ctp_tile tt: largest move 0.2 ps over 2892 arcs
   ctp_tile ff: largest move 0.1 ps over 2892 arcs
   ctp ss: largest move 0.3 ps over 2930 arcs
   ctp tt: largest move 0.2 ps over 2930 arcs
   ctp ff: largest move 0.1 ps over 2930 arcs

The tile's largest moves are on ``cl_data`` (+0.4 ps at SS) and ``rgn_sum``
(+0.3 ps), the block's on ``scan_en`` setup (+0.3 ps) and ``in_halo``
(+0.2 ps). The block's models agree with the routed block within 5.5 ps at
SS and 5.8 ps at TT, as in release 1.3.

6. Power
========

The spares draw 0.43 uW in the top and 0.17 uW in each tile, all leakage,
from sign-off's power of each instance. The top's own power rose from
4.4119 to 4.4125 mW and the block's from 39.060 to 39.062 mW.
``checks/power_groups.py``, which since commit 11940db reads a report of the
gated top, gives release 1.3's groups with the spares in other logic
(0.450 mW against 0.449 mW).

7. Block layout stages
======================

In the release clone, with the spare tile's abstract, slow view and GDS
touched to be newer than everything else, ``make -n final-top gds-top
spare-top`` listed only the spare block's final report and GDS:

.. code-block:: text

   make: Nothing to be done for 'final-top'.
   make: Nothing to be done for 'gds-top'.
   ... DESIGN_CONFIG=flow/spare/ctp_spare/config.mk ... do-finish
   ... DESIGN_CONFIG=flow/spare/ctp_spare/config.mk ... do-gds

No stage of release 1.3's block, whose layout stages read the ECO tile
through ``TOP_TILE``, runs again.

8. Other runs
=============

``make signoff`` from another clean clone of commit 0847be8 passed in
25 min 12 s (MAKE SIGNOFF PASS, 29 checks at the tile and 31 at the block),
against 30 min 32 s for release 1.3, since it no longer builds release 1.2's
block. ``make release`` of commit a213ae9 (release 1.3) in a fresh clone
after the change passed in 24 min 43 s (MAKE RELEASE PASS, 29 checks at the
tile and 31 at the block), and its LEF, Liberty views, netlists, constraints
and pin orders equal those of release 1.3's release run byte for byte. CI,
``.ci/run`` in a clean clone of commit 0847be8 with an empty HOME, passed 14
checks in 16 min 16 s, beside this run. A first CI run in another folder
failed one check (``function_top``: "build/ci/signoff_top holds files that
signoff did not write"), because processes of a stopped earlier run in the
same path were still writing there. It is not counted.

9. New checks seen to fail
==========================

``checks/spare_groups.py`` failed on the 1.4 tile DEF with one spare of
group 3 moved 4 um ("g03 spans 8.590 x 1.620 um"), on that DEF cut in half
("lacks its units, COMPONENTS, NETS or END DESIGN"), and on release 1.3's
block ("0 groups", every cell beyond reach). ``flow/spare/moved_nets.py``
exited 1 on the DEF of trial A of the block, whose tie nets use M4, M5,
VIA34 and VIA45. ``checks/port_arcs.py --points`` read 0.0 ps between a view
and itself and 427.2 ps between the tile's SS and FF views. The held route
stopped with FLW-0963 ("9327 violations left") on its first run with the
blocks, before it told the held wires' markers apart, and
``busy_tracks.py`` stopped on a guard list holding a net that is not in the
DEF ("1 nets of ... are not in ...").

10. Not checked
===============

The spare groups have not been used by a change yet, so their use in metal
rests on the specification's rules and the tie check. The arcs were compared
on the hand-off views alone, and the groups' coupling was not judged on any
path that sets no port arc beyond sign-off's slack.
