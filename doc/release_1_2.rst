.. ============================================================================
.. release_1_2.rst : Cliffside-CTP release 1.2
.. ============================================================================

===========================
Cliffside-CTP release 1.2
===========================

1. Release
==========

Release 1.2 is the version of Cliffside-CTP that chip integration takes from
now on. It lays the top out again, from the RTL and the synthesized netlist
of release 1.1 and on release 1.1's ECO tile, to recover the top's hold
buffers, cell area and power. The function, the tile and the block's
abstract (LEF and pin order, equal byte for byte) are those of release 1.1.

Its figures are those of run 2026-12-20-recovery, ``make release`` of the
release commit from a clean clone. The run builds release 1.0's tile, the
ECO tile of release 1.1, release 1.1's routed block from its own commit as
the frozen start, and the top of release 1.2. It judges the tile with its 1.1
configuration and the block with its 1.2 configuration under the sign-off
command's release bars, runs every check of the project's own, and writes,
reads back and checks the hand-off views, all in one verdict. Everything that
this note leaves out is as in *Cliffside-CTP release 1.1*.

2. Change
=========

Release 1.1's top held 3,913 hold buffers among its 27,595 placed cells (run
2026-12-20-recovery-table). Most of them padded three classes of path, each
for a cause of its own. The classes and the changes of release 1.2 are
listed below with the sections of the specification that describe them.
The specification, section 17, gives the measurements, the trials and the
targets.

==============================  ============  ============================================  ============
Path class                      Hold          Change in release 1.2                         Section
                                buffers in
                                release 1.1
==============================  ============  ============================================  ============
block inputs into the feeder    1,555         hold repaired on the global routes,           14.11, 14.12
                                              with the library's delay cells, 3 ps over
                                              sign-off's hold uncertainty
scan hop along a chain          1,698         the top's chains ordered by clock net, and    14.12
                                              hold repaired on the global routes
register into SRAM pin          542           each SRAM clocked 60 ps ahead of the          14.10
                                              registers at SS
register to register, scan      64, 21, 28    hold repaired on the global routes, 3 ps      14.11, 14.12
input port into its first                     over sign-off's hold uncertainty
flop, ring
==============================  ============  ============================================  ============

The tile clock plan of release 1.1 is kept, because closing the gap between
the tile registers and the top's cost 1,082 hold buffers on the tile outputs
in trial A of run 2026-12-20-recovery-trials (specification, section 14.10).
The tile outputs into the median, sums and merge, which took 5 hold buffers
in release 1.1, take 43 in release 1.2. The causes were fixed class by
class in the seven trials of that run (A, B and F to J), and release 1.2
takes the flow of trial I. The review of the recovery plan found DR-23 to
DR-28 (*Cliffside-CTP design review*), each covered by a check of ``make
release`` or a run.

The RTL and the synthesized netlist are unchanged. The top's chains are
stitched again, so the function is held by sign-off's equivalence of the
final netlist with the synthesized netlist, by its check of the netlists
against the RTL and by the scan shift simulation through every chain
(specification, section 17.1). The ports, the ring byte map, the tables,
the schedule and the latency are those of release 1.1.

3. Views
========

``make release`` writes the views into ``build/handoff/LEVEL`` as for
release 1.1 (integration notes, section 2). The views of run
2026-12-20-recovery are listed below with their sizes in bytes. A view marked
as changed differs from that of release 1.1. The hand-off compares the
block's abstract and pin order with release 1.1's byte for byte, and every
tile view is that of release 1.1's ECO tile (integration notes, section 2.6).

===============  ======================  ==========  =======  =================  ==========  =======
View             Tile file               Bytes       Changed  Block file         Bytes       Changed
===============  ======================  ==========  =======  =================  ==========  =======
GDS              ``ctp_tile.gds``        12,035,118  no       ``ctp.gds``        60,861,078  yes
LEF              ``ctp_tile.lef``            67,063  no       ``ctp.lef``            98,354  no
Liberty, SS      ``ctp_tile_ss.lib``      1,241,167  no       ``ctp_ss.lib``      1,687,852  yes
Liberty, TT      ``ctp_tile_tt.lib``      1,237,462  no       ``ctp_tt.lib``      1,700,387  yes
Liberty, FF      ``ctp_tile_ff.lib``      1,274,757  no       ``ctp_ff.lib``      1,691,575  yes
Netlist          ``ctp_tile.v``           1,182,651  no       ``ctp.v``           2,972,452  yes
SPEF, SS         ``ctp_tile_ss.spef``    13,207,044  no       ``ctp_ss.spef``    61,416,373  yes
SPEF, TT         ``ctp_tile_tt.spef``    13,207,044  no       ``ctp_tt.spef``    61,416,373  yes
SPEF, FF         ``ctp_tile_ff.spef``    13,207,044  no       ``ctp_ff.spef``    61,416,373  yes
SDC, mode func   ``ctp_tile.func.sdc``      173,984  no       ``ctp.func.sdc``      280,160  yes
SDC, mode shift  ``ctp_tile.shift.sdc``     173,775  no       ``ctp.shift.sdc``     280,095  yes
Pin order        ``ctp_tile.pins.csv``       33,574  no       ``ctp.pins.csv``       51,296  no
===============  ======================  ==========  =======  =================  ==========  =======

The block's constraints files differ from release 1.1's only in the register
that each port budget names as its reference pin. The arcs of the block's
models moved at every port (integration notes, section 5.5).

4. Targets and figures
======================

The targets of release 1.2 (specification, section 17.5), and those of the
requirements that the new layout moves, are compared below with the
figures of release 1.1 (runs 2026-12-20-eco and 2026-12-20-recovery-table)
and of release 1.2. Every figure of release 1.2 is from run
2026-12-20-recovery. Timing is from sign-off's extraction, with setup at SS
(0.63 V, 100 C) and hold at FF unless a corner is named, and with 5% OCV.
"Flat" marks the block timed with both levels' netlists and parasitics, tile
registers included.

===============================  =========================  ============================  ============================
Figure                           Target                     Release 1.1                   Release 1.2
===============================  =========================  ============================  ============================
Hold buffers of the top          at most 1,000              3,913                         828
Repair buffers by path class     none set                   3,915                         3,609
Placed cells of the top          at most 24,700             27,595                        24,350
Cell area of the top             at most 3,870 um2          4,087.1 um2                   3,830.4 um2
Top's own power, workload, TT    at most 6.03 mW            6.158 mW                      5.964 mW
Setup, mode ``func``             998 ps with 30 ps of       block +26.3 ps, flat          block +57.1 ps, flat
                                 uncertainty                +18.7 ps                      +44.1 ps
Hold, mode ``func``              8 ps of uncertainty        block +9.7 ps, flat +6.1 ps   block +7.5 ps (+13.0 ps at
                                                                                          TT, +15.3 ps at SS), flat
                                                                                          +3.6 ps
Setup, mode ``shift``            100 MHz                    block +4,545.0 ps, flat       block +4,467.8 ps, flat
                                                            +4,512.2 ps                   +4,422.5 ps
Block insertion, flat            at most 595 ps             480.1 ps                      450.4 ps
Block skew, flat                 at most 100 ps             70.9 ps                       42.3 ps
Tile insertion and skew          at most 350 ps, 80 ps      at most 200.9 ps, 13.8 ps     200.5 to 201.3 ps, 13.8 ps
Tile models against flat         within 10 ps, both modes   8.6 ps at SS, 5.8 ps at TT,   8.7 ps at SS, 6.0 ps at TT,
                                                            3.8 ps at FF                  3.9 ps at FF
Frozen items of the block        ports, pins, pin order     the start                     kept
                                 and outline of release
                                 1.1
Block abstract and pin order     equal to release 1.1's     the reference                 equal byte for byte
===============================  =========================  ============================  ============================

The block's own clock, in sign-off's figures of the same run, has a skew of
24.3 ps and a latency of 404.8 ps. The targets of the requirements that the
table leaves out are met with release 1.1's figures: a latency of 66 cycles
with no spread, 25 cycles a crossing, full line and branch coverage, the
same mutants caught, 44 of 44 pins matched, and a drop of 1.09% in the top
and 1.20% with the tile's. The block's models agree with the routed block
within 3.6 ps at SS, 3.9 ps at TT and 3.7 ps at FF, against 6.5, 5.8 and
4.3 ps in release 1.1.

The top's own power on the workload at TT is listed below by group, from
sign-off's power of each instance. It is the block's power less that of the
tiles and the SRAMs.

=========================  ===========  ==========  ===========  ==========
Group                      Cells, 1.1   mW, 1.1     Cells, 1.2   mW, 1.2
=========================  ===========  ==========  ===========  ==========
registers and clock gates  5,614        2.963       5,614        2.935
clock buffers              610          1.788       633          1.799
repair buffers             3,982        0.643       3,893        0.601
hold buffers               3,913        0.173       828          0.019
port and load buffers      939          0.131       954          0.153
other logic                12,537       0.462       12,428       0.457
total                      27,595       6.158       24,350       5.964
=========================  ===========  ==========  ===========  ==========

The group of repair buffers also holds the buffers of splits, long wires and
cell remapping, so it counts more cells than the repair buffers classed by
path. Of the 828 hold buffers, 104 are on scan hops and 1 is at an SRAM pin,
and 640 stand in the south strip, 108 in the north strip and 80 in the SRAM
columns.

5. Checks
=========

The release is checked by ``make release`` of the release commit, in run
2026-12-20-recovery. Its checks are listed below.

=====================================  ==========================================================
Check                                  What it holds
=====================================  ==========================================================
Bump feed points of the drop           committed copy equal to the grid step's
Sign-off of ``ctp_tile``, release      the ECO tile with its configuration of release 1.1
bars
Sign-off of ``ctp``, release bars      the block with its configuration of release 1.2
                                       (``signoff/ctp_1_2.toml`` at commit cc7b6ba): the
                                       frozen ports, pins, pin order and outline of release
                                       1.1's block, and the goals for placed cells, cell area
                                       and the top's own power
ECO equivalence                        the routed ECO tile equal to the patched RTL
Rule check                             the 1.0 testbench fails on the 1.1 RTL, the 1.1 run
                                       ``thresholds`` fails on the 1.0 RTL, and each passes
                                       on its own RTL
Gate and tile-port probes              every run passes on the patched RTL
Four-state reset                       no control output unknown after reset, patched RTL
Scan shift                             every chain of both levels shifted in simulation
Flat timing                            setup and hold of both modes at SS and FF, no failing
                                       endpoint
Clock trees                            insertion and skew of the block and of each tile
Tile models against flat timing        within 10 ps at SS, TT and FF, in both modes
Pin match, floorplan, block targets    east pins at their west partners, both floorplans
                                       within their targets, channels, aspect and drops
Hold buffers                           at most 1,000 in the top, by ``make check-hold-buffers``
Hand-off read-back                     each level's views read in OpenROAD and its GDS in
                                       KLayout
Abstract                               the block's LEF and pin order equal to release 1.1's
Block models against the routed block  within 10 ps at SS, TT and FF, in both modes, reset pins
                                       not judged
=====================================  ==========================================================

Run 2026-12-20-recovery, ``make release`` from a clean clone of commit
f754fc7 and again of commit 2c64756, whose code differs only in comments and
one unused line, passed in 28 min 20 s and 25 min 6 s (MAKE RELEASE PASS),
with the same figures. Both levels gave SIGNOFF
PASS under the release bars, with 29 checks passed at the tile and 31 at the
block, and every check above passed. The block's hold buffers were counted
at 828, its models agreed with the routed block within 3.6 ps at SS, 3.9 ps
at TT and 3.7 ps at FF, and its LEF and pin order were equal to release
1.1's. Release 1.1, built again by ``make release`` of its commit 620a78a
in a fresh clone after the change, also passed, in 26 min 55 s, with the
same views as release 1.1's release run.

6. Estimates
============

The SRAMs have a typical-only timing view, which every corner reads with a
10% derate, and no layout. Every path into or out of an SRAM is therefore an
estimate, at the slow and fast corners above all, and so is the SRAMs'
clock lead, 60 ps at SS in the flow's estimate and about 36 ps at FF
(specification, section 14.10). The block's power on the workload and its
drop take each SRAM at its estimated 4 mW and are estimates too. The top's
own power leaves out the SRAMs' and the tiles' power.

7. Known weaknesses
===================

The checks not run, the estimates and the weaknesses of release 1.1 hold for
release 1.2 (*Cliffside-CTP release 1.1*, section 5), with the changes
below. In run 2026-12-20-recovery the command's rtl check rests 115 of 5,589
compare points of the tile and 267 of 19,187 of the block on 20,000 random
cycles, and the block's DRC markers that are not judged lie in 16 rules that
stock blocks also break.

- The arcs of the block's models moved at every port (integration notes,
  section 5.5). At SS a tower input's hold moved by -50.9 to +66.7 ps and
  its setup by -80.0 to +57.2 ps, and a result's clock-to-output by -134.3
  to +51.1 ps. The scan ports' arcs moved by up to 223.6 ps, because the
  chains were stitched again and each scan port meets other flops. The
  tower inputs' hold arcs rise where their padding was cut. Sign-off's own
  port budgets are met, but a chip closed on release 1.1 must time its
  interface again with the models of release 1.2.
- The ring registers are clocked 23 to 38 ps later than in release 1.1
  (37.5 ps at SS and 22.6 ps at FF for the top's, 36.2 ps and 23.3 ps for
  the tiles'), because the ring's tree was built one to two levels deeper on
  the new placement. The ring ports' hold arcs rise by up to 64.9 ps and
  their setup arcs fall by up to 109.4 ps at SS.
- The tower input budget of the layout constraints, 455 ps, still counts
  the 55 ps by which the mean clock arrival over every register trailed the
  mean over the top's own registers at SS in run 2026-12-20-handshake. In
  release 1.1 the gap was 32.5 ps, and in release 1.2 (run
  2026-12-20-recovery) it is 16 ps, so the flow times the tower inputs'
  setup tighter than flat timing needs.
  Their setup can spare it (specification, section 14.11).
- The top's hold is repaired on the global routes to 3 ps over sign-off's
  hold uncertainty. In trial I, sign-off's extraction read the tower inputs'
  hold 4.3 ps worse than the flow's estimate in the middle and 18.0 ps
  worse at worst, more than the 3 ps. The hold of +7.5 ps at FF (flat
  +3.6 ps) therefore rests on the repair's own excess as well (least hold
  slack after repair +6.6 ps in trial I), which another netlist or flow
  need not give. Both are less than release 1.1's +9.7 ps and +6.1 ps.
- Trials G and H of run 2026-12-20-recovery-trials ran on 6 threads and the
  others on 8, so their figures are not strictly comparable with those of
  the other trials. Neither was taken.
- The replay and feeder registers are still clocked at every edge. Gating
  them is a change of the RTL, which release 1.2 leaves out (specification,
  section 17.2).
