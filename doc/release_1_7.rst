.. ============================================================================
.. release_1_7.rst : Cliffside-CTP release 1.7, update handshake repair
.. ============================================================================

=============================
Cliffside-CTP release 1.7
=============================

1. Release
==========

Release 1.7 repairs the configuration ring's update handshake in both
products. A shift is taken at every ring edge at which the loader samples
``ring_done`` low, and ``ring_done`` falls at ring edge 4 after the edge
that samples ``ring_update`` low, also after a core reset near the release
and after ``ring_update`` is raised again in Released. The products are
listed below. Each keeps the outlines, pins and pin orders of the release
that it replaces, which sign-off's frozen check holds.

=================  ==========  =============================================================
Product            Replaces    Layout
=================  ==========  =============================================================
release 1.7,       1.5         release 1.5's tile, the top synthesized and laid out again
998 ps                         inside release 1.5's block boundary
release 1.7,       1.6         the grade tile of release 1.6, the top synthesized and laid
950 ps grade                   out again inside the same boundary
=================  ==========  =============================================================

Its figures are those of run 2026-12-22-ring-balance, ``make release`` of
the release commit 6b168c3 from a clean clone, which built every layout,
judged every product under the release bars and wrote the hand-offs
(section 6). Everything that this note leaves out is as in *Cliffside-CTP
release 1.5* and *Cliffside-CTP release 1.6*.

2. Handshake
============

The change is in the top's handshake alone (specification, section 22.1).
The core side's busy flag follows the request through a core reset. The
request to the core is let go at the ring edge after ``ring_done`` rises, so
the core side is idle through Done and Released, and a request raised again
there does not reach the core. ``ring_done`` falls once ``ring_update`` has
been low at five ring edges and the core side is idle, counted by three new
registers on the ring side. Two rules at the ports changed, and
*Cliffside-CTP interface* gives them in 5.1, 6.4 and 7.1.

- A request raised again in Released holds ``ring_done`` high while
  ``ring_update`` is high, and the core makes no load for it.
- A core reset that comes after the second load may let ``ring_done`` rise
  from the loads made before the reset, which hold the same bytes.

A loader that follows the integration notes (section 9) needs no change.

3. Tests
========

The update handshake bench (specification, section 22.2) runs 3,162 cases
at the block's ports against three loaders: core resets around the release,
with and without a crossing at the first accepted edge, requests raised
again at each edge of Released, and long core resets after the idle load.
Release 1.5's RTL fails 1,137 of them, and release 1.7's none, at 998 ps
and at 950 ps. ``make signoff`` and CI run it with the probes and the
four-state reset check on release 1.7's patched copy.

4. Layout
=========

Both tops were laid out again with the hooks of ``flow/handshake``
(specification, section 22.3): room kept for the south strip's spare
groups, the reset ports' input buffers kept, the 998 ps block's ring bytes
moved out of the south strip's east end, the SRAM clock feed buffers at
their taps, and the hold repair on the global routes with wire estimates
from the extraction rules. The tiles are those of releases 1.5 and 1.6.

The grade's top takes one more stage, after detailed routing
(``flow/grade/ring_balance.tcl``). It extracts the routed block, measures at
FF the tiles' ring registers, from the tile pins and the FF view's
insertion, and the top's ring registers, and puts pads before the root of
the top's ring register tree until the top's registers are 20 ps after the
tiles', the clock tree's aim (specification, sections 14.10 and 22.3).
Before the pads the routed top clocked its ring registers 40.9 ps before
the tiles' at FF (191.2 against 232.1 ps), where the placement's estimate
at SS had put both sides level. Four ``BUFx4`` pads bring them to 247.4 ps
against the tiles' 233.6 ps, and the hold repair on the extracted block
after them adds no cell. In flat timing at FF the top's ring registers now
lie 9.2 ps after the tiles' on the mean of the late arrivals (264.7 against
255.5 ps), and ``ring_dout[5]`` and ``ring_dout[7]`` meet hold at +35.7 and
+39.2 ps in both modes. The 998 ps block keeps its layout (section 7).

5. Targets and figures
======================

The targets (specification, sections 21.6 and 22.4) are compared below with
the figures of run 2026-12-22-handshake. Timing is from sign-off's
extraction, with setup at SS (0.63 V, 100 C) and hold at FF, and with 5%
OCV. "Flat" marks the block timed with both levels' netlists and
parasitics. Where a target differs between the products, the grade's is
given after a slash.

=============================  =======================  =======================  =======================
Figure                         Target                   Release 1.7, 998 ps      Release 1.7, 950 ps
=============================  =======================  =======================  =======================
``clk`` period                 998 ps / at most 950 ps  998 ps                   950 ps
Setup at SS, mode ``func``     at least 0               tile +44.4, block        tile +17.4, block
                                                        +50.4, flat +44.1 ps     +48.2, flat +16.9 ps
Setup at SS, mode ``shift``    at least 0               block +4,515.9 ps        block +4,519.4 ps
Hold at FF                     at least 0               tile +10.6, block +7.7,  tile +7.5, block +8.3,
                                                        flat +7.6 ps             flat +9.3 ps
Top cell area                  at most 3,870 / 4,000    3,835.7 um2              3,775.1 um2
                               um2
SLVT share of cells            at most 25% each         tile 3.1%, top 5.0%      tile 1.5%, top 9.6%
Block power, workload at TT    - / at most 42.0 mW      39.10 mW                 39.71 mW
Top's own power, workload      at most 4.70 mW / -      4.447 mW                 4.536 mW
Hold buffers, top              at most 1,000            761                      674
Clock insertion, flat          350 ps tile, 595 ps      200.8 ps, 449.2 ps       210.4 ps, 491.1 ps
                               block
Clock skew, flat               80 ps tile, 100 ps       13.8 ps, 51.3 ps         10.7 ps, 62.4 ps
                               block
Tile models against flat       within 10 ps             8.6 ps at SS             1.6 ps at SS, 2.0 ps
timing                                                                           at FF
Spare groups                   12 a tile, at least 24   12, 31; farthest cell    12, 32; farthest cell
                               in the top, reach 20 um  18.9 um from a centre    18.9 um from a centre
Drop                           3% a rail                1.19% together           1.24% together
Placed cells, top              -                        24,815                   24,381
=============================  =======================  =======================  =======================

The grade's worst flat hold at FF, +9.3 ps, is on a scan input of the
handshake's request synchronizer in the top, and the ring outputs keep
+35.7 ps (section 4).

The latency (66 cycles), throughput (one crossing in 25 cycles), coverage
(100% of lines and branches at both levels) and mutants (tile 28 of 30 and
16 of 20 of control, top 29 of 30 and 16 of 20) are those of releases 1.5
and 1.6. Sign-off's mutation check leaves no survivor in the handshake's
new registers.

6. Checks
=========

``make release`` judges release 1.5's chain as before, release 1.7's 998 ps
block with the steps whose names begin with ``handshake_`` and release
1.5's tile steps, and the grade with its steps and release 1.7's bench,
probes and reset check, and prints a verdict for each.

In run 2026-12-22-ring-balance ``make release`` of commit 6b168c3 built
every layout from a clean clone in 17 min 41 s, with the locked files
beside it and an empty HOME, ran every step of the three products with the
sign-off command's release bars in 69 minutes and wrote the three
hand-offs. CI (``.ci/run``) of the same commit passed 23 checks in 8 min
8 s from a clean clone with an empty HOME.

The verdicts were these.

========================  ==================================================================
Product                   Verdict
========================  ==================================================================
release 1.5               MAKE RELEASE PASS (release 1.5): SIGNOFF PASS for the tiles of
                          releases 1.1 and 1.4 (29 checks each) and the blocks of releases
                          1.3, 1.4 and 1.5 (31 each), every check of the project's own and
                          the hand-off
release 1.7, 998 ps       MAKE RELEASE PASS (release 1.7): SIGNOFF PASS for the tile (29
                          checks) and the block (31), every check of the project's own and
                          the hand-off
release 1.7, 950 ps       MAKE RELEASE PASS (950 ps grade): SIGNOFF PASS for the tile (29)
grade                     and the block (31), every check of the project's own and the
                          hand-off
========================  ==================================================================

7. Known weaknesses
===================

- The 998 ps block's top ring registers lie 18.0 ps before the tiles' on
  the mean of the late arrivals at FF in flat timing, against the clock
  tree's aim of 20 ps after, the disagreement that the grade's ring
  balance stage corrects (section 4). Its ring outputs keep +33.9 ps of
  flat hold, and the stage runs in the grade alone, so that the 998 ps
  layout and figures stand.
- The ring balance stage takes the tiles' ring registers from the tile
  pins and the FF view's insertion, not from the tiles' netlists. It reads
  the grade's top registers 13.8 ps after the tiles', flat timing 9.2 ps.
- The update handshake bench runs with a 20 ns ring clock at 998 and 950 ps
  only. A restart that a core reset can still cause after ``ring_done``
  rises ends within 55 ``clk`` cycles, inside three ring edges, which holds
  for ``clk`` periods up to about 1.09 ns (specification, section 12.2).
- A core reset while the core still owes the second load of an update
  whose request is already low drops that load, as in release 1.5.
- The layout hooks of ``flow/handshake`` came from failed first runs of this
  release (run 2026-12-22-handshake, section 4), and only the last run is
  built by make. The room kept for the spare groups, the ring bytes' move
  and the kept reset buffers act on this layout's placement, and a later
  netlist may need them again or differently.
- The tower inputs' hold padding was not measured again on the new layouts
  (run 2026-12-21-grade-hold-padding measured release 1.6's).
- The grade tile keeps its +17.4 ps of setup and its budgets from release
  1.5's routed block, and the flat timing check still runs in the layout
  tool's timer (release 1.6, section 6).
- The SRAMs have a typical-only view and no layout, so their paths, the
  block's power and its drop are estimates.
