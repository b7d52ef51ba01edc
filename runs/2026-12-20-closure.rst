.. ============================================================================
.. 2026-12-20-closure.rst : closure on the frozen outline
.. ============================================================================

==================================
Closure on the frozen outline
==================================

1. Cause
========

The frozen outlines joined the locked limits as goals on the die area, the
tile at most 2,700 um2 and the block at most 41,350 um2. The tile's models
had been compared with flat timing in mode ``func`` only, the block's own
models had been compared with the routed block only on a layout from before
the freeze, and ten mutants survived the testbench. This run closes those
items on the layouts of run 2026-12-20-handshake, whose RTL and layout
scripts it keeps, and ends with one ``make signoff`` from a clean checkout.
The block's drop analysis also still read the bump feed points of the die
before the freeze (section 4).

2. Outline goals
================

The limits files now hold the die-area goals of the frozen outlines.
Sign-off's goals check, run with the lock and the placement checks (and the
bench at the block) on the layouts of the handshake run, passed at both
levels. The tile's lines come first, then the block's.

.. code-block:: text

   pass die_area_um2: 2699.3 (at most 2700)

   pass bench_crossing_cycles: 25 (at most 25)
   pass bench_max_latency_cycles: 66 (at most 72)
   pass die_area_um2: 41341 (at most 41350)

The tile's goals check, not applicable before, now applies. Both goals
pass, so ``signoff/pending`` stays empty.

3. Timing models
================

3.1 Tile models in both modes
-----------------------------

The model comparison now times the block in modes ``func`` and ``shift``,
flat and with the tile's views, at SS, TT and FF, and compares the worst
setup and hold slack through each of the 442 pins of each tile copy. The
tile's views, written with ``scan_en`` released, time both modes without a
change. Each pin's difference is the same in both modes within 0.006 ps.
``scan_en`` has no timed path in either mode, since both hold it constant.

==========  ===============================  ===============================
Corner      Worst setup difference           Worst hold difference
==========  ===============================  ===============================
SS          8.6 ps, ``u_tile0/row_sum[19]``  8.4 ps, ``u_tile0/row_sum[19]``
TT          5.8 ps, ``u_tile0/row_sum[19]``  5.3 ps, ``u_tile0/row_sum[19]``
FF          3.8 ps, ``u_tile0/row_sum[19]``  3.5 ps, ``u_tile7/row_sum[19]``
==========  ===============================  ===============================

Most of the 8.6 ps comes from the extraction in the view's own session. An
SS view written on the tile's sign-off parasitics, in a scratch copy, agreed
within 1.8 ps in both modes. The views stay as they are, because the top is
built against them before the tile's sign-off extracts it. With the late
clock-to-output arc of ``scan_out[0]`` scaled by 1.1 in a scratch copy of
the SS view, the check failed in both modes, with ``u_tile3/scan_out[0]``
off by 25.2 ps.

3.2 Block models
----------------

``make check-block-models``, run by ``make handoff``, times the routed block
(tiles by their views, SRAMs by their typical view) and a wrapper around the
block's own model, in both modes at each corner, and compares the worst
setup and hold slack at each of the 606 block ports. The reset pins are
listed but not judged, because their 5 ns bound ignores the clock latency
that the model's setup arcs hold. The first comparison failed at every
corner, at SS with 68 of 1,206 slacks off by more than 10 ps and the worst,
``scan_in[35]`` in setup, off by 38.6 ps.

The block's views had been written on an extraction made in the view
session, which read the port paths up to 38.6 ps slower than the sign-off's
parasitics on which the routed block is timed. The views are now written on
the sign-off's parasitics, which the hand-off copies beside them. The figures
before and after are listed below, both modes alike.

==========  ===================================  =========================
Corner      Before, setup and hold               After, setup and hold
==========  ===================================  =========================
SS          38.6, 31.6 ps, 68 slacks over 10 ps  6.5, 5.7 ps
TT          27.4, 25.6 ps, 36 over               5.8, 5.1 ps
FF          22.9, 20.9 ps, 20 over               4.3, 3.7 ps
==========  ===================================  =========================

4. Drop feed points
===================

``signoff/ctp.toml`` reads the bump feed points of the drop analysis from
``flow/ctp/power_sources.toml``, a copy of what the grid step writes. The
copy had last been made before the freeze, for a die of 388.368 x
101.520 um, so every sign-off since then took the drop from points 6.48 um
west and 1.08 um south of the bumps of the frozen die (102 VDD and 126 VSS
points, against 102 and 114). The check passed because those points still
fell on M9 straps of the right net. The copy now follows the frozen die, and
a new step of ``make signoff`` fails when it differs from the grid step's.
It failed on the old copy:

.. code-block:: text

   MISS power_sources flow/ctp/power_sources.toml differs from the grid step's build/top/power_sources.toml
   CHECK FAIL power_sources

Fed at the right points, the block's drop fell from 1.26% to 1.09% on VDD,
and stayed at 0.52% on VSS (section 7).

5. Surviving mutants
====================

The survivors of the last run were six in the tile (mutants 6, 27, 92, 97,
100 and 102) and four at the top (29, 95, 98 and 99). None changes a block
port. Section 11 of the specification now gives the crossing edges at which
each of the 178 clock gates is open, and *Cliffside-CTP interface*, section
3, the edges at which each tile flag may be high and the rules of ``rho``,
``cfg_apply`` and the tile's ring ports.

A testbench section bound to every clock gate cell and every tile holds the
gates and the tile ports to those rules. Sign-off's design check refuses any
``bind`` in the bench files, and its netlist runs flatten the gate cells, so
the section is built only for the project's own check, ``make
check-probes``, which runs all eleven runs on the RTL. It passes on the
design, and each survivor that it should catch, applied to a scratch copy of
the RTL, failed all eleven runs. The first failing line of each is listed below.

========  ======================================  ============================================================
Mutant    Change                                  First failing line
========  ======================================  ============================================================
tile 6    compact gate's test enable stuck at 1   clock gate u_tile0.u_pass_two.u_compact_gate open at edge 24
tile 92   sort gate enable stuck at 1             clock gate u_tile0.u_sort.u_order_gate open at edge 24
tile 100  compact gate enable stuck at 1          clock gate u_tile0.u_pass_two.u_compact_gate open at edge 24
tile 102  window gate enable stuck at 1           clock gate u_tile0.u_pass_two.u_window_gate open at edge 24
top 29    median value gate of tile 6 stuck open  clock gate u_median.g_tile[6].u_value_gate open at edge 24
top 95    ``tw_valid`` high in idle slots         tile 0: tw_valid 1, tw_first 0 at edge 25
top 98    first load decoded without its state    cfg_apply at edge 6353 while the core side is Complete
top 99    median select gate enable stuck at 1    clock gate u_median.u_select_gate open at edge 24
========  ======================================  ============================================================

The check also failed on a renamed gate, a gate bound twice, a build without
the probes, a run limit of 2 s and a missing source. The lost resets of
pass two's ``product_valid`` and ``window_valid`` (tile 27 and 97) show at no
port or tile interface. The tile's reset lasts at least two edges, and each
flag takes the stage before it, which the first reset edge clears, so both
flags are clear after the second edge whatever their own reset does. The
run ``core_reset`` now adds one-cycle core resets at every odd edge of pass
two, each followed by a crossing at the first accepted edge, and both
mutants still pass it. Sign-off's mutant figures are unchanged, since its
bench watches the ports alone.

6. Run table
============

The overflow and DRC columns of ``runs/runs.csv`` now hold the global
router's final overflow, in tracks, and the detailed router's violation
count. The rows of the handshake run were filled from its layouts, which
the baseline rebuild of this run reproduced exactly (tile 4 and 0, top 13
and 0). The reports of earlier routed runs were not kept, and their cells
read "not kept". Rows of flat timing read "not a layout".

7. Clean sign-off
=================

``make signoff`` in a fresh clone of commit 75ffc43, with an empty build
folder, passed in 16 min 53 s.

.. code-block:: text

   SIGNOFF PASS ctp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECK PASS power_sources
   CHECK PASS probes: 11 runs
   CHECK PASS model_agreement
   drop: tile 0.11%, top 1.09%, together 1.20% of the supply
   MAKE SIGNOFF PASS

The RTL and the layout scripts are those of the handshake run, apart from
comments, and both levels were rebuilt to the same layouts. The figures
before and after are listed below.

===========================================  =====================  =====================
Figure                                       Handshake run          This run
===========================================  =====================  =====================
Tile checks passed                           27 (goals N/A)         28 (goals passed)
Die area, tile and block (um2)               2,699.3, 41,340.9      2,699.3, 41,340.9
Tile setup, hold (ps)                        +44.4, +10.6           +44.4, +10.6
Top setup, hold (ps)                         +26.3, +9.7            +26.3, +9.7
Flat setup, hold (ps)                        +18.7, +6.1            +18.7, +6.1
Shift setup, tile, top and flat (ps)         flat +4,512.2          +4,724.5, +4,545.0,
                                                                    +4,512.2
Block insertion, skew, flat (ps)             480.0, 70.7            480.0, 70.7
Tile clock pins (ps)                         277.1 to 279.2         277.1 to 279.2
Tile views, func, SS/TT/FF (ps)              8.6, 5.8, 3.8          8.6, 5.8, 3.8
Tile views, shift, SS/TT/FF (ps)             not compared           8.6, 5.8, 3.8
Block models, SS/TT/FF (ps)                  not compared           6.5, 5.8, 4.3
Drop, top VDD and VSS                        1.26%, 0.52%           1.09%, 0.52%
Drop, tile and top together                  1.37%                  1.20%
Power on the workload, top (mW)              40.82                  40.82
Mutants caught, tile                         28/30, 16/20           28/30, 16/20
Mutants caught, top                          29/30, 17/20           29/30, 17/20
Survivors failing the probes                 none run               8 of 10
Global route overflow, tile and top          4, 13 (section 6)      4, 13 tracks
Router violations, tile and top              0, 0                   0, 0
===========================================  =====================  =====================

The tile and top setup in mode ``shift`` are sign-off's at SS. Both
outlines are those of the freeze, all 48 chains (19,752 flops) were flushed,
and 44 of 44 east pins match their west partners. The picture of the routed
block in the README is that of the handshake run, whose layouts this run
rebuilt unchanged. ``make handoff`` then wrote and read back every view of
both levels from this run's layouts in 48 s, read back each level's
abstract, timing models, netlist with its SS parasitics and both modes'
constraints in OpenROAD and its GDS in KLayout, and held the block's models to
the routed block (worst 6.5 ps at SS, 606 ports in both modes). Its block
model at SS gives clock tree paths of 362.6 to 447.4 ps for ``clk`` and
338.4 to 409.4 ps for ``ring_clk``, and ``in_tower[0]`` a setup of -200 ps
and a hold of 287 ps, and ``res_data[1]`` a late clock-to-output of 663 ps,
each for a rising edge at zero slew.

8. Not checked or estimated
===========================

As before, the SRAMs have a typical-only timing view and no layout, so their
paths, the block's power and its drop are estimates, and DRC and LVS take
them as their LEF pins. ASAP7 has no LVS deck. At the block, the DRC deck
ran on 88 of the die's 440 windows. The RTL check rests 266 of 19,187
compare points at the block (80 of 5,589 at the tile) on 20,000 random
cycles instead of a proof. The probes run on the RTL only, and not in
sign-off's netlist runs.
