.. ============================================================================
.. 2026-12-20-gating-estimate.rst : power of release 1.3's gates, estimated
.. ============================================================================

==========================================
Feeder and replay gating, power estimate
==========================================

1. Run
======

Release 1.3 gates the clocks of the top's feeder and replay registers, which
release 1.2 clocks at every edge. Twenty new ``ICGx1`` gates are planned, as
listed below, with edges counted from the edge at which ``in_first`` is
sampled. The registers with a reset (``tw_valid``, ``tw_first``,
``tw_apply``, ``rp_valid``, ``rp_first`` and the macro enables) and the macro
addresses stay ungated.

=======================  ==============================================  ========  =====
Gate                     Registers                                       Open at   Gates
                                                                         edges
=======================  ==============================================  ========  =====
feeder word, one a tile  that tile's ``tw_et``, with ``halo_west`` on     0 to 12   8
                         tile 0's gate and ``halo_east`` on tile 7's
write data               ``west_write_data``, ``east_write_data``        1 to 13   2
replay word, one a tile  that tile's ``rp_et``                           26 to 38  8
halo                     ``west_delay`` and ``exchange_west``, and the   26 to 42  2
                         east pair
=======================  ==============================================  ========  =====

This run estimates the top's own power on sign-off's workload before any
RTL or layout of release 1.3 exists. It read sign-off's power by instance of
release 1.2 (run 2026-12-20-recovery), the activity that sign-off applied
for it and the routed netlist. No layout, simulation or sign-off step ran.
``checks/power_groups.py`` produces every figure below from those three
files, and can be run on the report of release 1.3's layout to compare.
Its column of clock duty, the mean clock edge rate of each group's
registers against ``clk``, is 1.00 in release 1.2 and shows the gates'
measured duty on a gated layout.

.. code-block:: text

   python3 checks/power_groups.py build/signoff/ctp/power/instances.tsv \
       build/top/results/asap7/ctp/base/6_final.v

The internal power of each register was split into a part that its clock
pin draws at every clock edge and a part that follows its output. A fit
over every register of the top of the same cell, against the clock and
output edge rates that sign-off's activity gives its pins, yields 1.195 fJ
a clock edge for ``SDFHx1`` (4,995 registers, 13 nW rms). A fit over the
1,345 ``SDFHx1`` registers of these groups alone gives 1.210 fJ. The clock
pin part is what the gate takes away at its closed edges. The output part,
the switching and the leakage are kept as they are, since a gated register
changes its output no more often than it does today.

2. Workload and duty
====================

Sign-off takes power from the bench run named after the workload
(``test=workload``), because neither the block's settings nor release 1.2's
configuration name a ``[power]`` run, and it applies the whole run, as its
report says.

.. code-block:: text

   total  40.62 mW on the run test=workload,cases=, mode func, corner TT

That run
holds 223 crossings in 11,884 edges of ``clk``. The first 6.6 us carry the
ring load and 13 crossings, and the last 5.3 us 210 crossings back to back,
so the run averages one crossing every 53.3 edges. Every gate on ``clk`` is
also open while the synchronized core reset is low, which is 22.6 edges
(0.19%) of this run (specification, section 11).

The gates' duties, as fractions of the edges, are listed below. The gates
already in the top confirm the count: the sums sample gates, open at 13
edges a crossing, pass 2,922 edges, and the merge pick gate, open at 8,
passes 1,807 (223 x 8 + 23).

=============  ==========  ======  ========
Gate edges     Gates       Steady  Workload
=============  ==========  ======  ========
13 a crossing  18          0.520   0.246
17 a crossing  2 (halo)    0.680   0.321
=============  ==========  ======  ========

3. Registers by group
=====================

The 1,404 registers of these groups draw 1.818 mW, 30% of the top's own
5.964 mW: 1.764 mW internal, 0.053 mW switching and 0.4 uW leakage. The
clock pins account for 1.681 mW of it (1.197 uW a register). Each group is
listed below, with its power after gating at the workload's duty and at
steady traffic.

===================  =========  =====  ========  =========  =====  ========  ======
Group                Registers  Power  Per reg.  Clock pin  Rest   Gated,    Gated,
                                (mW)   (uW)      (uW)       (uW)   workload  steady
                                                                   (mW)      (mW)
===================  =========  =====  ========  =========  =====  ========  ======
feeder word, tile 0  48         0.063  1.305     1.197      0.108  0.019     0.035
feeder word, tile 1  48         0.062  1.297     1.197      0.100  0.019     0.035
feeder word, tile 2  48         0.062  1.297     1.197      0.100  0.019     0.035
feeder word, tile 3  48         0.062  1.297     1.197      0.100  0.019     0.035
feeder word, tile 4  48         0.062  1.289     1.197      0.092  0.019     0.034
feeder word, tile 5  48         0.062  1.290     1.197      0.093  0.019     0.034
feeder word, tile 6  48         0.062  1.294     1.197      0.097  0.019     0.035
feeder word, tile 7  48         0.062  1.302     1.197      0.105  0.019     0.035
feeder halo, west    18         0.023  1.279     1.197      0.082  0.007     0.013
feeder halo, east    18         0.023  1.283     1.197      0.086  0.007     0.013
write data, west     210        0.276  1.316     1.197      0.119  0.087     0.156
write data, east     210        0.271  1.292     1.197      0.095  0.082     0.151
replay word, tile 0  48         0.062  1.293     1.197      0.096  0.019     0.034
replay word, tile 1  48         0.063  1.307     1.196      0.111  0.019     0.035
replay word, tile 2  48         0.063  1.322     1.196      0.125  0.020     0.036
replay word, tile 3  48         0.064  1.325     1.197      0.129  0.020     0.036
replay word, tile 4  48         0.062  1.288     1.197      0.091  0.018     0.034
replay word, tile 5  48         0.062  1.298     1.197      0.101  0.019     0.035
replay word, tile 6  48         0.062  1.294     1.197      0.097  0.019     0.035
replay word, tile 7  48         0.061  1.278     1.197      0.081  0.018     0.034
halo delay, west     72         0.091  1.265     1.197      0.068  0.033     0.063
halo exchange, west  18         0.023  1.255     1.197      0.058  0.008     0.016
halo delay, east     72         0.091  1.263     1.197      0.066  0.032     0.063
halo exchange, east  18         0.023  1.253     1.197      0.056  0.008     0.016
total                1,404      1.818                              0.567     1.046
===================  =========  =====  ========  =========  =====  ========  ======

Gating saves 1.251 mW of register power on the workload and 0.772 mW in
steady traffic. The synthesized netlist holds the same 1,404 registers
under the same names, as ``DFFHQNx1`` before the scan swap.

4. Clock buffers
================

The clock nets of the routed netlist were traced from each clock buffer to
its registers. The buffers whose sinks are all registers of these groups,
and the leaves that these groups share with other registers, are listed
below. A shared leaf is counted by the groups' share of its sinks.

=========================  =====  ============  =========  ==========  ========
Buffers                    Cells  Registers of  Dynamic    Saved,      Saved,
                                  the groups    (mW)       workload    steady
                                                           (mW)        (mW)
=========================  =====  ============  =========  ==========  ========
only these groups          55     909           0.392      0.291       0.179
leaves shared with others  37     495           0.208      0.155       0.096
=========================  =====  ============  =========  ==========  ========

The 55 buffers are 52 leaves (``BUFx4``) and three buffers of the level
above, which drive only such leaves. They draw 22% of the clock buffers'
1.799 mW. Behind the gates they would toggle at the gates' duty, so 0.101
mW of their 0.392 mW stays on the workload. Whether the shared leaves'
part moves too depends on how the tree is built around the gates, so the
estimate takes the exclusive buffers alone and the shared part as the low
end of its range. The levels above the leaves then drive 20 gate clock
pins in place of the inputs of the exclusive buffers, which is taken as no
change.

5. New gates and their enables
==============================

The 33 ``ICGx1`` gates on ``clk`` in the report were fitted in the same
way, against the edges at their clock and gated clock pins. A gate draws
0.373 fJ a clock edge and 1.143 fJ a gated edge inside the cell, and its
gated clock net takes 1.213 fJ a gated edge in the median (1.780 fJ at
most). A new gate open at 13 edges of a crossing thus draws 0.95 uW on the
workload, as the sums sample gates, which open at 13 edges too, draw 0.78
to 0.98 uW. The 20 new gates draw 0.019 mW together on the workload
(0.022 mW with the largest output energy) and 0.033 mW in steady traffic.

Three of the four enables exist already. The feeder word gates can take
the input of ``tw_valid`` (edges 0 to 12), the write data gates the
replay's bank write decode (edges 1 to 13) and the replay word gates the
input of ``rp_valid`` (edges 26 to 38). Only the halo window (edges 26 to 42) needs a new decode of the
edge counter. Each takes the core reset term and a fanout to its gates.
The enable cones of the present gates range from 0.5 uW for the eight sums
sample gates to 9.9 uW for the eight median value gates. The new enables
are taken at 0.002 to 0.030 mW, 0.010 mW in the middle.

6. Own power of release 1.3
===========================

The estimate of the top's own power (``power_mw - macro_power_mw``) on the
workload at TT is built up below from release 1.2's 5.964 mW.

===============================================  ========  =========  ========
Item                                             Low (mW)  Middle     High
                                                           (mW)       (mW)
===============================================  ========  =========  ========
own power, release 1.2                           5.964     5.964      5.964
registers, clock pins at the gates' duty         -1.266    -1.251     -1.251
clock buffers behind the gates                   -0.446    -0.291     -0.291
a buffer behind each new gate                    0         0          +0.038
new gates                                        +0.019    +0.019     +0.022
enable logic                                     +0.002    +0.010     +0.030
own power, release 1.3                           4.27      4.45       4.51
===============================================  ========  =========  ========

The low column takes the clock energy of the groups' own fit and the shared
leaves. The high column adds one leaf buffer behind each gate at the mean
power of today's exclusive buffers. At steady traffic the same build-up
gives 5.06 mW (4.96 mW with the shared leaves), which is the figure that a
workload of back-to-back crossings alone would show. The saving on the
workload, 1.45 to 1.69 mW, lies in the 1.2 to 1.8 mW that run
2026-12-20-recovery-table expected.

The goal of the block's 1.3 sign-off configuration is recommended at
**at most 4.70 mW**. It stands 0.19 mW above the high end and 0.25 mW above
the middle, for the noise of a new layout. When release 1.2 laid the top
out again, the groups that no fix aimed at moved by up to 0.042 mW each
(repair buffers -0.042, port buffers +0.022), and the own power came out
0.065 mW under the figure derived for it. Release 1.3 also rebuilds the
clock tree around 20 new gates, and the hold repair at the feeder's inputs,
which holds 616 of the 828 hold buffers, can move with the feeder's new
clock path. The margin is therefore about three times the largest of those
moves. A goal of 5.35 mW would hold even the steady-traffic figure with
0.29 mW to spare, but would leave about 0.9 mW of the workload's saving
unguarded.

7. Inputs
=========

Every input comes from the build of release 1.2's release run (run
2026-12-20-recovery, commit 2c64756), in a clone of that commit. The files
read are listed below.

==============================================  ============================================
File                                            Use
==============================================  ============================================
``build/signoff/ctp/power/instances.tsv``       power by instance, workload at TT
``build/signoff/ctp/activity/activity.tcl``     edge rates of every pin on the same run
``build/signoff/ctp/activity/run.log``          223 crossings, 11,884 edges of ``clk``
``build/signoff/ctp/report.json``               ``own_power_mw`` 5.964, ``macro_power_mw``
                                                34.660
``build/top/results/asap7/ctp/base/6_final.v``  clock nets, gates and their enable cones
``build/synth/ctp.v``                           register names and count before the layout
``designs/ctp_eco.json``                        the bench runs
``signoff/ctp_1_2.toml``,                       no run named for power, so the one named
``signoff/ctp.settings.toml``                   after the workload
==============================================  ============================================

8. Not determined
=================

No RTL of release 1.3 exists, so nothing here was simulated, laid out or
signed off. The estimate keeps each register's output power as it is,
although a gated feeder register will no longer load zero between
crossings, so the register figures lean high. The tree that the layout
builds behind the gates, and how much of the shared leaves moves behind
them, were not modelled beyond the range above. The gates' enable logic is
an estimate from the cones of the present gates. The feeder word gates
must be open at edge 0, so their enable comes from the ``in_first`` and
``in_valid`` ports, as ``tw_valid`` does today. Its setup at the gate,
which is clocked earlier than the registers, was not analysed. The goal
rests on the present workload run. A longer run of back-to-back crossings
would raise the duty toward the steady figures and the own power toward
5.06 mW. Every power figure rests on the SRAM's typical-only view and is
an estimate.
