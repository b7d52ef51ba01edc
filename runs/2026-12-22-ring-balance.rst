.. ============================================================================
.. 2026-12-22-ring-balance.rst : the grade top's ring clock against the tiles'
.. ============================================================================

==============================================
Ring clock balance of the grade's routed top
==============================================

1. Miss
=======

In the release run of commit 5c91344 (run 2026-12-22-handshake, section 5)
the grade's flat timing missed hold at FF in both modes on two ring
outputs, ``ring_dout[5]`` by 10.1 ps and ``ring_dout[7]`` by 6.7 ps. The
worst path ran from ``u_ring.ring_byte[765]``, clocked at 176.6 ps, to
``ring_dout[5]``, against the reference register
``u_tile3/u_ring.ring_bytes[125]`` at 251.2 ps. Flat timing takes the ring
outputs' reference from the mean ring clock arrival over both levels' ring
registers, which the tiles' set, and on the mean of the late arrivals at FF
the top's 780 ring registers lay 49.5 ps before the tiles' (204.8 against
254.3 ps). Sign-off's
block run, which counts the outputs from the top's own registers, met hold
at +8.3 ps. The grade of release 1.7 was therefore not released, and two
rows stood in ``signoff/pending``.

2. Cause
========

The clock tree stage (``flow/ctp/clock_tree.tcl``) aims the top's ring
registers 20 ps after the tiles' ring registers, on the placement's
estimates at SS, and in the grade it added no pad, since the estimate put
both sides level. The routed block was read against that estimate in
sessions outside make, with the flow's extraction (the platform's
extraction rules) and the tile views of one corner at a time:

- at SS the ring trunk to the tile pins came to 301.1 ps against 277.6 ps
  estimated, and the top's ring register tree to 353.2 ps against 364.9
  ps, so the tiles' registers lay 36.7 ps after the top's;
- at FF, where the trunk's wire delay shrinks less than the tree's cell
  delay, the gap was 38.6 ps against the FF view's insertion and 42 ps in
  flat timing, both midway between early and late;
- the global routes with the extraction rules' wire estimates gave 19.4
  ps, so the gap opens at placement and widens at routing.

The same comparison for ``clk`` runs the other way: the stage aims the
top's registers 20 ps before the tiles', and the routed grade top clocks
them 16.8 ps before at FF (262.6 against 279.4 ps) and 34 ps before at SS,
which flat timing meets. The 998 ps block of release 1.7 disagrees with
the ring aim in the same direction, its top ring registers 18.0 ps before
the tiles' on the mean of the late arrivals at FF (270.4 against 288.4
ps). Its ring outputs keep +33.9 ps of flat hold at FF (``ring_dout[1]``,
both modes, in the release run below), and its layout is not changed, so
that its figures stand. Run 2026-12-22-handshake gave +48.1 ps for the
same layout from a reading that was not kept; the figure here is the flat
timing check's own.

3. Stage
========

A stage of its own (``flow/grade/ring_balance.tcl``, make target
``5_4_ring.odb`` of ``flow/grade/grade.mk``) runs on the routed grade top
between detailed routing and the hold repair on the extracted block. It
extracts the routed block as the flow's final report does, measures at FF
the tiles' ring registers (the tile pins, midway between early and late,
plus the FF view's insertion) and the top's ring registers (midway), and
puts pads before the root of the top's ring register tree
(``clkbuf_0_ring_clk``, the root net's load that does not feed a tile)
until the top's registers are 20 ps after the tiles', BUFx4 first and then
BUFx2, none passing the aim. The pads are named ``ring_register_late_N``,
sit in runs of filler cells next to the root and keep ``dont_touch``, so
no logic cell moves. Only the changed nets are routed again, and the
antenna repair, fill and extraction run after them.

Its log (``build/grade/top/ring_eco/balance.log``) of the release run::

    Ring clock at FF before the pads: tiles' registers 232.1 ps, top's registers 191.2 ps, aim 252.1 ps
    Ring clock at FF: 4 pads add 60.8 ps of the 60.9 ps to the aim
    ring balance: 4 pads; at FF, tiles' registers 233.6 ps, top's registers 247.4 ps, aim 252.1 ps

After routing the top's ring registers lie 13.8 ps after the tiles' by the
stage's reading. The hold repair on the extracted block that follows it
added no cell, and the top keeps its 674 hold buffers.

4. Release run
==============

``make release`` of commit 6b168c3 ran from a clean clone, with the locked
files beside it (sign-off's lock check passed) and an empty HOME. It built
every layout of release 1.5's chain, release 1.7's 998 ps block and the
grade in 17 min 41 s, ran every step of the three products under the
release bars in 69 min, wrote the three hand-offs, and ended with::

    MAKE RELEASE PASS (release 1.5)
    MAKE RELEASE PASS (release 1.7)
    MAKE RELEASE PASS (950 ps grade)

Every configuration gave SIGNOFF PASS under the release bars: the tiles'
``ctp_tile_1_1``, ``ctp_tile`` and ``ctp_tile_950`` with 29 checks each,
and the blocks' ``ctp_1_3``, ``ctp_1_4``, ``ctp`` (release 1.5),
``ctp_1_7`` and ``ctp_950`` with 31 each. The grade's flat timing, which
failed on the layout of 5c91344, passed::

    mode   corner    setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
    func   SS             16.9          0.0        0         29.2          0.0        0
    func   FF            226.5          0.0        0          9.3          0.0        0
    shift  SS           4509.8          0.0        0         29.2          0.0        0
    shift  FF           4716.6          0.0        0          9.3          0.0        0
    CHECK PASS flat_timing

Its worst hold at FF is +9.3 ps on the scan input of
``u_handshake.u_request_sync.meta`` in the top, and ``ring_dout[5]`` and
``ring_dout[7]`` keep +35.7 and +39.2 ps in both modes. On the mean of the
late arrivals at FF the top's 780 ring registers now lie 9.2 ps after the
tiles' 1,664 (264.7 against 255.5 ps). The grade's hand-off holds both pin
orders to release 1.5's byte for byte and both abstracts to release 1.5's
in every pin and the outline.

The sign-off figures of the blocks are listed below. Those of the 998 ps
block equal run 2026-12-22-handshake's. The grade's setup and hold in mode
``func`` are unchanged by the pads, and its other figures moved as listed;
``runs/signoff.csv`` was renewed from a whole run of ``ctp_950`` with
``--record`` on a clean clone of d55b313, whose layouts are this commit's.

=======================  ====================  ====================  ====================
Figure                   Release 1.7, 998 ps   Grade, 5c91344        Grade, 6b168c3
=======================  ====================  ====================  ====================
setup, SS, ``func``      +50.4 ps              +48.2 ps              +48.2 ps
hold, FF                 +7.7 ps               +8.3 ps               +8.3 ps
flat hold, FF            +7.6 ps               -10.1 ps              +9.3 ps
setup, SS, ``shift``     +4,515.9 ps           +4,538.1 ps           +4,519.4 ps
cell area                3,835.7 um2           3,774.7 um2           3,775.1 um2
power, workload at TT    39.10 mW              39.71 mW              39.71 mW
placed cells             24,815                24,377                24,381
hold buffers, top        761                   674                   674
=======================  ====================  ====================  ====================

The clock tree, model agreement, block targets, spare groups, scan shift,
equivalence, power sources and pin checks of the grade gave the figures of
release 1.7's note, section 5.

CI (``.ci/run``) of commit 6b168c3 passed 23 checks in 8 min 8 s from a
clean clone with an empty HOME, after the release run, with no other run
on the machine.

5. Not run
==========

- The readings of section 2 came from sessions outside make, on the
  development build of commit 5c91344, and their scripts are not kept. The
  stage's own reading of section 3 is made by make in every build.
- The two attempts that run 2026-12-22-handshake lists (pads after the
  stock clock tree stage, hold margin on the ring outputs in the repair on
  the global routes) were not run again.
- The 998 ps block was not given the stage, and its ring registers keep
  the disagreement of section 2.
