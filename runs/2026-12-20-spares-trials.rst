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
A      XOR2x1 and XNOR2x1, groups on the fillers nearest     10 / 93         not written          dropped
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
nets in the tile and 93 in the block (99 in a second run of the block on 4
threads). Tie nets took M4 jogs in both, and one an M5 jog in the block,
since the M2 and M3 tracks over the fillers were taken. The moved nets and
their slack are listed in section 3.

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

3. Nets moved by trial A
========================

The nets that trial A moved are listed below with the worst setup slack at SS
and hold slack at FF of the paths through each, before and after, in ps. A
clock net's slack is the worst of the paths from and to the registers that it
reaches. The figures come from a session of the level alone on the flow's
extraction with the constraints of mode func, the block with release 1.1's
tile views, so the block's port paths are timed against ideal port clocks
and read worse than at sign-off. Only the change matters here. The scan
enable nets carry no timed path in mode func.

In the tile, setup moved by -2.5 to 0.0 ps and hold by 0.0 to +0.4 ps.

=========================  =====  ==========  ==========  ==========  ==========
Net                        Kind     Setup SS       after     Hold FF       after
=========================  =====  ==========  ==========  ==========  ==========
``_00642_``                data       +154.9      +154.5       +15.3       +15.4
``_01318_``                data       +581.4      +581.4       +23.8       +23.8
``_01708_``                data        +19.4       +16.9       +22.8       +23.1
``_01709_``                data        +14.6       +13.9       +19.7       +20.0
``_02594_``                data       +103.6      +103.2      +181.5      +181.6
``_08008_``                data       +437.3      +436.1      +101.0      +101.3
``_08010_``                data       +483.6      +482.9      +105.2      +105.6
``clknet_leaf_2__01789_``  clock       +16.7       +16.6       +13.0       +13.0
``scan_en_tree_0_24_net``  data         none        none        none        none
``scan_en_tree_0_68_net``  data         none        none        none        none
=========================  =====  ==========  ==========  ==========  ==========

In the block, setup moved by -6.9 to +5.5 ps and hold by -6.1 to +3.9 ps.

=========================  =====  ==========  ==========  ==========  ==========
Net                        Kind     Setup SS       after     Hold FF       after
=========================  =====  ==========  ==========  ==========  ==========
``_01202_``                data       +426.4      +426.0       +46.4       +46.5
``_01574_``                data       +518.7      +516.5       +19.0       +19.0
``_01745_``                data       +453.2      +451.1       +47.6       +48.2
``_01881_``                data       +411.5      +411.2       +24.9       +25.0
``_02955_``                data       +720.0      +717.4       +27.5       +28.5
``_03979_``                data       +404.8      +403.1       +34.0       +33.7
``_04015_``                data       +127.7      +127.1       +35.9       +36.0
``_04082_``                data       +132.3      +131.2       +38.1       +38.5
``_05265_``                data       +670.7      +670.3       +22.5       +22.7
``_06748_``                data       +547.7      +546.2       +99.5      +100.1
``_07250_``                data       +612.2      +610.7       +64.9       +65.5
``_08895_``                data       +593.7      +593.4       +58.8       +58.9
``_08898_``                data       +444.2      +443.8       +92.7       +92.9
``_08951_``                data       +203.1      +202.8      +173.1      +173.2
``_09165_``                data       +426.4      +426.0       +74.4       +74.7
``_09200_``                data       +389.7      +387.1       +86.1       +87.0
``_09219_``                data       +446.6      +445.9       +73.0       +73.3
``_09447_``                data       +648.3      +646.4       +29.2       +29.5
``_09500_``                data       +557.8      +556.6       +86.8       +87.7
``_09503_``                data       +518.7      +516.5      +104.5      +105.4
``_09605_``                data       +438.5      +437.3       +54.1       +54.5
``_09638_``                data       +683.8      +683.5       +30.3       +30.4
``_09864_``                data       +291.4      +291.4      +150.3      +150.3
``_09878_``                data       +218.6      +218.1      +200.4      +200.7
``_10861_``                data       +237.8      +237.5       +75.0       +75.3
``_13016_``                data       +270.6      +269.0      +170.3      +171.3
``_13268_``                data       +121.5      +119.9      +165.4      +165.8
``_14820_``                data       +316.5      +315.5       +93.0       +93.7
``_15231_``                data       +397.2      +396.4       +49.6       +49.8
``_15237_``                data       +398.0      +398.1       +45.8       +45.9
``_16184_``                data       +593.8      +593.8       +52.1       +52.4
``_18182_``                data        +78.5       +78.5      +123.0      +123.1
``_18897_``                data       +187.9      +181.1       +93.5       +95.2
``_21416_``                data       +320.8      +319.6       +81.2       +81.6
``clknet_leaf_15_clk``     clock      +286.0      +286.0       -52.1       -52.1
``clknet_leaf_2__08834_``  clock      +483.1      +482.9       +19.3       +19.4
``net1196``                data     +19370.9    +19370.9       -30.6       -30.6
``net1216``                data     +18713.9    +18713.1      +392.3      +392.8
``net1244``                data       -294.5      -294.6      +399.7      +399.7
``net1276``                data       +214.2      +214.2      +164.9      +164.9
``net1402``                data       +329.1      +328.5      +135.9      +136.2
``net1411``                data       +411.5      +411.2      +108.6      +108.7
``net1603``                data       +364.8      +370.2      +160.8      +154.7
``net1887``                data       +252.1      +250.8      +198.7      +199.4
``net1891``                data       +279.0      +278.4      +192.7      +193.1
``net1896``                data       +229.6      +228.8      +224.2      +224.7
``net2027``                data       -300.1      -300.2      +395.2      +395.2
``net2146``                data       +618.2      +617.8       +88.5       +88.9
``net2161``                data       +615.4      +613.3       +80.5       +81.3
``net22751``               data       +697.3      +696.8       +46.3       +46.5
``net2444``                data       +606.0      +606.0      +102.3      +102.2
``net2466``                data       +595.4      +594.8       +61.6       +61.4
``net2489``                data       +610.9      +610.6       +53.9       +54.1
``net2535``                data       +558.0      +557.9      +114.0      +114.1
``net2581``                data       +603.0      +602.3      +102.6      +103.1
``net2655``                data       +567.2      +565.7       +80.9       +81.7
``net2676``                data       +476.5      +475.9      +135.4      +136.0
``net2682``                data       +498.5      +497.2      +122.5      +123.5
``net2713``                data       +446.6      +446.6      +155.6      +155.6
``net2719``                data       +441.6      +441.5      +136.9      +136.9
``net2728``                data       +445.2      +444.9      +158.7      +159.0
``net2765``                data       +639.7      +639.4       +50.0       +50.0
``net2783``                data       +505.1      +500.5      +110.8      +114.7
``net2812``                data       +435.2      +434.9      +135.2      +135.4
``net3133``                data       +510.3      +509.9       +99.1       +99.4
``net3190``                data       +372.4      +371.9      +122.5      +122.5
``net3587``                data       +302.4      +302.3      +181.1      +181.2
``net3822``                data       +288.8      +287.5      +112.0      +112.5
``net3825``                data       +209.8      +209.2      +215.4      +215.9
``net4014``                data         none        none        none        none
``net4212``                data         none        none        none        none
``net4542``                data       +344.6      +344.5      +211.8      +211.9
``net4634``                data        +99.4       +99.1      +242.8      +242.9
``net4722``                data       +252.1      +250.8      +198.7      +199.4
``net4732``                data       +539.6      +538.1      +119.8      +120.8
``net4909``                data        +97.5       +97.0      +107.1      +107.5
``net5034``                data     +18506.4    +18506.0      +487.9      +488.2
``net5047``                data     +19342.8    +19340.7       +21.4       +22.8
``net5107``                data       +348.7      +348.0      +108.9      +109.2
``net5119``                data       +327.4      +326.2      +126.9      +127.7
``net5127``                data       +425.9      +425.7       +80.6       +80.7
``net5332``                data       -210.0      -212.0      +345.3      +346.4
``net5421``                data       -235.9      -236.0      +361.6      +361.7
``net5489``                data       +333.5      +333.1      +101.4      +101.6
``net5727``                data       +284.0      +283.9      +201.8      +201.8
``net5837``                data       +507.3      +506.4      +122.8      +123.3
``net5897``                data     +19541.9    +19540.8      +148.3      +149.1
``net6042``                data       +264.6      +264.3      +114.8      +114.9
``net6089``                data       +264.1      +263.4      +109.2      +109.8
``net6245``                data         none        none        none        none
``net6346``                data       -254.1      -254.6      +381.7      +381.9
``net6673``                data       +641.7      +641.5       +43.0       +43.0
``net751``                 data       -279.2      -279.4      +384.7      +384.8
=========================  =====  ==========  ==========  ==========  ==========

4. Trial route of F's placement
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

5. Frozen and structure checks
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

6. Not checked
==============

Trials A to E ran outside make, from scratch copies of the stage, and their
layouts are not kept. The block's arc figures of the trials come from views
written on the flow's extraction at SS only, not from sign-off's parasitics.
No trial ran sign-off's DRC.
