.. ============================================================================
.. 2026-12-20-recovery-trials.rst : trial layouts of the release 1.2 top
.. ============================================================================

=================================
Trial layouts of the 1.2 top
=================================

1. Run
======

Release 1.2 lays the top out again from the RTL and synthesized netlist of
release 1.1, on the ECO tile, to recover the hold buffers, cells and power
that run 2026-12-20-recovery-table traced. Seven trials (A, B, F, G, H, I and
J) each laid out the top from the released netlist on the ECO tile's views.
They ran on copies of the working tree in a scratch folder, with the layout
flow's stages called directly and not through make, on 8 threads except G
and H, which ran on 6. The hold buffers of each final layout were classed as
in run 2026-12-20-recovery-table. Sign-off's slack, clock and electrical
checks were run alone (``signoff run --only slack,clocks,electrical``) on the
layouts whose timing is given below. Trial I became the top's flow of
release 1.2 (commit 3c63958). The run table holds a row for each of A, F, H
and I, in that order, and one for the flat timing of trial I.

2. Trials
=========

The trials are listed below in the order in which they ran. Each starts from
the one named in its change. Setup is sign-off's worst slack at SS and hold
its worst at FF. Trial A's worst hold of all was +0.7 ps, at SS, and the
others' at FF. The count of G is that of its global routes, and the others
are those of the final layouts.

=====  ======================================================  =======  =======  ======  ==========
Trial  Change                                                  Hold     Setup    Hold    Decision
                                                               buffers  (ps)     (ps)
=====  ======================================================  =======  =======  ======  ==========
A      tile clock pins 218 ps ahead of the registers, early    3,905    +49.9    +4.3    dropped
       SRAM clock (first version), hold on global routes
       alone at 11 ps, tower inputs at 400 ps
B      A with the delay cells                                  2,568                     cells kept
F      the tile clock plan of release 1.1, tower inputs at     1,805    +57.3    +4.7    kept
       455 ps, SRAM clock searched up the tree, delay cells
G      F with the repair's aim past the margin set to zero     1,793                     dropped
H      G with wire estimates from the extraction rules         1,760    +32.7    +7.2    dropped
I      F with the top's chains grouped by clock net            828      +57.1    +7.5    taken
J      I with the constraints read again on the global routes  959                       dropped
=====  ======================================================  =======  =======  ======  ==========

Trial A tested whether the gap between the tiles' clock and the top's costs
hold padding. The tile clock pins were brought 218 ps ahead of the top's
registers, which were kept at 433 ps. The 218 ps are the routed tile
insertion (195.1 ps) and the amounts by which the routed trunk (17.9 ps) and
registers (5.3 ps) of release 1.1 had differed from the flow's estimates.
The SRAMs were fed early by a first version of the new SRAM clock, which
reached only 420 to 433 ps. Hold was repaired on the global routes alone,
with a hold uncertainty of 11 ps (16 ps at the tile clock pins), and the
tower inputs were timed at sign-off's 400 ps. Trial A gave 3,905 hold
buffers, hardly fewer than the 3,913 of release 1.1. The tile registers were
now clocked about 25 ps ahead of the top's at FF, and the tile outputs into
the median, sums and merge took 1,082 buffers against 5. The tile clock
pins were reached at 120 ps at FF (164 ps in release 1.1), and the tree was
13 levels deep against 10. The clock plan was dropped, although sign-off's setup and
hold passed.

Trial B allowed the hold repair the library's delay cells and gave 2,568
hold buffers, among them 1,043 ``BUFx2``, 626 ``HB2xp67``, 485 ``HB3xp67``
and 396 ``HB4xp67``. The delay cells were kept for the later trials.

Trial F went back to the tile clock plan of release 1.1, with the tile pins
planned at 245 ps and the tower inputs timed at 455 ps in the flow. Each SRAM
clock buffer was fed from a net further up the register tree until the SRAM
reached its target, which put the SRAMs at 351 to 365 ps against the
registers' 423 ps (flow's estimate). The SRAM inputs then took one hold
buffer against 542.

Trial G set the repair's aim past the margin to zero and gave 1,793 hold
buffers at the global routes, as F did, so the setting was dropped. Trial H
took the wire estimates of the hold repair from the extraction rules, a
command of the layout tool's own, in place of the global routes. It gave
1,748 hold buffers at the global routes and 1,760 in the final layout, with
24.6 ps less setup slack than F. Its estimate came no closer to sign-off
(section 4), so it was dropped.

Trial I grouped the top's chains by clock net. Each chain takes the flops of
one clock net in a run, in their placed order, and the runs follow one
another by their mean place. The top's eight chains then hop between clock
nets 72 times in all, and the scan hops took 104 hold buffers against 946 in
F. Trial J read the constraints again on the global routes, so that the
reference pin of the mean clock arrival was taken anew, and gave 959 hold
buffers against I's 828, so it was dropped.

3. Hold buffers by class
========================

The hold buffers of the routed trials are listed below by class, with
release 1.1 from run 2026-12-20-recovery-table. The other classes of trial A
were not split.

=========================================  ===========  =====  =====  =====  =====
Class                                      Release 1.1  A      F      H      I
=========================================  ===========  =====  =====  =====  =====
block inputs into the feeder               1,555        1,295  785    718    615
tile pins into the median, sums and merge  5            1,082  1      0      43
register into SRAM pin                     542          15     1      1      1
scan hop along a chain                     1,698        1,444  946    969    104
other classes                              113          69     72     72     65
total                                      3,913        3,905  1,805  1,760  828
=========================================  ===========  =====  =====  =====  =====

4. Sign-off against the flow's estimate
=======================================

The flow repairs hold on its estimate of the wires, while sign-off times its
extraction. Each endpoint's hold slack was read on the saved global routes
and on sign-off's netlist and parasitics by ``checks/endpoint_slack.tcl`` in
a layout session. The difference, sign-off less the estimate, is summarized
below. A negative figure means that sign-off found less slack.

=====  ==========================  ============================  ===================================
Trial  Estimate                    Scan hops (ps)                Block inputs (ps)
=====  ==========================  ============================  ===================================
I      global routes               median -0.4, 19 in 20 within  median -4.3, worst -18.0
                                   1.9, worst -7.0
H      extraction rules            5th percentile -3.1           median +13.9
=====  ==========================  ============================  ===================================

The extraction rules read the block inputs 13.9 ps worse than sign-off in
the middle, which would pad paths that meet hold at sign-off. On the global
routes the scan hops agree with sign-off within 1.9 ps at 19 in 20, while
sign-off reads the block inputs 4.3 ps worse in the middle and 18.0 ps worse
at worst. The flow therefore adds 3 ps to sign-off's 8 ps of hold
uncertainty (11 ps), and the repair leaves an excess of its own on top, at
least +6.6 ps of hold slack in trial I. Together they covered every gap,
since sign-off's hold at FF was +7.5 ps.

5. Before and after
===================

The hold buffers of release 1.1 and of trial I are listed below by class and
by place.

=========================================  ===========  =======
Hold buffers                               Release 1.1  Trial I
=========================================  ===========  =======
block inputs into the feeder               1,555        615
tile pins into the median, sums and merge  5            43
register into SRAM pin                     542          1
register to register inside the top        64           43
scan input port into its first flop        21           9
scan hop along a chain                     1,698        104
ring                                       28           12
no path                                    0            1
total                                      3,913        828
in the south strip                         1,614        640
in the north strip                         1,239        108
in the SRAM columns                        1,060        80
=========================================  ===========  =======

The other figures of the top are compared below with release 1.1 (run
2026-12-20-eco) and with the targets (specification, section 17).

===============================  ===========  ===========  =================
Figure                           Release 1.1  Trial I      Target
===============================  ===========  ===========  =================
hold buffers                     3,913        828          at most 1,000
repair buffers                   3,915        3,609
placed cells                     27,595       24,350       at most 24,700
cell area (um2)                  4,087.1      3,830.4      at most 3,870
own power, workload at TT (mW)   6.158        5.964        at most 6.03
sign-off setup, SS (ps)          +26.3        +57.1
sign-off hold, FF (ps)           +9.7         +7.5
===============================  ===========  ===========  =================

Sign-off also gave trial I a hold slack of +15.3 ps at SS, and its clock
check a block skew of 24.3 ps and a latency of 404.8 ps. The own power of
trial I is sign-off's total of 33.297 mW less the 27.332 mW of the SRAMs. That run had no report of the tile's own power, so neither figure
counts the tiles, while both figures of release 1.1 count them.

The flat figures of trial I, from both levels' sign-off netlists and
parasitics, are listed below against release 1.1 (runs 2026-12-20-eco and,
for the clock arrivals, 2026-12-20-recovery-table). The clock arrivals are
late means at SS.

===============================  ===========  =======
Flat figure                      Release 1.1  Trial I
===============================  ===========  =======
setup, SS (ps)                   +18.7        +44.1
hold, FF (ps)                    +6.1         +3.6
top registers on ``clk`` (ps)    428.0        420.8
tile registers (ps)              473.0        442.6
tile clock pins (ps)             278.0        247.2
block insertion (ps)             480.1        450.4
block skew (ps)                  70.9         42.3
===============================  ===========  =======

The SRAM clock pins were reached at 351.6 to 357.6 ps at SS. As before, they
are memories and count in neither the insertion nor the skew.

6. Decision
===========

Release 1.2 takes the flow of trial I. Each SRAM is clocked 60 ps at SS
ahead of the registers (about 36 ps at FF), hold is repaired on the global
routes alone with the delay cells and an 11 ps hold uncertainty, and the
top's chains are grouped by clock net. The tile clock plan and the tower
input budget of release 1.1 stay. The hold uncertainty row of the layout
constraints changes with its reason (specification, section 14.11). With the
figures of section 5, trial I met every target of the top (specification,
section 17).

7. Not checked
==============

The trials were judged with sign-off's slack, clock and electrical checks
alone. No trial was checked for routing, DRC, LVS, the drop, equivalence,
the testbench or the frozen items, and placed cells, cell area and power
were read for trial I alone. No sign-off figure was recorded for B, G and J. G and H ran on 6 threads against 8 for the others, so their counts are
not strictly comparable with F's. The SRAM clock arrivals, the SRAM class
and every power figure rest on the SRAM's typical-only view and are
estimates. The trial figures are not those of release 1.2, which ``make
release`` gives from a clean checkout.
