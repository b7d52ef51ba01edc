.. ============================================================================
.. 2026-12-21-grade-trials.rst : trial layouts of the 950 ps grade
.. ============================================================================

=====================================
Grade 950 ps: trial layouts
=====================================

1. Runs
=======

The grade's layouts were built by ``make grade-tile`` and ``make
grade-top`` in ``build/grade`` (four threads at the tile, eight at the
block), each trial on the committed stages as they then stood, and judged
at placement or on the global routes before routing. Tile trials T1 and T4
and block trial B3 went through a whole sign-off run, and the others were
judged on the flow's reports and on sign-off's parasitics of the tile with
the grade's tile constraints. Only T4 and B3 are kept, and ``make grade``
builds them again. Figures are setup at SS and hold at FF unless named.

2. Tile
=======

T1 took release 1.5's tile budgets with the period changed, before the
derivation of the specification, section 21.3. Sign-off passed every check
but its record: setup +25.7 ps, hold +4.9 ps, cell area 1,442.5 um2 (58.7%
of the core). The tile's internal paths, -3.9 ps at 950 ps with release
1.5's layout, closed by threshold swaps alone, which showed the tile
internal class's measure before the budgets were built on it.

T2 took the first derived budgets, one for each of release 1.5's eight port
groups. Every north output then had the 210 ps that the top leaves to
``cl_valid``, whose path runs through the merge's enables. Repair after the
tree added 153 buffers and sized 203 cells up, and repair on the global
routes another 55 um2, so the final cells filled 59.5% of the core, over
the floorplan check's 59%. With sign-off's parasitics the four clk scan
outputs missed their 145 ps by up to 12.3 ps.

.. code-block:: text

   scan_out[2] (output)     322.2  334.5  -12.3 (VIOLATED)
   u_tables.g_set[0].stored[84]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   95.7
   scan_out_2_buffer/Y (BUFx6f_ASAP7_75t_SL)                        29.6
   clock at the flop 207.6 ps, mean clock arrival 169.0 ps

The chain's last flop sits beside the port buffer, but its clock-to-output
at the regular threshold takes 96 ps, and the repair cannot change a scan
flop, which the barred-cell list holds. Three measures followed: budgets
port by port, the L and SL flavours of the scan flops released to the
repair, and a cap on setup repair.

T3 capped the repair at 58.8% of the core. Hold repair after the tree then
stopped at the cap (RSZ-0050), and with the cap on setup repair alone, the
repair on the global routes refused to start (RSZ-0025), because it counts
cells and taps over the rows' area and read 59.2% at 1,412 um2 of the
flow's area. No layout was made. The cap was set to 60.5% of the repair's
own measure, and a stop at the cap no longer ends the stage.

T4 is the grade tile. Repair after the tree swapped 1,743 cells to another
threshold, sized 169 up, added 12 buffers and 285 hold buffers, and the
repair on the global routes swapped 192 more and added 93 hold buffers.

==================================  =========  =========  =========
Figure                              T1         T2         T4
==================================  =========  =========  =========
setup at SS, sign-off parasitics    +25.7 ps   -12.3 ps   +17.4 ps
hold at FF                          +4.9 ps               +7.5 ps
final cells with the spares         58.7%      59.5%      58.5%
SLVT share of the tile's cells      3.5%       7.0%       1.5%
==================================  =========  =========  =========

T2's figures are those of the flow's reports and of a session on sign-off's
parasitics, not of a whole sign-off run. T1's SLVT share is that of the
routed tile before its spares.

3. Block
========

B1 laid the block out on T1's views. Placement stopped in the chain-end fix
of release 1.3, because the ring chain ended on
``u_ring.u_core_sync.meta[1]`` behind ``meta[0]``, two first stages of one
synchronizer, and the fix only swaps the last two flops. The grade's chain
script moves the last flop that is no first stage to the chain's end
instead (``scan ends: u_ring.u_core_sync.q[1] moved to the end``).

B2 repeated B1 with that script through the global routes, where the flow's
estimate read -22.5 ps. It was not routed, because the tile changed to T4.

B3 laid the block out on T4's views. The flow's estimate on the global
routes read -31.4 ps. Release 1.3's block read -44.5 ps there at 998 ps and
+20.7 ps at sign-off, so B3 was routed. The hold repair on the extracted
routed block found no end under 1 ps and added no cell. Sign-off timing of
the block, with the tile's views, read setup +26.6 ps and hold +8.4 ps, and
the grade's flat timing with both levels' sign-off netlists and parasitics
read the figures below.

=============================  ==================  ====================
Class, flat setup at SS        Release 1.5         B3 on T4, 950 ps
                               at 950 ps
=============================  ==================  ====================
tile internal                  -3.9 ps             +16.9 ps
scan outputs                   -39.6 ps            +101.9 ps
clock gate enables             -25.1 ps            +52.5 ps
block inputs                   no failing end      +33.1 ps
block outputs                  no failing end      +137.0 ps
tile input ports               no failing end      +66.7 ps
tile output ports              no failing end      +101.9 ps
crossings between tiles        no failing end      +507.3 ps
flat hold at FF                +8.8 ps             +9.6 ps
=============================  ==================  ====================

B3's classes were sorted by ``flow/grade/class_slack.py`` from the flat
session's slack at every tile pin, block port and clock gate enable. The
top's own register paths are not a class of their own there, and they
pass in the block's sign-off timing (+26.6 ps). On ``scan_out[38]`` the
tile's part is now 96.6 ps (the last flop at the L threshold, 69.9 ps
clock-to-output, and the port buffer) and the top's five SLVT repeaters
take 212.5 ps to the west edge, against 188 ps and 254 ps in release 1.5.
The stitch order of the tile did not change: the U-shaped chains already
end in the bottom rows beside the south edge's scan outputs.

.. code-block:: text

   u_tile7/u_pass_two.replay_raw[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   69.9  524.7
   u_tile7/scan_out_3_buffer/Y (BUFx6f_ASAP7_75t_SL)                  26.7  551.4
   rebuffer2010, rebuffer2011, output781, rebuffer2009, rebuffer5159         763.9
   scan_out[38] (out)                                    required 875.0  slack 111.1

The tile models agreed with flat timing within 1.5 ps at SS and 2.0 ps at
FF, against 8.5 ps in release 1.5, since the grade's views are written on
sign-off's parasitics. The block's insertion was 465.0 ps and its skew
71.0 ps, the tiles' 211 ps and 10.7 ps.

4. Not checked
==============

- T2, T3 and B2 have no whole sign-off run, and their layouts are not kept.
- The top's wire rule and upper layers on the scan output paths were not
  changed, since the repair's repeaters closed them with 101.9 ps to spare.
- The first timing run's classes were not re-run with B3's layout through
  ``make first-timing``, whose sessions read release 1.5's files. B3's
  classes come from the flat timing check's own tables.
