.. ============================================================================
.. 2026-12-21-flag.rst : release 1.5, flagged crossings report no cluster
.. ============================================================================

=====================================================
Release 1.5: a flagged crossing reports no cluster
=====================================================

1. Run
======

Release 1.5 clears the valid bit of every cluster slot of a crossing with
the input error flag, in metal and vias alone on release 1.4's routed spare
block (specification, section 20). This run is ``make release`` from a clean
clone of commit 12d64b7, with the locked files beside the clone. It passed in 56 min 40 s (MAKE
RELEASE PASS). Its final DEFs, the 1.5 block's synthesized netlist, the
block's hand-off views and the mask table are byte for byte those of the
working build.
Sign-off's record in ``runs/signoff.csv`` was written by ``signoff run ...
--record`` from the same layouts in the working build, for the 1.5 block
(``ctp``) and, under their new names, release 1.1's tile and the 1.3 and 1.4
blocks. The trials that led to the stage are in run 2026-12-21-flag-trials.
The pictures are ``2026-12-21-flag-top-route.png`` (the routed block),
``2026-12-21-flag-route.png`` (the changed nets and used spares from the tap
to the gate) and ``2026-12-21-flag-close.png`` (the gate beside its
register).

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ctp_tile_1_1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctp_1_3: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctp_1_4: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ctp: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK PASS hold_buffers 682 against at most 1000
   CHECK PASS spare_groups
   abstract and pin order of the block equal to release 1.4's byte for byte
   largest move 0.4 ps over 2930 arcs
   CHECK PASS block_models
   MAKE RELEASE PASS

``ctp`` is the block's 1.5 configuration, and ``ctp_tile`` the tile's 1.4
configuration. Every project step passed: feed points, the spare tile's and
the 1.5 block's equivalence with their patched RTL, the probes (12 runs),
the reset check and the gate mutants on the 1.5 copy, the rule check, scan
shift at both levels, flat timing, clock tree, model agreement, pin match,
both floorplans, block targets, hold buffers, spare groups at both levels
and in the 1.5 block, and the hand-off with its comparisons against releases
1.3 and 1.4.

3. Gate point, spares and nets
==============================

The gate is at the merge's shift input, since the winner's valid path had
89.0 ps of setup slack at SS in release 1.4 (``make gate-slack``; 94.0 ps in
sign-off's own session). Its slacks before and after are listed below, in ps.

==================================================  ============  ============
Path into ``u_merge.clusters[191]/D``               Release 1.4   Release 1.5
==================================================  ============  ============
winner's valid bit, setup at SS                     +89.0         +46.9
winner's valid bit, hold at FF                      +58.4         +77.8
flag register through the repeaters, setup at SS    no path       +466.0
flag register through the repeaters, hold at FF     no path       +150.1
==================================================  ============  ============

The stage's log gives the spares and the tap.

.. code-block:: text

   flag gate: valid net _14280_ at 351.876 87.603 um
   flag gate: inverted flag on _02597_, net23110, net1501, net1500
   flag gate: _02597_ not taken, its wiring uses M5, VIA45
   flag gate: net1501 not taken, its wiring uses M5, M6, VIA45, VIA56
   flag gate: net1500 not taken, its wiring uses M5, M6, M7, VIA45, VIA56, VIA67
   flag gate: spare spare_g25_AND2x2_0 (AND2x2_ASAP7_75t_L), 10.700 um from the load pin
   flag gate: inverted flag from net23110, 184.051 um from the spare
   flag gate: repeater spare_g07_BUFx2_0, 79.511 um from the one before
   flag gate: repeater spare_g24_BUFx2_0, 67.485 um from the one before

The nets that the stage routed again, and their layers, are listed below.
``flow/spare/moved_nets.py`` found no other net of release 1.4 changed ("0
wires, 5 pins, 0 removed, 0 unexpected", and 3 added).

==========================  ================================================
Net                         Connections
==========================  ================================================
``_14280_``                 the winner's valid bit, to the gate's A
``net23110``                the tap: the hold buffer on the flag register's
                            scan hop, to the hop's scan input and repeater 1
``flag_inverted_1``         repeater 1 (g07) to repeater 2 (g24)
``flag_inverted_2``         repeater 2 to the gate's B
``flag_gated_valid``        the gate's output to the valid register's D
``spare_g07_low_1``         tie net of g07, less the buffer's input
``spare_g24_low_0``         tie net of g24, less the buffer's input
``spare_g25_low_1``         tie net of g25, less the gate's inputs
==========================  ================================================

.. code-block:: text

   route_nets: 74188 tracks beside the wires of clock nets and 2513 guarded nets blocked on M2, M3, M4
   route_nets: 0 violations of the changed nets or held wires, 56355 of held wires with blocks only
   changed nets' wires: M1 44, M2 116, M3 197, M4 58, VIA12 44, VIA23 55, VIA34 112

The M1 entries are pin-access vias. Sign-off's antenna check is not
applicable in this kit, which has no antenna rules, so the changed nets, like
every other, have no antenna figure.

``make check-spares`` on the 1.5 block, with the stage's list of used
spares:

.. code-block:: text

   reach    24404 functional cells, 0 beyond 20.0 um, farthest u_core_reset_sync.meta$_DFF_PN0_ at 18.993 um from g03
   used     spare_g07_BUFx2_0  BUFx2_ASAP7_75t_L  g07  (333.342, 5.130) FS  A net23110  Y flag_inverted_1
   used     spare_g24_BUFx2_0  BUFx2_ASAP7_75t_L  g24  (356.994, 49.140) N  A flag_inverted_1  Y flag_inverted_2
   used     spare_g25_AND2x2_0  AND2x2_ASAP7_75t_L  g25  (358.830, 83.970) FS  A _14280_  B flag_inverted_2  Y flag_gated_valid
   left     g07 lost BUFx2 1, keeps NAND2x1 2, NOR2x1 2, INVx1 2, AND2x2 1, OR2x2 1, XOR2x2 1, XNOR2x2 1, AOI22x1 1, OAI22x1 1 and 2 ties
   left     g24 lost BUFx2 1, keeps NAND2x1 2, NOR2x1 2, INVx1 2, AND2x2 1, OR2x2 1, XOR2x2 1, XNOR2x2 1, AOI22x1 1, OAI22x1 1 and 3 ties
   left     g25 lost AND2x2 1, keeps NAND2x1 2, NOR2x1 2, INVx1 2, OR2x2 1, XOR2x2 1, XNOR2x2 1, AOI22x1 1, OAI22x1 1, BUFx2 1 and 2 ties
   CHECK PASS spare_groups

4. Frozen figures and masks
===========================

Sign-off's frozen check of the 1.5 configuration kept ``base_layers``,
placement, clock tree, ports, pins, pin order and outline ("0 changes"
each), and M5 to M9 and V4 to V9 ("layer/M5: 0 changes" to "layer/V9: 0
changes"). Its figures were 0 cells added, removed, resized and moved, and
8 nets rerouted. ``make mask-changes`` compared the block's GDS with
release 1.4's:

.. code-block:: text

   mask changes: 42 layers in the two files, 7 changed
   mask changes: 19/0 M1 drawing in ctp, 0.0075 um2 of difference in 19 shapes
   mask changes: 20/0 M2 drawing in ctp, 0.1697 um2 of difference in 33 shapes
   mask changes: 21/0 V1 drawing in ctp, 0.0062 um2 of difference in 19 shapes
   mask changes: 25/0 V2 drawing in ctp, 0.0165 um2 of difference in 51 shapes
   mask changes: 30/0 M3 drawing in ctp, 1.9168 um2 of difference in 81 shapes
   mask changes: 35/0 V3 drawing in ctp, 0.0484 um2 of difference in 224 shapes
   mask changes: 40/0 M4 drawing in ctp, 2.9031 um2 of difference in 56 shapes
   mask changes: ctp places 11 instances fewer and 171 more, of VIA_VIA12, VIA_VIA23, VIA_VIA34
   mask changes: cells in one file only: none

5. Timing, arcs and power
=========================

The figures of the block, flat timing and the models against release 1.4
(run 2026-12-20-spares) are listed below, in ps.

==============================  ======================  ======================
Figure                          Release 1.4             Release 1.5
==============================  ======================  ======================
setup SS, block / flat          +20.7 / +8.3            +20.7 / +8.4
hold FF, block / flat           +2.5 / +8.8             +3.3 / +8.8
shift setup, block / flat       +4,478.4 / +4,478.1     +4,478.4 / +4,478.1
feeder word gate enables, flat  +50.1 to +107.1         +49.9 to +106.8
block models against the        5.5 / 5.8 / 4.7         5.5 / 5.8 / 4.7
routed block, SS / TT / FF
port arcs against release 1.4   the reference           0.4 / 0.2 / 0.2
==============================  ======================  ======================

Of the slacks that sign-off reports in each mode and corner, the largest
moves are -0.86 ps (output setup at FF, ``u_tile7/scan_out[3]`` to
``scan_out[38]``) and +0.85 ps (hold at FF, ``in_tower[301]`` to the
feeder). The port arcs that moved most are ``scan_en`` setup (+0.4 ps at
SS) and ``scan_in`` setup and hold (-0.2 to +0.3 ps). The top's own power on
the workload at TT rose from 4.4125 to 4.4128 mW, and the block's from
39.062 to 39.063 mW. The hold buffers of the top are 682.

6. Function and equivalence
===========================

Sign-off's bench of the 1.5 configuration ran the patched copy's twelve
runs on the RTL, its gate-level check ran them on the synthesized and the
final netlist from three random starts and from all ones, and
coverage (100% of lines and branches) and mutants (29 of 30, 16 of 20 of
control, the same draw and survivors as release 1.4) ran on the copy.
``make eq-spare-eco`` proved the netlist of the changed routed database equal
to the patched RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 12

``make check-flag-mutants`` ran the errors and early-first runs on seven
mutants of the gate:

.. code-block:: text

   unchanged        passes     errors pass, early_first pass
   gate_removed     caught     errors FAIL, early_first FAIL
   gate_slot_0      caught     errors FAIL, early_first FAIL
   gate_bit_22      caught     errors FAIL, early_first FAIL
   flag_bit_51      caught     errors FAIL, early_first FAIL
   flag_inverted    caught     errors FAIL, early_first FAIL
   flag_early       caught     errors FAIL, early_first FAIL
   flag_late        caught     errors FAIL, early_first FAIL
   CHECK PASS flag mutants: 7 of 7 caught, unchanged RTL passes

The bench of the patched copy, run on release 1.4's RTL, fails the errors
and early-first runs on every flagged crossing of its new steps and passes
the other ten runs. The model's new test fails on release 1.4's model (20 of
24 tests pass).

7. Layout stages of releases 1.3 and 1.4
========================================

In the working build, with the stage's gate script touched, ``make -n
spare-eco`` listed only the stage's own sessions in ``build/spare_eco`` and
the final report and GDS of its configuration:

.. code-block:: text

   rm -rf build/spare_eco/top/results build/spare_eco/top/logs build/spare_eco/top/reports build/spare_eco/top/objects
   ... flow/spare/port_nets.tcl > build/spare_eco/top/port_nets.log
   ... flow/spare_eco/flag_gate.tcl > build/spare_eco/top/gate.log
   ... flow/common/write_def.tcl > build/spare_eco/top/gate.def.log
   ... flow/spare_eco/route_nets.tcl > build/spare_eco/top/route_nets.log
   ... flow/spare/splice_ties.tcl > build/spare_eco/top/splice.log
   ... DESIGN_CONFIG=flow/spare_eco/ctp_spare_eco/config.mk ... do-finish
   ... DESIGN_CONFIG=flow/spare_eco/ctp_spare_eco/config.mk ... do-gds

No stage of release 1.3's block or of either level of release 1.4 runs
again, besides the patched copies, which rsync by content and leave every
unchanged file's date.

8. Other runs
=============

``make signoff`` from another clean clone of commit 12d64b7 passed in
54 min 59 s (MAKE SIGNOFF PASS), with the five sign-off verdicts of section 2
and every project step, against 25 min 12 s for release 1.4. It judged the
1.3, 1.4 and 1.5 block configurations in one run, so patching release 1.5's
own copy left release 1.1's copy, against which the 1.3 and 1.4
configurations judge their netlists, as it was.

``make release`` of commit 92ffa03 (release 1.4) in a fresh clone after the
change passed in 23 min 41 s (MAKE RELEASE PASS, 29 checks at the tile and
31 at the block), and its LEF, Liberty views, netlists, constraints and pin
orders at both levels equal those of release 1.4's release run byte for
byte.

CI, ``.ci/run`` in a clean clone of commit 12d64b7 with an empty HOME,
passed 16 checks in 13 min 8 s, beside this run. Its function checks run the
tile's 1.4 configuration on release 1.1's patched copy and the block's 1.5
configuration on release 1.5's, which also holds release 1.1's change, with
the probes, the reset check and the gate mutants on release 1.5's copy.

.. code-block:: text

   PASS  function_tile_eco (101 s)
   PASS  function_top_spare_eco (248 s)
   PASS  probes_spare_eco (7 s)
   PASS  reset_states_spare_eco (1 s)
   PASS  gate_mutants (3 s)
   ci: 16 passed, 0 failed

9. New checks seen to fail
==========================

- ``make eq-spare-eco`` on release 1.4's routed block, which lacks the gate,
  against the patched RTL: "Verdict: NOT-EQUIVALENT (exit 1)", "Found
  difference for PO: res_data[63]".
- ``checks/spare_groups.py --used`` on the 1.5 block with
  ``spare_g24_BUFx2_0`` left off the list: "MISS spare_used_ctp
  spare_g24_BUFx2_0 is not listed, but has A on flag_inverted_1, Y on
  flag_inverted_2" and "CHECK FAIL spare_groups". On copies of the 1.4 DEF
  it also failed on a listed spare that is not used and passed with every
  used spare listed.
- ``checks/port_arcs.py --max-ps 0.1`` on the block's SS views: "an arc
  moved by 0.4 ps, more than 0.1 ps", exit 1.
- ``flow/spare/moved_nets.py --rerouted`` and ``flag_gate.tcl``'s layer rule
  stopped trial 1's tap in the later trials (run 2026-12-21-flag-trials).

10. Not checked
===============

- Sign-off's antenna check is not applicable in this kit, for the changed
  nets as for every other.
- The markers between held wires and the route's own blocks (56,355) exist
  only in the route's session and are not counted. Sign-off's routing and
  DRC checks passed on the final layout.
