.. ============================================================================
.. release_1_6.rst : Cliffside-CTP release 1.6, the 950 ps grade
.. ============================================================================

==========================================
Cliffside-CTP release 1.6, 950 ps grade
==========================================

1. Release
==========

Release 1.6 is a second speed grade of Cliffside-CTP: release 1.5's
function with both levels laid out again and closed with ``clk`` at 950 ps
(1.053 GHz) at SS. Parts of this grade run the 1.002 GHz system clock with
5% of frequency margin at the slow corner. The grade is a drop-in part, with
release 1.5's outlines, pins, abstracts and pin orders at both levels.
Release 1.5 stays the 998 ps product, and its layouts, configurations and
views do not change.

Its figures are those of run 2026-12-21-grade, ``make release`` of the
release commit from a clean clone. The run builds release 1.5's chain of
layouts and the grade, judges each under the sign-off command's release
bars, runs the project's checks on both, writes and reads back both
hand-offs, and gives each product a verdict of its own. Everything that
this note leaves out is as in *Cliffside-CTP release 1.5*.

2. Grade
========

Both levels are synthesized from release 1.5's patched copy with the
grade's constraints and laid out again in ``build/grade`` with the
project's flow (specification, section 21). No RTL, patch, model, case or
testbench file changes, and the final netlists of both levels are proven
equal to the patched RTL. The changes of the layout are these.

- The tile's port budgets are derived port by port from release 1.5's
  routed block: the top keeps its measured part of each transfer and the
  tile the rest of 920 ps (specification, section 21.3).
- The tile's repair may move scan flops to the L and SL flavours of their
  size, and its setup repair stops at an area cap, so that the tile closes
  by threshold voltage inside its frozen outline. Its cells filled 55.4% of
  the core (1,360.4 um2) after the first placement at 950 ps, 57.9% once
  routed and 58.5% with the spares.
- The tile's views are written on sign-off's parasitics of the final tile,
  and the block is laid out on them.
- A block chain that would end on a synchronizer's first stage takes the
  last flop that is no first stage to its end.

The block's port budgets stay absolute, since the logic outside the block
does not get faster with the grade, and every exception, uncertainty and
derate of release 1.5 stands.

3. Views
========

``make release`` writes the grade's views into ``build/handoff_950/LEVEL``
with the files of release 1.5's hand-off, reads them back, and holds both
pin orders to release 1.5's byte for byte and both abstracts to release
1.5's in every pin and the outline (integration notes, section 2.11). The
abstracts came out equal byte for byte, obstructions included. Every other
view is new, and the block's port arcs move by up to 438.1 ps at SS on the
ring outputs and 271.7 ps on the result outputs, so a chip that holds
release 1.5 must time its interface again with the grade's models
(integration notes, section 5.9).

4. Targets and figures
======================

The grade's targets (specification, section 21.6) are compared below with
release 1.5's figures (run 2026-12-21-flag) and the grade's (run
2026-12-21-grade). Timing is from sign-off's extraction, with setup at SS
(0.63 V, 100 C) and hold at FF, and with 5% OCV. "Flat" marks the block
timed with both levels' netlists and parasitics.

=============================  ======================  =======================  =======================
Figure                         Target                  Release 1.5, 998 ps      Release 1.6, 950 ps
=============================  ======================  =======================  =======================
``clk`` period                 at most 950 ps          998 ps                   950 ps
Setup at SS, mode ``func``     at least 0              tile +44.4, block        tile +17.4, block
                                                       +20.7, flat +8.4 ps      +26.6, flat +16.9 ps
Setup at SS, mode ``shift``    at least 0              tile +4,724.4, block     tile +4,706.1, block
                                                       +4,478.4 ps              +4,521.7 ps
Hold at FF                     at least 0              tile +10.6, block +3.3,  tile +7.5, block +8.4,
                                                       flat +8.8 ps             flat +9.6 ps
Hold at SS                     at least 0              not listed               tile +29.9, block
                                                                                +22.5, flat +26.4 ps
Tile utilization, final,       58 +/- 1%               58.7%                    58.5% (1,437.4 um2)
spares included
Top cell area                  at most 4,000 um2       3,814.2 um2              3,867.9 um2
SLVT share of cells            at most 25% each        tile 3.1%, top 10.1%     tile 1.5%, top 10.0%
Block power, workload at TT    at most 42.0 mW         39.06 mW                 39.81 mW
Hold buffers, top              at most 1,000           682                      928
Clock insertion, flat          350 ps tile, 595 ps     201.0 ps, 459.3 ps       211.4 ps, 465.0 ps
                               block
Clock skew, flat               80 ps tile, 100 ps      13.8 ps, 80.8 ps         10.7 ps, 71.0 ps
                               block
Tile models against flat       within 10 ps            8.5 ps at SS             1.3 ps at SS, 2.0 ps
timing                                                                          at FF
Spare groups                   12 a tile, at least 24  12, 31                   12, 31; farthest cell
                               in the top, reach 20                             18.8 um from a centre
                               um
Pins                           release 1.5's           the reference            pin orders and
                                                                                abstracts equal byte
                                                                                for byte
Function                       equivalence and the     proved, bench passes     proved, bench passes
                               bench on the final                               on both final netlists
                               netlists
=============================  ======================  =======================  =======================

The top's own power on the workload is 4.637 mW (release 1.5: 4.413 mW),
and the SRAMs count 35.17 mW together with the tiles' 0.912 mW each. The
latency (66 cycles), throughput (one crossing in 25 cycles), coverage (100%
of lines and branches at both levels) and mutants (tile 28 of 30 and 16 of
20 of control, top 29 of 30 and 16 of 20) are those of release 1.5. The
drop is 0.14% in the tile and 1.10% in the top, 1.24% together. The top
holds 24,686 placed cells and the tile 9,306, with 18,041 and 7,969
synthesized.

5. Checks
=========

``make release`` judges release 1.5 as before and the grade with these
steps, whose verdict is printed on its own line.

- Sign-off of the grade tile (``signoff/ctp_tile_950.toml``) and block
  (``signoff/ctp_950.toml``), each with its goals and with release 1.5's
  layout as the frozen start of its outline, pins and pin order.
- ``make eq-grade-tile`` and ``eq-grade-top``: both routed levels proved
  equal to the patched RTL.
- Feed points, scan shift, flat timing, clock tree, model agreement, pin
  match, floorplan (utilization and SLVT share), block targets and hold
  buffers, by the project's checks with the grade's configurations,
  constraints, layouts and views, and ``make check-spares-grade``.
- ``make handoff-grade``: the grade's views, read back and compared with
  release 1.5's.

CI takes the grade tile through global placement with its equivalence and
early sign-off, and runs the early sign-off of the grade top's synthesized
netlist, which needs the routed grade tile's views. It runs its checks in
three lanes side by side after the model and the patched copies.

``make release`` of the release commit 58004c1 passed in 79 min 5 s (run
2026-12-21-grade). On a second machine, ``make signoff`` from a clean clone
of commit 3ad407f passed in 132 min 54 s with the same figures, beside two
CI runs: 18 checks passed in 22 min 8 s one after another on commit 3ad407f
and in 17 min 29 s in lanes on commit 7f92a44, against the 20 minutes aimed
at. ``make release`` of release 1.5's commit a59770c in a fresh clone after
the change passed in 98 min 13 s, and its views equal release 1.5's (run
2026-12-21-grade, section 5).

6. Known weaknesses
===================

- The grade tile's setup slack at SS is +17.4 ps, against release 1.5's
  +44.4 ps, so a later change in the tile has less room than before.
- The tile budgets rest on release 1.5's routed block. The grade's block
  meets them with room (the tile ports' flat slack is at least +66.7 ps),
  but a later block layout must be checked against them again by flat
  timing.
- The top holds 928 hold buffers against the bound of 1,000, 246 more than
  release 1.5 (682). 747 of them lie on the hold paths of the tower inputs
  into the feeder, 1.7 cells for each padded endpoint and most of them
  delay cells, against 394 on 378 endpoints in release 1.5 (run
  2026-12-21-grade-hold-padding). They pad those paths by 46.9 ps on the
  mean at FF where sign-off's timing needs 12.1 ps, so hold there meets
  with 37.0 ps to spare. The top's hold repair ran on the global routes, on
  a wire estimate from the platform's layer values. It put the feeder
  registers' clock 26.1 ps late against sign-off's extraction, and the
  reference register that its constraints named 15.1 ps later than
  sign-off's, so it saw 15 ps more need at every tower input and left
  nothing for the routed hold repair. In release 1.3's layout, whose
  reference register was a feeder register, the same estimate erred the
  other way, and the routed repair added 170 cells there. The grade's own
  need is 4.5 ps higher too, because its feeder registers are clocked
  8.6 ps later. A later layout whose estimate takes the extraction rules,
  which put launch and capture within 3.5 ps of sign-off's on the saved
  routes, would leave about 420 delay cells on the tower inputs and about
  600 hold buffers in the top, before the repair's own excess.
- The grade's tile budgets were derived from flat timing in the layout
  tool's timer, which times an output against its reference register's
  early clock, so the top's part of each tile output is 52.3 ps more than
  sign-off's timer would give, and the tile shares of the outputs are that
  much tighter (run 2026-12-21-grade-first-timing, section 4). The
  project's flat timing check reads the outputs the same way.
- The tile's stitch order did not change. The chains' last flops sit in the
  bottom rows beside the scan outputs, and the scan output paths closed by
  the flops' threshold and the top's repeaters alone.
- The trials T2, T3 and B2 ran in the development tree, and only the kept
  layouts T4 and B3 are built by make (run 2026-12-21-grade-trials).
- The SRAMs have a typical-only view and no layout, as in release 1.5, so
  their paths, the block's power and its drop are estimates.
