.. ============================================================================
.. 2026-12-20-recovery.rst : release 1.2 make release and its figures
.. ============================================================================

====================================
Release 1.2 release run, recovery
====================================

1. Run
======

Release 1.2 lays the top out again on release 1.1's ECO tile with the flow of
trial I of run 2026-12-20-recovery-trials (specification, section 17).
``make release`` ran twice, each time in a fresh clone with an empty build
folder and the locked files beside it, first of commit f754fc7 and then of
commit 2c64756, whose code differs only in comments and one unused line. It built release 1.0's tile and
views, the ECO tile of release 1.1 and its views, release 1.2's block, and
release 1.1's block from commit 620a78a in ``build/release_1_1`` as the
frozen start, then judged both levels under the release bars, ran every
project check and wrote the hand-off. The runs passed in 28 min 20 s and
25 min 6 s, with SIGNOFF PASS at both levels, and gave the same figures and
views but for the simulator's time and the time stamps inside the GDS and
parasitics files. The last lines, the same in both runs, are listed below.

.. code-block:: text

   step                         verdict
   power_sources                PASS
   eco_equivalence              PASS
   signoff_ctp_tile             PASS
       SIGNOFF PASS ctp_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff_ctp                  PASS
       SIGNOFF PASS ctp: 31 passed; not applicable: antenna, rebuilt, faults
   probes                       PASS
   reset_states                 PASS
   rule                         PASS
   scan_shift_tile              PASS
   scan_shift_top               PASS
   flat_timing                  PASS
   clock_tree                   PASS
   model_agreement              PASS
   pin_match                    PASS
   floorplan_top                PASS
   block_targets                PASS
   hold_buffers                 PASS
   handoff                      PASS
   MAKE RELEASE PASS

The block's layout is the one that trial I and the working build made at the
same thread count. Their DEFs are equal line for line, and the block's
sign-off figures of the working build and of this run are equal but for the
simulator's time. The hand-off views equal the working build's byte for byte
but for the GDS and parasitics files, whose time stamps differ.

2. Figures before and after
===========================

The figures of release 1.1 (runs 2026-12-20-eco and 2026-12-20-recovery-table)
and of this run are compared below. Timing is from sign-off's extraction,
setup at SS and hold at FF unless a corner is named.

===============================  ===========  ===========
Figure                           Release 1.1  Release 1.2
===============================  ===========  ===========
hold buffers of the top          3,913        828
repair buffers of the top        3,915        3,609
placed cells of the top          27,595       24,350
cell area of the top             4,087.1 um2  3,830.4 um2
top's own power, workload at TT  6.158 mW     5.964 mW
block power, workload at TT      40.82 mW     40.62 mW
wire length of the top           429,650 um   410,752 um
block setup, mode func           +26.3 ps     +57.1 ps
block hold, mode func            +9.7 ps      +7.5 ps
flat setup, mode func            +18.7 ps     +44.1 ps
flat hold, mode func             +6.1 ps      +3.6 ps
block setup, mode shift          +4,545.0 ps  +4,467.8 ps
block insertion, flat            480.1 ps     450.4 ps
block skew, flat                 70.9 ps      42.3 ps
tile models against flat, SS     8.6 ps       8.7 ps
block models against routed, SS  6.5 ps       3.6 ps
drop of the top                  1.09%        1.09%
===============================  ===========  ===========

The hold buffers by the class of their worst path at FF, as ``make
check-hold-buffers`` counts them on sign-off's netlist and parasitics with
the flow's constraints, are listed below.

=========================================  ===========  ===========
Class                                      Release 1.1  Release 1.2
=========================================  ===========  ===========
block inputs into the feeder               1,555        616
scan hop along a chain                     1,698        104
register into SRAM pin                     542          1
tile pins into the median, sums and merge  5            43
register to register inside the top        64           43
scan input port into its first flop        21           9
ring                                       28           12
total                                      3,913        828
=========================================  ===========  ===========

By place, release 1.2's hold buffers stand 640 in the south strip, 108 in
the north strip and 80 in the SRAM columns, against 1,614, 1,239 and 1,060.
With sign-off's own constraints in place of the flow's, one of the block
inputs' buffers lies on no constrained path, so the trials' record, which
classes with those, counts 615 block inputs and 1 without a path.
The top's own power on the workload at TT is listed below by group.

=========================  ===========  ===========
Group                      1.1 (mW)     1.2 (mW)
=========================  ===========  ===========
registers and clock gates  2.963        2.935
clock buffers              1.788        1.799
repair buffers             0.643        0.601
hold buffers               0.173        0.019
port and load buffers      0.131        0.153
other logic                0.462        0.457
own power                  6.158        5.964
=========================  ===========  ===========

3. Clock arrivals
=================

The mean late clock arrival of each group in flat timing of the routed
block is listed below, with its move from release 1.1.

=========================  ========  ========  ========  ========
Group                      SS (ps)   move      FF (ps)   move
=========================  ========  ========  ========  ========
feeder registers           419.0     -9.2      251.1     -4.3
replay registers           420.1     -9.4      251.8     -5.6
results registers          420.3     -14.2     243.8     -8.5
median registers           424.6     -3.2      246.9     -2.5
sums registers             418.3     -7.5      247.3     -7.7
merge registers            422.6     -5.5      245.4     -4.1
ring registers             434.0     +37.5     262.1     +22.6
SRAM clock pins            353.5     -96.6     209.3     -55.8
tile clock pins            247.2     -30.7     147.1     -17.1
tile registers             442.6     -30.5     259.9     -16.9
tile ring registers        483.3     +36.2     298.3     +23.3
=========================  ========  ========  ========  ========

The SRAMs now lead the registers by 67 ps at SS and 38 ps at FF. The tile
registers trail the top's by 22 ps at SS, against 45 ps in release 1.1,
because the tile trunk stopped after three pads at 236.5 ps in the flow's
estimate, against four pads and 260.1 ps in release 1.1. A fourth pad would
have passed the planned 245 ps by more than the third fell short of it. The ring's tree came out one
to two levels deeper on the new placement, so its registers moved later.

The routed block of this run is shown in
``runs/2026-12-20-recovery-top-route.png``, without its M8 and M9 mesh.

4. Models and abstract
======================

The tile's views agree with flat timing within 8.7 ps at SS, 6.0 ps at TT
and 3.9 ps at FF in both modes, and the block's own views with the routed
block within 3.6, 3.9 and 3.7 ps. The block's LEF and pin order equal
release 1.1's byte for byte. The block model port arcs moved, by up to
66.7 ps at SS on the tower inputs' hold where their padding was cut and by
up to 223.6 ps on the scan outputs, whose chains changed (integration
notes, section 5.5, from ``checks/port_arcs.py`` on the hand-off views of
release 1.1's release run and of this run).

5. Release 1.1 built again
==========================

After the change, ``make release`` of release 1.1 ran in a fresh clone of the
repository with its commit 620a78a checked out. It passed in 26 min 55 s
(MAKE RELEASE PASS), with SIGNOFF PASS at both levels under the release bars,
28 checks passed at the tile and 30 at the block. The lock check had nothing
to judge at either level in that clone, whose locked files did not stand
beside it. Its hand-off views equal those of release 1.1's release run in
size, and byte for byte but for the GDS and parasitics files, whose time
stamps differ.

6. Not checked
==============

The port arcs of release 1.1 come from its release run's hand-off views,
which ``make release`` of commit 620a78a wrote again byte for byte (section
5). Every SRAM path, the power and the drop rest on the SRAM's typical-only
view and are estimates.
