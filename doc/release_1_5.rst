.. ============================================================================
.. release_1_5.rst : Cliffside-CTP release 1.5
.. ============================================================================

===========================
Cliffside-CTP release 1.5
===========================

1. Release
==========

Release 1.5 is the version of Cliffside-CTP that chip integration takes from
now on. A crossing whose result word 0 carries the input error flag now
reports every cluster slot with its valid bit low, so that a corrupted input
can no longer fire a cluster trigger downstream. The change is made in metal
and vias alone, on release 1.4's routed block with three of the top's
spares. The tile, its views, the block's abstract, its pin order and its
constraints are those of release 1.4.

Its figures are those of run 2026-12-21-flag, ``make release`` of the
release commit from a clean clone. The run builds every layout from release
1.0's tile onwards, release 1.2's block from its own commit, and release
1.5's stage. It judges the tile's 1.1 and 1.4 configurations and the block's
1.3, 1.4 and 1.5 configurations under the sign-off command's release bars,
runs every check of the project's own, and writes, reads back and checks
the hand-off views, all in one verdict. Everything that this note leaves out
is as in *Cliffside-CTP release 1.4*.

2. Change
=========

In a crossing whose word 0 has bit 52 set, every cluster slot of words 1 to
3 has its valid bit (bit 24j+23) low and keeps the ET, η and φ that it would
have held (specification, sections 8 and 20.1). Word 0, and every crossing
without the flag, are unchanged. A reader of the results must therefore take
a slot's valid bit, not a non-zero slot, as a cluster.

One gate at the merge's shift input clears the winner's valid bit while the
word 0 register holds the flag, which it does from the crossing's edge 40
until the next crossing's, across all eight picks (specification, section
20.2). The gate is a spare AND2x2, and two spare buffers carry the inverted
flag to it from the one net of the flag whose wiring lies on M1 to M4.

=======================  ============  ==========================================
Spare                    Group         Use
=======================  ============  ==========================================
``spare_g25_AND2x2_0``   g25 (east)    the gate, at the top slot's valid register
``spare_g07_BUFx2_0``    g07 (south)   first repeater of the inverted flag
``spare_g24_BUFx2_0``    g24 (east)    second repeater
=======================  ============  ==========================================

Eight nets changed: the winner's valid net, the flag's tap, the gate's
output, the two repeaters' outputs and the tie nets of the three groups.
Their wires lie on M1 to M4 with the vias V1 to V3, and no other net of
release 1.4 changed. No cell was added, removed, moved or resized, and M5 to
M9 with V4 to V9 are release 1.4's (specification, section 20.5).

3. Views
========

``make release`` writes the views into ``build/handoff/LEVEL`` as for
release 1.4 (integration notes, section 2). The block's views of run
2026-12-21-flag are listed below with their sizes in bytes. A view marked as
changed differs from that of release 1.4 (run 2026-12-20-spares). The
hand-off compares the block's abstract and pin order with release 1.4's
byte for byte, and its timing views arc by arc (integration notes, sections
2.10 and 5.8).

===============  =================  ===========  ===========  =======
View             Block file         Release 1.4  Release 1.5  Changed
===============  =================  ===========  ===========  =======
GDS              ``ctp.gds``         62,052,720   62,070,252  yes
LEF              ``ctp.lef``             98,354       98,354  no
Liberty, SS      ``ctp_ss.lib``       1,666,322    1,666,595  yes
Liberty, TT      ``ctp_tt.lib``       1,677,513    1,677,693  yes
Liberty, FF      ``ctp_ff.lib``       1,667,300    1,667,031  yes
Netlist          ``ctp.v``            3,036,134    3,036,274  yes
SPEF, each       ``ctp_ss.spef``     63,568,052   63,602,016  yes
SDC, mode func   ``ctp.func.sdc``       267,752      267,752  no
SDC, mode shift  ``ctp.shift.sdc``      267,707      267,707  no
Pin order        ``ctp.pins.csv``        51,296       51,296  no
===============  =================  ===========  ===========  =======

The tile's views are release 1.4's. Its abstract, timing views, netlist,
constraints and pin order are equal byte for byte, its SPEF differs in the
date line alone, and its GDS in the time stamps alone, with no layer
changed in any cell. The block's GDS differs in M1 to M4 and V1 to V3 of the
top cell alone (integration notes, section 2.10).

4. Targets and figures
======================

The targets of release 1.5 (specification, section 20.5) are compared below
with the figures of release 1.4 (run 2026-12-20-spares) and of release 1.5
(run 2026-12-21-flag). Timing is from sign-off's extraction, with setup at
SS (0.63 V, 100 C) and hold at FF, and with 5% OCV. "Flat" marks the block
timed with both levels' netlists and parasitics.

===============================  =========================  ============================  ============================
Figure                           Target                     Release 1.4                   Release 1.5
===============================  =========================  ============================  ============================
Cells added, removed, resized    0                          not counted                   0, 0, 0, 0
or moved
Spares used                      the gate and its           none                          ``spare_g25_AND2x2_0``,
                                 repeaters, nearest first                                 ``spare_g07_BUFx2_0``,
                                                                                          ``spare_g24_BUFx2_0``
Nets rerouted                    at most 10                 not counted                   8
Layers changed                   M1 to M4, V1 to V3         not counted                   M1 to M4, V1 to V3; M5 to M9
                                                                                          and V4 to V9 unchanged
Placed cells of the top          24,871                     24,871                        24,871
Setup, mode ``func``             no worse than release      block +20.7, flat +8.3 ps     block +20.7, flat +8.4 ps
                                 1.4 by more than 1 ps
Hold, mode ``func``              as setup                   block +2.5, flat +8.8 ps      block +3.3, flat +8.8 ps
Setup, mode ``shift``            as setup                   block +4,478.4, flat          block +4,478.4, flat
                                                            +4,478.1 ps                   +4,478.1 ps
Port arcs of the block models    within 1 ps of release     the reference                 0.4, 0.2, 0.2 ps at SS, TT,
                                 1.4's                                                    FF
Block abstract and pin order     equal to release 1.4's     the reference                 equal byte for byte
Top's own power, workload, TT    within 0.02 mW of          4.4125 mW                     4.4128 mW
                                 4.4125 mW
Hold buffers of the top          682                        682                           682
===============================  =========================  ============================  ============================

Of the slacks that sign-off reports in each mode and corner, the largest
moves against release 1.4 are -0.86 ps (output setup at FF, from the scan
output of ``u_tile7`` to ``scan_out[38]``) and +0.85 ps (hold at FF, from
``in_tower[301]``), and every other is within 0.1 ps. The winner's valid
path into the gate went from 89.0 to 46.9 ps of setup slack at SS, and from
58.4 to 77.8 ps of hold slack at FF. The flag's new path into the top
slot's valid register has 466.0 ps of setup slack and 150.1 ps of hold
slack (``make gate-slack``). The block's power rose from 39.062 to
39.063 mW. The latency (66 cycles), throughput, coverage (100% of lines and
branches), mutants (29 of 30 and 16 of 20 of control), drop, clock tree
(block insertion 459.3 ps, skew 80.8 ps) and the tile's figures are release
1.4's. The targets of the requirements that the table leaves out are met
with release 1.4's figures.

5. Checks
=========

The release is checked by ``make release`` of the release commit, in run
2026-12-21-flag. Its checks are those of release 1.4, with these changes.

- The block is judged by its 1.5 configuration, with the patched copy of
  releases 1.1 and 1.5, the patched top synthesized again, and release
  1.4's routed block as its frozen start with ``base_layers`` kept.
- The 1.3 and 1.4 block configurations are judged in the same run, under the
  names ``ctp_1_3`` and ``ctp_1_4``, each after a whole run of the tile that
  it holds (release 1.1's tile configuration, now ``ctp_tile_1_1``, and the
  tile's 1.4 configuration).
- The routed 1.5 block is proved equal to the patched RTL
  (``make eq-spare-eco``), the probes and the reset check run on the 1.5
  copy, and ``make check-flag-mutants`` runs seven mutants of the gate.
- ``make check-spares`` judges the 1.5 block with the list of used spares.
- The hand-off compares the block's abstract and pin order with release
  1.4's byte for byte and its timing views with release 1.4's, and lists the
  masks that changed.

Run 2026-12-21-flag, ``make release`` from a clean clone of commit 12d64b7,
passed in 56 min 40 s (MAKE RELEASE PASS), with 29 checks passed at each
tile configuration and 31 at each block configuration. It takes longer than
release 1.4's 29 min 22 s, since it builds release 1.2's block again and
runs five sign-offs. CI (``.ci/run``) in a clean clone of the same commit
with an empty HOME passed 16 checks in 13 min 8 s, beside the ``make
release``. It runs the block's function checks on release 1.5's copy and the
tile's on release 1.1's. ``make signoff`` from another clean clone of the
same commit passed in 54 min 59 s (MAKE SIGNOFF PASS, with the same five
sign-off verdicts), against 25 min 12 s for release 1.4, and judged the 1.3,
1.4 and 1.5 block configurations in one run. Release 1.4, built again by
``make release`` of its commit 92ffa03 in a fresh clone after the change,
passed in 23 min 41 s with views equal to its release run's.

6. Estimates
============

The SRAMs have a typical-only timing view and no layout, as in release 1.4,
so every path through them, the block's power and its drop are estimates.

7. Known weaknesses
===================

- The inverted flag is taken from the output of the hold buffer on the scan
  hop from the flag register, the only net of the flag whose wiring lies on
  M1 to M4. A later change that removes that buffer must move the tap.
- The gate costs the winner's valid path 42.1 ps of setup slack at SS
  (specification, section 20.2). The path keeps 46.9 ps, well above
  the block's worst, but no second gate fits on it.
- The route's blocks beside clock and port-path nets exist only in its
  session, and its markers between held wires and those blocks are not
  counted. Sign-off's DRC and routing checks judge the final layout.
- The three used spares leave groups g07, g24 and g25 without their BUFx2 or
  AND2x2, so a later change near them takes those cells from the next group.
- Sign-off's frozen check counts eight rerouted nets. It does not say which
  wires of those nets changed, and the stage's own comparison, not
  sign-off, shows that no other net moved.
