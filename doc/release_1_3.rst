.. ============================================================================
.. release_1_3.rst : Cliffside-CTP release 1.3
.. ============================================================================

===========================
Cliffside-CTP release 1.3
===========================

1. Release
==========

Release 1.3 is the version of Cliffside-CTP that chip integration takes from
now on. It gates the clocks of the top's feeder and replay registers, which
every earlier release clocked at every edge, and synthesizes and lays out
the top again on release 1.1's ECO tile. The top's own power on the
workload falls from 5.964 to 4.412 mW. The function, the tile and the
block's abstract (LEF and pin order, equal byte for byte) are those of
release 1.2.

Its figures are those of run 2026-12-20-gating, ``make release`` of the
release commit from a clean clone. The run builds release 1.0's tile, the
ECO tile of release 1.1, release 1.2's routed block from its own commit as
the frozen start, and the top of release 1.3. It judges the tile with its
1.1 configuration and the block with its 1.3 configuration under the
sign-off command's release bars, runs every check of the project's own, and
writes, reads back and checks the hand-off views, all in one verdict.
Everything that this note leaves out is as in *Cliffside-CTP release 1.2*.

2. Change
=========

Release 1.2's feeder and replay held 1,404 data registers that were clocked
at every edge and drew 1.818 mW of the top's 5.964 mW on the workload,
although each takes new data at only 13 to 17 edges of a crossing (run
2026-12-20-gating-estimate). Release 1.3 puts them behind 20 clock gates
(commit 480a49c), listed below with the sections of the specification that
describe them. The target for the top's own power was set from that
estimate, made before the layout (specification, section 18.6).

=======================  =====  ==================================  ========  =======
Gate                     Gates  Registers                           Edges     Section
=======================  =====  ==================================  ========  =======
feeder word              8      ``tw_et`` of one tile, with the     0 to 12   11, 18.2
                                halo towers at tiles 0 and 7
write data               2      the words written beside each       1 to 13   11, 18.2
                                macro pair
replay word              8      ``rp_et`` of one tile               26 to 38  11, 18.2
halo                     2      the delay stages and exchange       26 to 42  11, 18.2
                                outputs of one side
=======================  =====  ==================================  ========  =======

Outside its edges a gated register keeps its last value, which the tiles and
the macros never sample (*Cliffside-CTP interface*, section 3). The ports,
the ring byte map, the tables, the schedule and the latency are those of
release 1.2. The testbench's gate table gains the new gates, and its window
of crossings in flight now holds a crossing from its edge 0, at which the
feeder word gates open (specification, section 18.3).

The layout takes release 1.2's flow with two changes, found in five trial
layouts (trials A to E of run 2026-12-20-gating-trials), of which trial D
was taken. The top's registers are aimed 20 ps ahead of the tiles'
registers, with clock pads that never pass their target (specification,
section 14.10), which keeps the tile outputs' hold padding where release 1.2
had it. After detailed routing the top is extracted and each remaining hold
miss gets delay cells next to its pin (specification, section 14.12). The
second change placed 172 cells on the tower inputs into the feeder, whose
registers sit later behind their word gates once extracted than the global
routes showed.

The review of the gating plan found DR-29 to DR-32 before the first layout,
and the first layouts added DR-33 and DR-34 (*Cliffside-CTP design review*).

3. Views
========

``make release`` writes the views into ``build/handoff/LEVEL`` as for
release 1.2 (integration notes, section 2). The views of run
2026-12-20-gating are listed below with their sizes in bytes. A view marked
as changed differs from that of release 1.2. The hand-off compares the
block's abstract and pin order with release 1.2's byte for byte, and every
tile view is that of release 1.1's ECO tile, apart from the time stamps in
its GDS and parasitics (integration notes, section 2.7).

===============  ======================  ==========  =======  =================  ==========  =======
View             Tile file               Bytes       Changed  Block file         Bytes       Changed
===============  ======================  ==========  =======  =================  ==========  =======
GDS              ``ctp_tile.gds``        12,035,118  no       ``ctp.gds``        61,814,328  yes
LEF              ``ctp_tile.lef``            67,063  no       ``ctp.lef``            98,354  no
Liberty, SS      ``ctp_tile_ss.lib``      1,241,167  no       ``ctp_ss.lib``      1,666,331  yes
Liberty, TT      ``ctp_tile_tt.lib``      1,237,462  no       ``ctp_tt.lib``      1,677,435  yes
Liberty, FF      ``ctp_tile_ff.lib``      1,274,757  no       ``ctp_ff.lib``      1,667,429  yes
Netlist          ``ctp_tile.v``           1,182,651  no       ``ctp.v``           2,994,427  yes
SPEF, SS         ``ctp_tile_ss.spef``    13,207,044  no       ``ctp_ss.spef``    63,331,050  yes
SPEF, TT         ``ctp_tile_tt.spef``    13,207,044  no       ``ctp_tt.spef``    63,331,050  yes
SPEF, FF         ``ctp_tile_ff.spef``    13,207,044  no       ``ctp_ff.spef``    63,331,050  yes
SDC, mode func   ``ctp_tile.func.sdc``      173,984  no       ``ctp.func.sdc``      267,752  yes
SDC, mode shift  ``ctp_tile.shift.sdc``     173,775  no       ``ctp.shift.sdc``     267,707  yes
Pin order        ``ctp_tile.pins.csv``       33,574  no       ``ctp.pins.csv``       51,296  no
===============  ======================  ==========  =======  =================  ==========  =======

The block's constraints files differ from release 1.2's only in the register
that each port budget names as its reference pin. The arcs of the block's
models moved at every port (integration notes, section 5.6).

4. Targets and figures
======================

The targets of release 1.3 (specification, section 18.6), and those of the
requirements that the new layout moves, are compared below with the
figures of release 1.2 (run 2026-12-20-recovery) and of release 1.3. Every
figure of release 1.3 is from run 2026-12-20-gating. Timing is from
sign-off's extraction, with setup at SS (0.63 V, 100 C) and hold at FF unless
a corner is named, and with 5% OCV. "Flat" marks the block timed with both
levels' netlists and parasitics, tile registers included.

===============================  =========================  ============================  ============================
Figure                           Target                     Release 1.2                   Release 1.3
===============================  =========================  ============================  ============================
Top's own power, workload, TT    at most 4.70 mW            5.964 mW                      4.412 mW (estimate 4.45 mW)
Hold buffers of the top          at most 1,000              828                           682
Placed cells of the top          at most 24,700             24,350                        24,401
Cell area of the top             at most 3,870 um2          3,830.4 um2                   3,771.0 um2
Setup, mode ``func``             998 ps with 30 ps of       block +57.1 ps, flat          block +20.7 ps, flat
                                 uncertainty                +44.1 ps                      +8.3 ps
Hold, mode ``func``              8 ps of uncertainty        block +7.5 ps, flat +3.6 ps   block +2.5 ps (+4.7 ps at
                                                                                          TT, +10.2 ps at SS), flat
                                                                                          +8.8 ps
Setup, mode ``shift``            100 MHz                    block +4,467.8 ps, flat       block +4,478.4 ps, flat
                                                            +4,422.5 ps                   +4,478.1 ps
Feeder gate enables, flat, SS    setup met                                                +50.1 to +107.1 ps
Block insertion, flat            at most 595 ps             450.4 ps                      459.3 ps
Block skew, flat                 at most 100 ps             42.3 ps                       80.8 ps
Tile insertion and skew          at most 350 ps, 80 ps      200.5 to 201.3 ps, 13.8 ps    200.1 to 201.0 ps, 13.8 ps
Tile models against flat         within 10 ps, both modes   8.7 ps at SS, 6.0 ps at TT,   8.5 ps at SS, 5.8 ps at TT,
                                                            3.9 ps at FF                  3.8 ps at FF
Frozen items of the block        ports, pins, pin order     the start                     kept
                                 and outline of release
                                 1.2
Block abstract and pin order     equal to release 1.2's     the reference                 equal byte for byte
===============================  =========================  ============================  ============================

The enables of the other 12 new gates keep +158.6 to +341.4 ps of setup in
flat timing at SS, and every gate enable of the top meets hold with at
least +114.2 ps at FF, the new ones with at least +153.1 ps. The targets of the requirements that the table leaves
out are met with release 1.2's figures: a latency of 66 cycles with no
spread, 25 cycles a crossing, full line and branch coverage, 44 of 44 pins
matched. The drop is 1.07% in the top and 1.19% with the tile's. The top's
mutants caught are 29 of 30 and 16 of 20 of control, one fewer of control
than in release 1.2. The block's models agree with the routed block within
5.5 ps at SS, 5.8 ps at TT and 4.7 ps at FF.

The top's own power on the workload at TT is listed below by group, from
sign-off's power of each instance, with the estimate of run
2026-12-20-gating-estimate, made before the layout. It is the block's power
less that of the tiles and the SRAMs.

=========================  ===========  ==========  ==============  ===========  ==========
Group                      Cells, 1.2   mW, 1.2     Estimate, mW    Cells, 1.3   mW, 1.3
=========================  ===========  ==========  ==============  ===========  ==========
registers and clock gates  5,614        2.935       1.703           5,634        1.701
clock buffers              633          1.799       1.508           697          1.522
repair buffers             3,893        0.601                       4,100        0.595
hold buffers               828          0.019                       682          0.015
port and load buffers      954          0.153                       833          0.130
other logic                12,428       0.457                       12,455       0.449
total                      24,350       5.964       4.45 (4.27 to   24,401       4.412
                                                    4.51)
=========================  ===========  ==========  ==============  ===========  ==========

The 1,404 gated registers draw 0.564 mW, against 1.818 mW in release 1.2
and 0.567 mW estimated. Their clocks pass 24.6% of the edges at 13 edges a crossing and
32.1% at 17, as estimated.

The top's hold buffers are listed below by the class of their worst hold
path at FF, as ``make check-hold-buffers`` counts them on sign-off's netlist
and parasitics.

=============================================  ===========  ===========
Class                                          Release 1.2  Release 1.3
=============================================  ===========  ===========
block inputs into the feeder                   616          394
tile pins into the median, sums and merge      43           42
register into SRAM pin                         1            10
register to register inside the top            43           156
scan inputs and scan hops                      113          62
ring                                           12           18
total                                          828          682
=============================================  ===========  ===========

Of the 394 buffers on the block inputs, 172 are delay cells placed by the
hold repair after routing (section 2).

5. Checks
=========

The release is checked by ``make release`` of the release commit, in run
2026-12-20-gating. Its checks are those of release 1.2 (*Cliffside-CTP
release 1.2*, section 5), with the block's 1.3 configuration, whose frozen
start is release 1.2's routed block, and the abstract compared with release
1.2's. The gate and tile-port probes hold the 20 new gates to their edges.
Each new gate was tried in a copy of the RTL with its enable held open, on
which the probes fail, and held closed, on which the testbench fails. The
block's configuration without a layout, ``signoff/ctp.toml``, serves only
the block's function checks and the early sign-off of the synthesized top.

Run 2026-12-20-gating, ``make release`` from a clean clone of commit
8102090, whose code the release commit keeps, passed in 26 min 34 s (MAKE
RELEASE PASS). Both levels gave SIGNOFF PASS under the release bars, with 29
checks passed at the tile and 31 at the block, and every project check
passed. ``make signoff`` from another clean clone of the same commit took
30 min 32 s. Release 1.2, built again by ``make release`` of its commit
cc7b6ba in a fresh clone after the change, also passed, in 26 min 49 s. CI
(``.ci/run``) in a clean clone of commit 8102090 with an empty HOME passed
14 checks in 15 min 36 s, beside that ``make signoff``.

6. Estimates
============

The SRAMs have a typical-only timing view and no layout, as in release 1.2,
so every path through them, the block's power and its drop are estimates.
The block's power on the workload at TT is 39.06 mW, against 40.62 mW in
release 1.2, with each SRAM at its estimated 4 mW.
The top's own power is that of the sign-off workload, which holds 223
crossings in 11,884 edges. In steady traffic, one crossing every 25 edges,
the gates pass about half of the edges, and the estimate of the top's own
power is 5.06 mW (run 2026-12-20-gating-estimate).

7. Known weaknesses
===================

The checks not run, the estimates and the weaknesses of release 1.2 hold for
release 1.3 (*Cliffside-CTP release 1.2*, section 7), with the changes
below.

- The arcs of the block's models moved at every port (integration notes,
  section 5.6). The feeder word gates' enables add setup endpoints behind
  ``in_valid`` and ``in_first``, whose setup arcs rise by up to 48.9 ps at
  SS. A tower input's arcs moved by -100.6 to +86.1 ps at SS, and
  ``ring_dout``'s clock-to-output by up to 515.2 ps, within its 10 ns
  budget. Sign-off's own port budgets are met, but a chip closed on release
  1.2 must time its interface again with the models of release 1.3. The
  arcs of release 1.2 were read from the hand-off views of its release run
  (run 2026-12-20-recovery).
- The top's registers are aimed 20 ps ahead of the tiles' registers, which
  widens the block's flat skew to 80.8 ps, within the 100 ps target.
- Setup keeps less margin than in release 1.2: +20.7 ps in the block and
  +8.3 ps flat, on a path of tile 7's scan chain into ``scan_out[38]`` in
  mode ``func``.
- The tower input budget of the layout constraints still counts the 55 ps
  gap of run 2026-12-20-handshake between the mean clock arrival over every
  register and that over the top's own. The gap is about 32 ps in release
  1.3 (mid-point arrivals at SS, run 2026-12-20-gating), so the tower
  inputs' setup is over-constrained by about 23 ps. The feeder word gates'
  enables, the tightest of these paths, keep +50.1 ps in flat timing at SS.
- The top's hold is repaired on the global routes and then on the extracted
  routed top. The repair after routing judges the flow's own extraction,
  which read hold within 1.1 ps of sign-off's in the middle on trial B, with
  3 ps over sign-off's uncertainty, and aims at 1 ps of slack. It left
  +2.5 ps at FF at sign-off. An extraction that agrees less well with
  sign-off's can leave misses that only sign-off shows.
- The hold repairs take the delay cells ``HB1xp67`` to ``HB4xp67``, which
  the platform bars with every fractional-drive cell. Sign-off's electrical
  checks pass on them.
- Eleven mutants survive sign-off's testbench, which watches the block ports
  alone, because none of them changes a block port. Mutants are numbered as in
  the block's 1.3 configuration. Nine break the gate table of the
  specification (section 11) or the tile-port rules of the interface, and
  ``make check-probes`` fails on each of them. These are clock gate enables
  stuck open (tile 6, 92, 100 and 102, top 30, 97 and 101), the feeder's
  ``tw_valid`` held high in a crossing's idle slots (top 95), and the
  handshake's first load decoded without its state (top 100). Top 97, the
  feeder word gates' enable held open, is new in release 1.3, and the probes
  fail on it in all 11 runs.
- No test can catch the lost resets of pass two's ``product_valid`` and
  ``window_valid`` (tile 27 and 97), for the reason given in *Cliffside-CTP
  release 1.0*, section 5. The run ``core_reset`` tries one-cycle resets at
  every odd edge of pass two.
- Outside their edges the gated registers keep stale values, which the
  tiles and the macros never sample. That rests on the testbench and the
  probes. A sequential equivalence of the block's RTL against release 1.2's at the block ports was tried and not decided, so it is not part of ``make signoff``. With the tiles cut out the check fails for a core reset that comes while ``in_valid`` is high outside a crossing, because release 1.2 loads that word and a tile takes it in reset, so the tiles' registers differ for a few cycles, and a proof with the tiles and SRAMs on both sides did not fit. With the reset at power-up only, a proof of the signals that the tiles and SRAMs sample passed (run 2026-12-20-gating, section 7).
- ``checks/power_groups.py``, which made the power estimate from release
  1.2's report, stops on release 1.3's, because one gated register's cell
  has too few registers of its kind for its energy fit. The figures by group
  of section 4 were read with its grouping of the registers alone (run
  2026-12-20-gating, section 9). Since commit 11940db the script reads a
  gated report and gives the same figures from it (release 1.4).
- Trials D and E of run 2026-12-20-gating-trials ran in scratch copies with
  the flow's stages called directly, and only B and D were timed by
  sign-off. The taken flow was then built by make and gave the same layout
  as trial D.
