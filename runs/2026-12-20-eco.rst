.. ============================================================================
.. 2026-12-20-eco.rst : release 1.1 ECO of the strict seed threshold
.. ============================================================================

=================================
Release 1.1 ECO, strict threshold
=================================

1. Run
======

Release 1.1 changes the seed test from "e at least the threshold" to "e
greater than the threshold" (specification, sections 6.3 and 16) as an ECO
on the released routed tile. ``make release`` ran twice, each time in a
fresh clone with an empty build folder. Each run built the release 1.0
layouts, then the ECO, and signed off both levels with their 1.1
configurations under the release bars. The first run, of commit 19131b2,
passed in 23 min 48 s. The second, of commit 4e2e97c after the make rules
of the GDS merge and ``make clean``, comments and documents had changed,
passed in 22 min 35 s. Every figure, report and view came out the same,
except the time stamps inside the GDS and parasitics files and the
simulator's times. The last lines, the same in both runs, are listed below.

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
   handoff                      PASS
   MAKE RELEASE PASS

The tile now also passes the frozen check, and the block the frozen check and
its levels check on the ECO tile, so each level has one check more than in
release 1.0.

2. Patch
========

``eco/seed_strict.patch`` changes the files below. The generator writes the
cases again in the patched copy, so they are not in the patch.

============================  =====  =======  ==================================================
File                          Added  Removed  Change
============================  =====  =======  ==================================================
``rtl/ctp_tile_pass_two.sv``  1      1        the seed compare, ``value > threshold``
``model/ctp_model.py``        1      1        the same rule in the model
``model/gen_cases.py``        191    29       case ``thresholds``, and the directed expectations
                                              that held seeds at their threshold
``model/README.rst``          3      0        the new case
``tests/test_model.py``       135    2        strict rule, thresholds 511 and 0, the new case
``tb/ctp_tb.sv``              109    2        case folder from ``+cases=``, run ``thresholds``
============================  =====  =======  ==================================================

3. Cone and cells
=================

The patch search compared the next-state functions of the 1,772 registers of
the released routed netlist with those of the patched RTL's netlist, by random
simulation with ``scan_en`` at 0. Exactly the six seed flags of pass two
differ. In each of their cones the compare's carry into bit 1 is an OA332 whose
inputs B2 and B3 hold e(0) and not t(0), so that the compare is "at least".
Tied together to e(0) and not t(0) through one new AND2, they make it "greater
than". The cones and the edits are listed below.

=====================  ==========  ===========================  ==============================
Register               Cone gates  Rewired gate, pins B2 B3     New cell, inputs e(0), not t(0)
=====================  ==========  ===========================  ==============================
``seed_flag[0]``       106         ``_10240_`` (OA332x1)        ``eco_0_and``, ``_03223_``
``seed_flag[1]``       141         ``_10366_`` (OA332x1)        ``eco_1_and``, ``_03281_``
``seed_flag[2]``       130         ``_10516_`` (OA332x1)        ``eco_2_and``, ``_03338_``
``seed_flag[3]``       128         ``_10555_`` (OA332x1)        ``eco_3_and``, ``_03222_``
``seed_flag[4]``       139         ``_10620_`` (OA332x1)        ``eco_4_and``, ``_03280_``
``seed_flag[5]``       132         ``_10672_`` (OA332x1)        ``eco_5_and``, ``_03337_``
=====================  ==========  ===========================  ==============================

Every new cell is an ``AND2x2_ASAP7_75t_R`` whose second input is threshold
bit 0 inverted (``_03609_``). The six cells took six fillers within two rows
and 0.7 um of the gates that they drive, between x = 16.4 and 21.1 um and y =
52.7 and 56.7 um, and no other cell moved. The router reported two violations at its first
pass and none after its third, and the antenna check found none.

4. Targets
==========

The targets were set from a trial of the same ECO, run before the sign-off
and then checked with the command's frozen check alone. The trial gave 6
cells added, none removed, resized or moved, and 18 nets rerouted. These are
the 13 nets whose pins change (the six new nets, the six e(0) nets and
``_03609_``) and 5 neighbours that the router moved (``_00687_``, ``_03605_``,
``_03607_``, ``_03608_`` and ``_03615_``, threshold bits and a carry term of
the same compares), found by comparing the routing of the two DEF files. The
release run repeated the trial exactly, as listed below.

=============  ===========  ========  ============  =========
Figure         Tile target  Tile run  Block target  Block run
=============  ===========  ========  ============  =========
cells added    6            6         0             0
cells removed  0            0         0             0
cells resized  0            0         0             0
cells moved    0            0         0             0
nets rerouted  18           18        0             0
=============  ===========  ========  ============  =========

The block's frozen check keeps ports, netlist, clock tree, placement, pins,
pin order, outline and the layers M1 to M9 with their vias, and found 0
changes in its 24 items.

5. Before and after
===================

The figures of release 1.0 are those of run 2026-12-20-release. Timing is
from sign-off's extraction at SS for setup and at FF for hold, except the seed
compares, which are from the layout flow's extraction of each tile at SS.

======================================  ======================  ======================
Figure                                  Release 1.0             Release 1.1 (this run)
======================================  ======================  ======================
Tile setup, hold                        +44.4 ps, +10.6 ps      +44.4 ps, +10.6 ps
Block setup, hold                       +26.3 ps, +9.7 ps       +26.3 ps, +9.7 ps
Flat setup, hold (mode func)            +18.7 ps, +6.1 ps       +18.7 ps, +6.1 ps
Flat setup, mode shift                  +4,512.2 ps             +4,512.2 ps
Seed compare setup, worst of six        +181.6 ps               +180.6 ps
Tile models, worst setup difference     8.6, 5.8, 3.8 ps        8.6, 5.8, 3.8 ps
(SS, TT, FF, both modes)
Block models, worst setup difference    6.5, 5.8, 4.3 ps        6.5, 5.8, 4.3 ps
Block insertion, skew (flat)            480.0 ps, 70.7 ps       480.1 ps, 70.9 ps
Tile insertion, skew                    200.8 ps, 13.7 ps       200.9 ps, 13.8 ps
Tile synthesized cells                  7,973                   7,955, patched RTL
Tile placed cells, cell area            9,164, 1,424.9 um2      9,170, 1,425.4 um2
Tile power, drop                        0.916 mW, 0.11%         0.916 mW, 0.11%
Block power, drop                       40.82 mW, 1.09%         40.82 mW, 1.09%
Mutants caught, tile                    28 of 30, 16 of 20      28 of 30, 16 of 20
Mutants caught, block                   29 of 30, 17 of 20      29 of 30, 17 of 20
======================================  ======================  ======================

The synthesized count is that of the patched RTL's own synthesis, against
which the sign-off's equiv check compares the ECO tile. The ECO tile itself
keeps the released netlist with six cells added. The seed compares lost at
most 3.3 ps each (seed 3, from 234.38 to 231.03
ps).
The tile's Liberty views differ from those of release 1.0 in the area (0.525
um2 more) and by at most 0.14 ps in the values of some arcs (0.09 ps at TT,
0.06 ps at FF), and its abstract not at all. The tile and block
survivors are the same mutants as in release 1.0. The block's draw has a new
mutant on the patched compare, caught by ``test=early_first``, so the block's
survivor 29 of release 1.0 is numbered 30 here.

6. Checks of the change
=======================

- ECO equivalence: the equivalence checker proved the routed ECO tile equal
  to the patched RTL with ``scan_en`` at 0 (``make eq-eco-tile``), and the
  sign-off's equiv and rtl checks passed on the patched netlist and RTL.
- Rule check: the directed run of the 1.0 testbench fails on the 1.1 RTL with
  14 result mismatches, and ``test=thresholds`` of the 1.1 testbench fails on
  the 1.0 RTL with 62 errors, while each passes on its own RTL.
- The 1.1 testbench's twelve runs pass at both levels, with 100% line and
  branch coverage, and the probes pass on all twelve runs of the patched copy.

7. Failures and fixes
=====================

- The block's first 1.1 sign-off failed its frozen check with "frozen.start
  is the final layout itself", since the start was a copy of the final DEF.
  The layout tool's released database could not serve instead, because the
  sign-off's OpenROAD refuses its schema. OpenROAD now writes the start
  database from the released DEF, and the frozen check passed.
- The patched copy took the dates of every copied file, so an edit anywhere
  in the project made the ECO run again. The copy now keeps the date of each
  unchanged file.

8. Pictures
===========

The ECO tile is shown below with the six new cells and their nets marked,
whole and in a close-up of the patched region without the upper routing
layers.

.. image:: 2026-12-20-eco-tile.png

.. image:: 2026-12-20-eco-close.png
