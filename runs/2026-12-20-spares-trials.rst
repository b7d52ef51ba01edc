.. ============================================================================
.. 2026-12-20-spares-trials.rst : trials of the spare group stage
.. ============================================================================

=================================
Trials of the spare group stage
=================================

1. Run
======

Release 1.4 adds groups of spare cells to release 1.1's routed ECO tile and
release 1.3's routed block (specification, section 19). Six trials (A to F)
ran the stage's versions in a scratch folder beside the working build, on
the same start databases and with the same grid points, the router on 4
threads. Each counted the start nets whose pins or wires changed
(``flow/spare/moved_nets.py`` against the start's DEF) and the layers of the
tie wires. From trial C on, the tile's timing views were written as the
flow writes them, at SS, TT and FF each in a session of its own, and
compared with release 1.3's at each index point of the older table
(``checks/port_arcs.py --points``). The block's views were compared at SS
only, each written on the flow's extraction with release 1.1's tile views,
so the block figures are relative. Trial F became the stage (commit
6399be7), and ``make spare-trial`` then routed F's placement once more
without holding any wire. The run table holds a row for each level of F.

2. Trials
=========

The trials are listed below in the order in which they ran. The largest arc
move is that of the tile at SS, TT and FF, and for F also the block's.

=====  ====================================================  ==============  ===================  ========
Trial  Stage                                                 Nets moved,     Largest arc move     Decision
                                                             tile / block    (ps)
=====  ====================================================  ==============  ===================  ========
A      XOR2x1 and XNOR2x1, groups on the fillers nearest     10 / 99         not written          dropped
       the points, tie nets routed incrementally in the
       full database
B      A's placement, tie nets routed with every other net   stopped         not written          dropped
       held as special wiring
C      XOR2x2 and XNOR2x2, each cell under a clear M2        0 / 0           2.3, 1.5, 1.0        dropped
       track that its pins reach, a row part over several
       filler runs, held route
D      C with each row part on one filler run, within a      0 / not run     1.3, 0.8, 0.5        dropped
       5 um box of any two or three rows
E      D with boxes of 0.3 um round the output nets and the  0 / stopped     0.2, 0.2, 0.1        dropped
       nets into the cells that drive them
F      D with the tracks beside the M2 wires of the nets on  0 / 0           0.4, 0.2, 0.1;       taken
       each port's worst paths taken, and the tracks                         block 0.3 at SS
       beside their M2 and M3 wires blocked in the route
=====  ====================================================  ==============  ===================  ========

Trial A placed each group on the filler runs nearest its point with no
regard to the wires above, and the incremental router moved 10 neighbouring
nets in the tile and 99 in the block. Tie nets took M4 jogs in both, and one
an M5 jog in the block, since the M2 and M3 tracks over the fillers were
taken.

Trial B held every other wire. The tile's route stopped with nine violations
(five shorts and four spacing) and a pin without an access point. The M2
pin shapes of ``XOR2x1`` and ``XNOR2x1`` clashed with held M2 wires, and
both M2 tracks over one ``OAI22x1`` input were taken. Routing the eight nets
in the way as well gave a clean route with those eight moved, the same nets
that trial A moved. The x2 compares have their pins on M1 alone, so C took
them and placed each cell only where a clear M2 track runs over it that its
input pins reach with a via.

Trial C moved no net at either level, with every tie wire on M1 to M3. The
tile's output arcs moved by up to 2.3 ps at SS (``ex_w_out[14]``), 1.89 ps
on ``ring_dout[5]`` and 1.59 ps on ``rgn_sum[69]``. The extraction showed
that about 20 nets beside the new tie wires gained 0.04 to 0.26 fF, among
them the net from ``_08487_`` (an ``INVx1``) into the output buffer of
``ex_w_out[5]``, which slowed that arc by 3.1 ps in a variant with boxes
round the output nets alone. The tie wires of a row part spread over several
filler runs passed over the functional cells between them and beside their
pins.

Trial D kept each row part on one run of fillers, which left the tile's
arcs within 1.3 ps at SS (``cl_data[113]``, whose ``INVx1`` net gained
0.13 fF). To find the runs, a group may take any two or three rows inside
its 5 um box.

Trial E kept the spares 0.3 um away from the output nets and the nets into
their drivers, and the tile's arcs stayed within 0.2 ps. In the block the
boxes covered the north strip round x = 240 um, where the result outputs
leave, and the stage found no room for a group there.

Trial F guards only the nets that set the port arcs, those on the four worst
setup and hold paths of each input and on the four worst paths to each
output at SS (1,522 nets in the tile, 2,513 in the block), and keeps the
spares and their wires off the tracks beside them rather than away from them.
The tile's arcs stayed within 0.4 ps at SS, 0.2 ps at TT and 0.1 ps at FF.
The block's stayed within 0.3 ps at SS on the flow's extraction, against
0.75 to 1.59 ps for the variants of C, D and E that were tried on the block.
No net moved, and the tie wires run on M2 with short M3 jogs. The held
route reports about 9,300 violations in the tile and 21,000 in the block
between held wires and the blocks beside them, which exist only in that
session. None involves a tie net.

3. Trial route of F's placement
===============================

``make spare-trial`` routed the tie nets of F's placement in the full
database with the flow's router alone, as release 1.1's ECO did, with the
global route held to M2 and M3 and the detailed route to the flow's layers.

=========  ==========  ==============================================  ===================
Level      Nets moved  Tie wires                                       Layers outside M1-M3
=========  ==========  ==============================================  ===================
ctp_tile   0           M1 348, M2 389, M3 23 segments                  none
ctp        0           M1 904, M2 1,044, M3 78, M4 2 segments          2 M4 segments, 4 VIA34
=========  ==========  ==============================================  ===================

F's placement under clear tracks leaves the router nothing to move, so no
net's slack changed, and the table of slack before and after is empty. Its
block's tie nets still took two M4 segments without the held route. The
held route keeps every tie wire on M1 to M3 and blocks the tracks beside the
guarded nets, which the router alone does not.

4. Frozen and structure checks
==============================

A sign-off run of a first 1.4 layout of the tile, with ``[[allow]]
constant_output`` for ``spare_g*`` in its configuration, failed the
structure check as printed below, since the check reports no finding on the
spares at all. The entry is not in either 1.4 configuration.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 33 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_g*

The same run's frozen check passed with ``spare_g*`` as its exception
("netlist: frozen.except allows 180 changes").

5. Not checked
==============

Trials A to E ran outside make, from scratch copies of the stage, and their
layouts are not kept. The block's arc figures of the trials come from views
written on the flow's extraction at SS only, not from sign-off's parasitics.
No trial ran sign-off's DRC.
