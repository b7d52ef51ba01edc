.. ============================================================================
.. 2026-12-21-grade-hold-padding.rst : tower input hold padding, 1.5 and grade
.. ============================================================================

=================================================
Hold padding of the tower inputs in both products
=================================================

1. Run
======

The grade's top holds 928 hold buffers, against 682 in release 1.5, and the
tower inputs into the feeder took most of the rise (run 2026-12-21-grade,
section 5). This run reads the hold paths of those inputs in both products
to find why. ``make hold-padding`` ran on the build tree of ``make
signoff`` of commit 3ad407f, whose sign-off figures of both products equal
those of the release run. No layout step ran, and no product changed.

The readings are listed below. Sign-off's reading uses the timer that
sign-off runs, on sign-off's database and parasitics of each top, at one
corner a session, with sign-off's functional constraints. The repair's
reading loads the saved layout stage on which the top's hold repair ran
(after global routing) with both corners, as the layout flow did, and
times its global routes with the flow's constraints of that stage. The
release 1.5 top's hold buffers were put in by release 1.3's layout, which
releases 1.4 and 1.5 changed only by spare groups and metal.

================  ===================================================  ================
Reading           Inputs                                               Session
================  ===================================================  ================
sign-off, FF, SS  ``build/signoff/ctp`` and ``build/signoff/ctp_950``  ``signoff_*``
                  (database, parasitics), the released tile views
repair, fast,     ``5_1_grt.odb`` and ``5_1_grt.sdc`` of               ``routes_*``
slow              ``build/top`` and ``build/grade/top``, the tile
                  views that the layout read
repair with the   the same, with the estimate taken from the           ``rules_*_fast``
extraction rules  extraction rules
stages            ``3_5_place_dp``, ``4_1_cts``, ``5_1_grt`` and       ``buffers_*``
                  sign-off's database
================  ===================================================  ================

``flow/grade/hold_padding.tcl`` takes the worst hold path of each of the
459 endpoints that the tower inputs (``in_valid``, ``in_first``,
``in_tower``, ``in_halo``) reach, and sums the delay of the hold buffers on
it. The need of an endpoint is the padding that it takes for zero slack
once those buffers are taken off, as in run 2026-12-20-recovery-table.
``flow/grade/hold_padding.py`` writes the tables. A buffer is counted here
on the worst FF path of each endpoint that it serves, so the counts differ
a little from those of the hold buffer check, which classes each buffer by
its own worst path (758 and 394).

2. Need and padding at sign-off
===============================

The need and the padding in place at sign-off are listed below in ps. The
launch is the reference register's clock arrival, from which the input
budgets count, and the required time is the capture clock with the hold
time and uncertainty.

=============  ======  =========  =======  ===========  =======  =========  ========  ==========
Product        Corner  Needing    Mean     Worst need   Buffers  Mean       Mean      Launch,
                       endpoints  need                           padding    slack     required
=============  ======  =========  =======  ===========  =======  =========  ========  ==========
release 1.5    FF      354        7.6      28.9         394      17.9       10.9      206.5,
                                                                                      238.8
release 1.5    SS      102        11.9     32.2         394      36.9       37.2      349.5,
                                                                                      403.5
grade          FF      408        12.1     22.6         747      46.9       37.0      208.2,
                                                                                      246.3
grade          SS      259        3.4      9.9          720      86.7       90.3      353.6,
                                                                                      408.1
=============  ======  =========  =======  ===========  =======  =========  ========  ==========

FF sets the need of most endpoints in both. Where padding is needed, the
grade's tower inputs need 4.5 ps more on the mean at FF than release 1.5's,
because the grade's feeder registers are clocked 8.6 ps later (237.6
against 229.0 ps on the mean) against a reference register 1.7 ps later. The padding in place is far above the need: 46.9 ps on the
mean for 12.1 ps, which leaves 37.0 ps of hold slack at FF, against 10.9 ps
in release 1.5.

The capture clock at FF is listed below by place, the tile column above
which the feeder register sits in the south strip, or the SRAM column at
either end.

=======  ======================  ======================  ======================  ======================
Column   Release 1.5 capture     Release 1.5 need        Grade capture           Grade need
=======  ======================  ======================  ======================  ======================
west     245.5                   7.4                     247.2                   16.6
tile0    244.8                   20.4                    245.7                   13.8
tile1    234.8                   11.7                    240.2                   7.4
tile2    230.1                   6.1                     232.5                   2.7
tile3    222.2                   1.6                     238.1                   15.4
tile4    219.6                   0.0                     239.1                   15.5
tile5    228.5                   5.0                     228.0                   3.2
tile6    225.7                   2.4                     239.3                   15.8
tile7    221.7                   0.6                     235.7                   12.3
east     224.6                   2.0                     235.6 (237.6 beside     10.0 (13.8 beside
                                                         the tile row)           the tile row)
=======  ======================  ======================  ======================  ======================

In release 1.5 the need falls from tile 0 at the west end to none at
tile 4. In the grade the feeder registers above tiles 3, 4, 6 and 7 are clocked 14
to 20 ps later than in release 1.5, and the need is spread along the row.

3. Cells and stages
===================

The cells that pad the tower input paths at sign-off are listed below with
their mean delay at FF on those paths.

=======================  =============  ===============  =========  ===========
Cell                     Release 1.5    Delay FF (ps)    Grade      Delay FF (ps)
=======================  =============  ===============  =========  ===========
``BUFx2_ASAP7_75t_R``    107            11.9             67         13.7
``BUFx4_ASAP7_75t_R``    3              16.2             0
``HB1xp67_ASAP7_75t_R``  166            13.1             0
``HB2xp67_ASAP7_75t_R``  69             21.1             247        22.3
``HB3xp67_ASAP7_75t_R``  9              30.3             326        29.1
``HB4xp67_ASAP7_75t_R``  40             38.9             115        38.9
=======================  =============  ===============  =========  ===========

Each buffer is given the stage whose saved database first holds it. In
release 1.5, 3 came after the clock tree, 221 on the global routes and 170
after routing (the routed hold repair on the extraction, 166 ``HB1xp67``
and 4 ``HB2xp67``). In the grade, all 747 came on the global routes, and the
routed hold repair found nothing left to pad (0 cells added). The grade's repair chose
delay cells of 22 to 39 ps, 1.7 of them for each padded endpoint, where
release 1.5's repairs chose mostly buffers and the smallest delay cell,
1.04 an endpoint.

4. The repair's reading
=======================

The repair's reading on the global routes is compared below with sign-off's
at FF, endpoint by endpoint, as the mean of the differences in ps. The
launch is the reference register's clock, the capture the feeder
register's. The flow adds 3 ps to the hold uncertainty.

============  ====================  ==========  ==========  =======  =======  =============  =====
Product       Reading               Need there  Need at     Launch   Capture  Hold time and  Data
                                                sign-off                      uncertainty
============  ====================  ==========  ==========  =======  =======  =============  =====
release 1.5   global routes, fast   3.5         5.8         +46.4    +34.6    +3.6           -0.2
release 1.5   the same, with the    5.9         5.8         +0.4     -3.5     +3.5           -0.4
              extraction rules
grade         global routes, fast   25.0        10.7        +15.1    +26.1    +4.2           -0.4
grade         the same, with the    13.9        10.7        -0.8     -1.2     +3.7           -0.3
              extraction rules
============  ====================  ==========  ==========  =======  =======  =============  =====

The means here count every endpoint, those that need nothing included. On
its own reading the grade's repair saw 421 endpoints needing 27.3 ps on the
mean (37.9 ps at worst), and padded 436 endpoints by 48.3 ps on the mean.

One grade endpoint, ``u_feeder.g_tile[2].tile_word[27]`` from
``in_tower[243]``, shows the difference. On the global routes at the
fast corner its word gate ``u_feeder.g_tile[2].u_word_gate.u_icg`` put out
the clock at 233.0 ps, 61.1 ps after the leaf buffer's output, wire
included, and the register was clocked at 269.0 ps against
the reference register ``u_merge.g_list[1].entry[122]`` at 222.5 ps. The
need was 31.2 ps, and the repair put in one ``HB4xp67``. Sign-off's reading
of the same path at FF (``signoff_grade_FF.rpt``) reads as below, with the
word gate 32.2 ps after its leaf buffer.

.. code-block:: text

      2.5   17.9   18.3  171.5 ^ u_merge.g_list[2].u_list_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
             13.2    0.6  208.2 ^ u_merge.g_list[2].entry[115]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.6   13.5   33.9  268.3 ^ hold9103/Y (HB4xp67_ASAP7_75t_R)
      3.2   22.6   32.2  197.4 ^ u_feeder.g_tile[2].u_word_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
             10.7    0.7  232.0 ^ u_feeder.g_tile[2].tile_word[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   -7.3  232.7   library hold time
                         35.6   slack (MET)

Without the delay cell, whose 33.9 ps leave 35.6 ps of slack, the path
would meet hold by about 1.7 ps at sign-off.

5. Cause
========

The top's hold repair runs on an estimate of the global routes that takes
the platform's resistance and capacitance for each layer, not the
extraction rules that sign-off's extraction uses. On it, the top's clock
arrives 15 to 46 ps later at the fast corner than in the extraction, and
not evenly. The need that the repair sees at a tower input moves with the
difference between the error at the reference register, which the flow's
constraints name from the built tree, and the error at the feeder
register.

- In release 1.3's layout the repair's reference register was a feeder
  register (``u_feeder.tw_valid[2]``), clocked 46.4 ps later on its reading
  than sign-off's reference register, and the feeder registers 34.6 ps
  later, so the repair saw less than sign-off's need and padded only 214
  endpoints. The routed hold repair on the extraction padded the rest with
  170 cells, most of them ``HB1xp67``.
- In the grade's layout the repair's reference register is a merge
  register of the north strip (``u_merge.g_list[1].entry[122]``), clocked
  15.1 ps later than sign-off's, and the feeder registers behind their word
  gates 26.1 ps later. The repair saw 15 ps more need at every tower input
  than sign-off does, chose delay cells for it, left 22.8 ps of hold slack
  on the mean on its own reading, and left nothing for the routed repair.

With the extraction rules, the same estimate puts launch and capture within
3.5 ps of sign-off's on the mean in both products, reference registers
unchanged, and the need within 3.2 ps, the 3 ps that the flow adds
included. The grade's own need at sign-off is higher than release 1.5's too
(section 2), which accounts for about 55 more padded endpoints, not for the
doubled count.

6. What a later layout would change
===================================

A later layout of the grade would take the extraction rules for the
estimates of the top from the clock tree on, so that the hold repair on the
global routes reads the clock as sign-off's extraction does, and leave the
routed hold repair to pad what remains. The cells that sign-off's need at
FF would take, with the flow's 3 ps of margin and one chain of delay cells
an endpoint, are counted below.

=============  ===================  =========  ===========  =====  ========
Product        Cell                 Delay FF   Endpoints    Cells  In place
=============  ===================  =========  ===========  =====  ========
release 1.5    ``HB1xp67``          13.1       373          489    394
release 1.5    ``HB2xp67``          22.0       373          408    394
grade          ``HB1xp67``          13.1       412          686    747
grade          ``HB2xp67``          22.0       412          418    747
=============  ===================  =========  ===========  =====  ========

At ``HB2xp67``, the grade's tower inputs would take about 420 cells, and the
top about 600 hold buffers in all, if the repair padded to its need. The
counts before and after are listed below by class.

===============================  ===========  =====  ===========================
Hold buffers of the top          Release 1.5  Grade  Grade, later layout
===============================  ===========  =====  ===========================
on the tower input paths         394          747    about 420
other classes                    288          181    181, not read in this run
total                            682          928    about 600
===============================  ===========  =====  ===========================

The slack that the repair leaves over its own reading,
22.8 ps on the mean in the grade and 15.1 ps in release 1.3's layout, is
not counted, so the count is a lower bound for a repair of the same kind.

7. Not checked
==============

- The grade was not laid out again, so the estimate with the extraction
  rules was read on the saved global routes only and not used by a repair.
- The counts of section 6 take no buffer shared between endpoints, and no
  change of setup slack on the tower inputs.
- Why the repair left 22.8 ps over its own need in the grade was not traced
  through its iterations.
- The hold buffers of the other classes (181 in the grade) were not read
  in this run.
