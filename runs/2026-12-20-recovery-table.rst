.. ============================================================================
.. 2026-12-20-recovery-table.rst : buffers, clocks and power of the 1.1 top
.. ============================================================================

=========================================
Buffers, clocks and power of the 1.1 top
=========================================

1. Run
======

The top of release 1.1 holds 27,595 placed cells with a cell area of
4,087.1 um2 (run 2026-12-20-eco). Of these cells, 3,913 are hold buffers and
3,915 repair buffers, against 17,975 synthesized cells. This run measured
which paths those buffers serve, where they sit, how the clocks arrive and
where the power goes, to set the targets of release 1.2. It read the routed
block that ``make release`` of commit 4e2e97c built, whose figures equal
those of run 2026-12-20-eco (commit 19131b2). No layout step ran.

The inputs and the scripts that read them are listed below.

==========================  ==============================================  ==============================
Figure                      Input                                           Read by
==========================  ==============================================  ==============================
Hold and repair buffers     sign-off's netlist and parasitics of the block  ``checks/buffer_classes.tcl``
                            at FF, the ECO tile's FF view, and the layout   in a layout session, then
                            constraints of release 1.1 (``scan_en`` free,   ``checks/buffer_table.py``
                            as the flow's hold repair saw them)             with the final DEF
Slack without the buffers   the same paths in sign-off's own constraints,   ``checks/buffer_classes.tcl``
                            mode ``func``, at FF and SS
Clock arrivals              the clock tables of flat timing of the          the flat timing sessions
                            released block, on both levels' sign-off        (``checks/flat_timing.tcl``)
                            netlists and parasitics, at SS and FF
Power                       sign-off's ``power/instances.tsv`` of the       ``checks/buffer_table.py``
                            workload at TT
==========================  ==============================================  ==============================

Each hold buffer is classed by its worst hold path and each repair buffer by
its worst setup path, from the path's start and end pins. The place is the
strip of the die that holds the buffer. The script sums the delay of the
hold buffers along each path, so the slack that a path had before its
padding can be read off. ``make check-hold-buffers`` runs the same two
steps and fails above a count of hold buffers. On this layout it failed,
against the target of at most 1,200 that it held then, as below.

.. code-block:: text

   MISS hold_buffers  3913 hold buffers, at most 1200
   CHECK FAIL hold_buffers

The target is now at most 1,000 (section 8).

2. Buffers by class and place
=============================

The hold buffers are listed below by the class of their worst path, with
the mean clock arrival at FF of the launching and capturing registers. No
hold buffer sits between the tiles, and none serves a path from the feeder
or the replay into a tile pin.

=========================================  =======  =========  ======  ======  ======  ======  =======
Class                                      Buffers  Endpoints  South   North   SRAM    Launch  Capture
                                                               strip   strip   column  (ps)    (ps)
=========================================  =======  =========  ======  ======  ======  ======  =======
block inputs into the feeder               1,555    425        1,381   0       174     port    257.4
tile pins into the median, sums and merge  5        5          0       5       0       145.4   253.7
register into SRAM pin                     542      246        3       0       539     224.6   270.0
register to register inside the top        64       53         21      35      8       217.9   255.3
scan input port into its first flop        21       8          12      0       9       port    224.8
scan hop along a chain                     1,698    1,277      197     1,199   302     218.1   253.6
ring                                       28       9          0       0       28      port    217.8
total                                      3,913    2,023      1,614   1,239   1,060
=========================================  =======  =========  ======  ======  ======  ======  =======

Of the 1,698 scan-hop buffers, 1,393 sit on hops between modules, whose
flops hang behind different clock gates. For most of them the capturing
clock came 30 to 40 ps later at FF than the launching clock.

The repair buffers are listed below by the same classes, the six largest
alone.

=========================================  =======  =========  ======  ======  ======
Class                                      Buffers  Endpoints  South   North   SRAM
                                                               strip   strip   column
=========================================  =======  =========  ======  ======  ======
register into SRAM pin                     1,228    467        574     5       649
register to register inside the top        1,204    257        210     719     275
ring                                       730      357        189     341     200
tile pins into the median, sums and merge  228      140        0       228     0
feeder and replay into tile pins           160      159        159     0       1
SRAM into register                         137      125        96      0       41
five other classes                         228      107        173     23      32
total                                      3,915    1,595      1,401   1,316   1,198
=========================================  =======  =========  ======  ======  ======

3. Slack without the buffers
============================

The hold slack of the padded paths in sign-off's own constraints, with the
delay of their hold buffers taken off, is summarized below. The SRAM class
rests on the SRAM's typical-only view, which holds every input 50 ps after
the clock at every corner, so its figures are estimates.

=============================  ======  ======  =======  ===================================
Class                          Corner  Median  Worst    Note
                                       (ps)    (ps)
=============================  ======  ======  =======  ===================================
scan hop along a chain         FF      +5.3    -28.3    527 of the 1,698 buffers sit on
                                                        paths that missed without them
block inputs into the feeder   FF      -24.9   -42.5    every endpoint needed padding
block inputs into the feeder   SS      -16.4   -40.7
register into SRAM pin         FF      +2.3    -28.6    estimate
=============================  ======  ======  =======  ===================================

After padding, the flow left these paths 22 to 50 ps of hold slack at FF in
the middle of each class. The flow's log of release 1.1 gives the hold
buffers of each repair as listed below.

==================================  =======  =========  ==========
Repair                              Buffers  Endpoints  Worst (ps)
==================================  =======  =========  ==========
after the clock tree, placed wires  3,032    918        -38.9
after the global routes             877      178
at placement                        4
==================================  =======  =========  ==========

4. Padding in cells
===================

The padding that each endpoint needs in sign-off's timing, the worst of FF
and SS, was counted in cells of one kind, with and without 3 ps of margin.
The counts are listed below. The last three columns split the count at 3 ps.

=============  ========  ========  =========  =====  =====  ======  =====  ====
Cell           Delay FF  Delay SS  Area       0 ps   3 ps   Block   Scan   SRAM
                                                            inputs  hops   pins
=============  ========  ========  =========  =====  =====  ======  =====  ====
``BUFx2``      13 ps     22 ps     0.073 um2  1,399  1,632  1,065   416    127
``HB4xp67``    37 ps     60 ps     0.102 um2  783    943    485     368    77
=============  ========  ========  =========  =====  =====  ======  =====  ====

At FF the delay cell gives 2.7 times the delay of a ``BUFx2`` for 1.4 times
its area. At 3 ps of margin, sign-off's need is 42% of the 3,913 buffers in
place when counted in ``BUFx2`` cells, and 24% in delay cells.

5. Clock arrivals
=================

The mean clock arrivals of each group of sinks in flat timing of the routed
block are listed below, late and early, at SS and FF.

===========================  =======  ========  ========  ========  ========
Group                        Sinks    SS late   SS early  FF late   FF early
                                      (ps)      (ps)      (ps)      (ps)
===========================  =======  ========  ========  ========  ========
feeder                       444      428.1     374.1     255.5     224.2
replay                       1,036    429.6     375.2     257.4     225.8
schedule                     42       423.7     370.4     250.0     219.5
handshake                    8        431.3     376.9     255.9     224.6
median                       731      427.8     369.9     249.4     217.2
sums                         1,214    425.9     368.7     255.0     222.3
merge                        1,200    428.2     368.3     249.5     216.4
results                      130      434.5     374.9     252.3     219.2
core reset synchronizer      2        422.4     369.6     250.0     219.7
tile ``clk`` pins            8        278.0     245.6     164.2     145.7
tile registers               12,512   473.0     408.9     276.8     241.5
ring                         775      396.6     342.9     239.5     208.9
ring reset synchronizer      2        404.5     358.5     242.9     215.7
tile ``ring_clk`` pins       8        348.3     307.7     213.9     188.9
tile ring registers          1,664    447.1     392.3     275.0     241.5
===========================  =======  ========  ========  ========  ========

The top's registers on ``clk`` are reached at 428.0 ps at SS in the mean,
and the tiles' registers 45 ps later, about 25 ps later at FF. The flow took
the tile's insertion as 180.1 ps from its slow view, while the routed tile
takes 195.1 ps at SS. The routed trunk reaches the tile pins at 278.0 ps,
17.9 ps later than the flow's estimate of 260.1 ps, and the routed tree
reaches the registers at 428.0 ps, 5.3 ps earlier than its 433.3 ps.

6. Power
========

The power of the workload at TT is listed below by group. Every figure rests
on the SRAM's typical-only view, so it is an estimate.

=========================  ======  ======  =======
Group                      Cells   Total   Leakage
                                   (mW)    (mW)
=========================  ======  ======  =======
registers and clock gates  5,614   2.963   0.006
clock buffers              610     1.788   0.002
repair buffers             3,982   0.643   0.024
hold buffers               3,913   0.173   0.003
port and load buffers      939     0.131   0.004
other logic                12,537  0.462   0.019
SRAMs                      4       11.333  0.516
tiles                      8       0.000   0.000
fill and taps              23,125  0.000   0.000
=========================  ======  ======  =======

The repair buffers here are all the repair's cells (3,982), the split,
length and remap buffers included, where the classes of section 2 count its
3,915 rebuffers. The instance list gives each SRAM the 2.833 mW of its view
on the workload and gives the tiles nothing. The sign-off total of 40.819 mW
also counts each tile at 0.916 mW, from the tile's own run, and 4 mW more for
each SRAM, as the limits set. The macros' share is therefore 34.661 mW
(4 x (2.833 + 4) mW and 8 x 0.916 mW), and the top's own power is the rest,
6.158 mW, which equals the sum of the six groups of the top's cells.

7. Diagnosis
============

The block inputs into the feeder took 1,555 buffers on 425 endpoints, 1,381
of them in the south strip. Every one of these paths needed padding, by
24.9 ps in the middle at FF. A ``BUFx2`` gives about 13 ps at FF, so an
endpoint took almost four. The library's delay cells, which the platform
bars with every ``xp`` cell, would need 485 ``HB4xp67`` for the same
endpoints.

The scan hops took 1,698 buffers, 1,199 in the north strip. The chains were
stitched by place and hopped between clock gates, whose clock paths part
near the root and earn no common-path credit, so the capturing flop was
clocked 30 to 40 ps later than the launching one. More than half of these
paths met hold without their buffers. The repair on placed wires after the
clock tree had padded paths that met hold once routed. With the flow's hold
uncertainty 5 ps above sign-off's as well, the middle of these paths was
left 22 to 50 ps over at FF.

The SRAM inputs took 542 buffers in the SRAM columns. The SRAMs were clocked
from a leaf beside the registers, at about their time, and the SRAM's view
holds every input 50 ps after its clock. The write paths had at least 232 ps
of setup slack at SS, so an SRAM clocked ahead of the registers can spare
it, and the read paths gain the same.

The tiles' registers are clocked 45 ps later than the top's at SS, yet no
hold buffer sits on the paths from the feeder or the replay into the tile
pins, since the tiles' input paths behind those pins are long, and only 5 sit
on the tile outputs. The gap therefore costs no padding, and the tower input
budget of 455 ps in the layout constraints keeps its reason (specification,
section 14.11). The other classes took 113 buffers together.

Hold buffers draw 0.173 mW, less than 3% of the top's own power, so the gain
is mostly cells and area. The feeder's 444 and the replay's 1,032 flops are
clocked at every edge and draw 1.29 and 1.30 uW a flop on the workload
(1.91 mW together), against 0.10 to 0.50 uW for the gated flops of the merge,
results, median and sums in the same power report. Gated like those, they
would draw 0.15 to 0.74 mW, so gating them would save about 1.2 to 1.8 mW, an
estimate from this report alone. It is a change of the RTL and stays outside
release 1.2.

8. Decisions and targets
========================

The fixes below were set from these figures and tried in run
2026-12-20-recovery-trials, which also kept or dropped each of them.

==================================  ==========================================================
Class                               Fix
==================================  ==========================================================
register into SRAM pin              each SRAM clock pin gets a buffer of its own, fed from a
                                    net of the register tree high enough that the SRAM is
                                    clocked 60 ps at SS (about 36 ps at FF) ahead of the
                                    registers
scan hop along a chain              the top's chains grouped by clock net
block inputs, scan hops             hold repaired on the global routes alone, with the
                                    library's delay cells ``HB2xp67``, ``HB3xp67`` and
                                    ``HB4xp67`` allowed there, and a flow hold uncertainty of
                                    11 ps (sign-off's 8 ps and 3 ps) in place of 13 ps
tile pins                           the tile clock plan of release 1.1 kept, tile pins planned
                                    at 245 ps
==================================  ==========================================================

The targets of the top in release 1.2 are listed below (specification,
section 17). The placed cells, cell area and own power are goals of the
block's 1.2 sign-off configuration, and ``make check-hold-buffers`` holds the
count of hold buffers.

=========================  ============  =================  ============================================
Figure                     Release 1.1   Target             Derivation
=========================  ============  =================  ============================================
hold buffers               3,913         at most 1,000      sign-off's need at 3 ps in delay cells
                                                            (943), less the SRAM class (77) that the
                                                            early SRAM clock removes, is 866, with room
                                                            for the flow's estimate
placed cells               27,595        at most 24,700     27,595 - 3,913 + 1,000 = 24,682
cell area                  4,087.1 um2   at most 3,870 um2  4,087.1 um2 less 325 um2 of hold buffers,
                                                            plus about 100 um2 for 1,000 delay cells
                                                            and buffers
own power, workload at TT  6.158 mW      at most 6.03 mW    6.158 mW less 0.173 mW of hold buffers,
                                                            plus 0.044 mW for 1,000 new hold cells
                                                            at the old cells' 44 nW each
block skew, flat           70.9 ps       within 100 ps      as before
block insertion, flat      480.1 ps      within 595 ps      as before
=========================  ============  =================  ============================================

9. Not checked or estimated
===========================

The classes follow each buffer's worst path alone, so a buffer that serves
paths of two classes counts once. The slack without the buffers takes off
their delay and not the load of their input pins. The SRAM class, the SRAM
clock arrivals and all the power figures rest on the SRAM's typical-only
view and are estimates. The repair buffers were classed but not judged,
since no target is set on them.
