.. ============================================================================
.. 2026-12-21-flag-trials.rst : release 1.5, the stage's trials
.. ============================================================================

=====================================
Release 1.5: trials of the gate stage
=====================================

1. Runs
=======

The stage of release 1.5 (specification, section 20.4) was tried three times
on release 1.4's routed spare block in the working build, before the form
that the release run took. Each trial ran the stage and then sign-off's
``slack``, ``electrical`` and ``frozen`` checks of the 1.5 configuration
(``signoff run signoff/ctp_1_5.toml --only slack,electrical,frozen`` with an
``--out`` of its own). Trial 3 also ran the whole sign-off and flat timing.
The trials' layouts were replaced by the next trial's and are not kept.

2. Gate point
=============

Before the stage was written, sign-off's own timing session of release
1.4's block at SS (its netlist, parasitics and constraints, read in
OpenROAD) gave the winner's valid path into the top slot's valid register
94.0 ps of setup slack, from ``u_merge.g_list[3].entry[16]`` through the
28 compares to ``u_merge.clusters[191]/D``, and the flag register's path to
``res_data[52]`` 459.9 ps. The gate therefore went to the shift input. The
project's own session (``make gate-slack``) reads 89.0 ps on the same
netlist and parasitics.

3. Trials
=========

The trials are listed below. Timing is sign-off's, at SS for setup and FF
for hold.

=====  ===================================  =============================  ==========================================
Trial  Stage                                Result                         Cause
=====  ===================================  =============================  ==========================================
1      AND2x2 of group g25; the inverted    frozen fails on M5, M6, M7,    the tap's wires reached M7 near its
       flag from the net with a pin         V4, V5 and V6 of ``net1500``;  driver, and the net was routed again on
       nearest the spare (``net1500``,      setup +20.7, hold +3.3 ps      M2 to M4
       23 um away)
2      taps only on nets wired on M1 to     electrical fails: 555.5 ps of  one hold buffer (BUFx2, RVT) drove 184 um
       M4 (``net23110``, the scan hop's     slew at the gate's B at SS,    of new wire
       hold buffer output)                  462.9 at TT, 422.2 at FF, and
                                            382.2 ps at the hop's scan
                                            input, against 320 ps
3      two spare BUFx2 (g07, g24) repeat    whole sign-off passes; flat    the flag's wire ran 22 um on the M4 track
       the flag, each within 80 um of the   hold at FF +7.9 ps, against    next to ``clknet_2_0__f__08796_``, a
       driver before it                     +8.8 ps in release 1.4         clock net of the replay registers
=====  ===================================  =============================  ==========================================

In trial 3 the clock net's load rose from 8.62 to 9.72 fF, its buffer's
delay by 0.36 ps and the leaf buffer's by 0.51 ps, so that
``u_replay.g_tile[6].tile_word[5]`` took its clock 0.87 ps later and its
scan input's hold slack fell from +8.8 to +7.9 ps, within the 1 ps bound but
at its edge. The release's stage blocks the tracks next to the wires of
every clock net and of the port-path nets on M2 to M4 for the route, and its
flat hold at FF is +8.8 ps, that of release 1.4.

4. Sign-off of trial 3
======================

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: ... setup_slack_ns=0.020712 hold_slack_ns=0.00333 ... own_power_mw=4.4129
   SIGNOFF PASS ctp: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals of trial 3 gave ``nets_rerouted`` 8 (at most 10), 0 cells added,
removed, resized or moved, and 24,871 placed cells. Its valid path had
47.1 ps of setup slack after the gate.
