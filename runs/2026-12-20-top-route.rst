.. ============================================================================
.. 2026-12-20-top-route.rst : top from placement to routed GDS
.. ============================================================================

=====================================
Top from placement to routed GDS
=====================================

1. Run
======

The top (RTL of commit 71fb8c8, with the per-tile valid flags and the two
products split over two edges) was synthesized again and taken from its
floorplan through the clock tree, global and detailed routing, fill and the
GDS by ``make gds-top``, on the routed tile's abstract and views. The
layout reads ``constraints/ctp.flow.sdc``, the functional constraints with
``scan_en`` free. After each layout, sign-off's slack, electrical and clock
checks were run alone (``make signoff-timing-top``). The picture
``2026-12-20-top-route.png`` beside this record is drawn from the final DEF
by ``make picture-route-top``, without the M8 and M9 mesh.

2. Cause and fix
================

2.1 Clock tree
--------------

The tiles' ``clk`` and ``ring_clk`` pins and the SRAMs' clock pins are taken
off their nets before the tree is built, because the tree builder would put
them on a macro tree of their own. The tree is then built for the top's own
5,580 registers from LVT buffers, with leaf clusters of 20 and a skew bound
of 30 ps. After it, a root buffer beside the ``clk`` pin drives both the
register tree and a trunk of placed BUFx12 buffers along the south strip:
one at the middle of the eight tile pins, one at the middle of each half and
one at the middle of each pair, which drives its two tile pins. Every branch
has the same cells and lengths. BUFx4 pads ahead of the trunk bring the tile
pins to the planned 245 ps at SS, and pads ahead of the register tree would
bring the top's registers to the tiles' registers, whose insertion the
tile's slow view gives as 190.5 ps. The register tree came out at 435 ps
alone, so it needed none. Each SRAM clock pin gets a leaf buffer of its own,
fed beside the nearest leaf of the register tree. The ring clock gets the
same trunk, fed by two repeaters from its west pin, and its own small tree
for the top's 777 ring registers. Clock wires are estimated at M5's
resistance throughout.

2.2 Repair on the global routes
-------------------------------

The flow's own repair on the global routes failed the first routed attempt.
Besides slew and load, its design repair buffers every net into or over the
tiles against switching neighbours, which no limit asks for. It found
10,206 such nets, and the log then read:

.. code-block:: text

   [INFO RSZ-0038] Inserted 22659 buffers in 19620 nets.
   [ERROR GRT-0232] Routing congestion too high.

On the same routes, the design repair found no slew or load violation once
those cures were left out. That step is now skipped, and a hook of the top's
own repairs setup and hold on the global routes, routes all nets again, and
repairs the few paths that the new routes slow down.

2.3 Congestion
--------------

The congestion map of the global routes showed the overflow in the south
strip, horizontal, under tiles 0, 1 and 7, where the SRAMs' write and read
buses meet each tile's 116 south pins, and a little in the north strip. A
south strip of 8.64 um in place of 6.48 um was tried and made it worse (1,366
tracks over, against 393), because placement filled the taller strip, so the
outline stays. With the platform's reserve of a quarter of every layer, a
trial detailed route of a result 208 tracks over the reserve finished clean
in five iterations, so the reserves were cut to 15% on M2 and M3 and 10% on
M4 to M7. The hold repair had added 4,900 buffers, 1,800 of them at each step
padding paths that already met hold; a repair margin just under zero leaves
those out.

=====================================  ==================  ==================  ==================
Figure                                 Flow's repair       15% / 25% reserve   10% / 15% reserve
=====================================  ==================  ==================  ==================
Buffers added on the global routes     22,659              2,556 (hold)        866 (hold)
Overflow after repair (tracks)         2,956,909           370                 16
Detailed route                         not run             not run             0 violations
=====================================  ==================  ==================  ==================

The last figures are over the router's reserve; no gcell is over its
tracks. The first routes before repair were 9 tracks over.

2.4 Sign-off timing
-------------------

Each layout was held to sign-off's timing checks, and each miss changed the
flow as listed below.

=========================================  =====================  ==========================================
Miss                                       Figure                 Fix
=========================================  =====================  ==========================================
Clock slew at 51 register pins (TT)        88.5 ps, limit 60      SRAM pins off the register tree's leaves;
                                                                  clock paths held to 60 ps in the layout
Hold, ``ring_din`` into tile 0 (FF)        -3.5 ps, 5 ends        hold repaired with 5 ps to spare on
                                                                  ``ring_clk``
Hold, ``in_tower`` into the feeder (FF)    -5.3 ps, 34 ends       hold repaired with 5 ps to spare on every
                                                                  clock
Hold, ``ring_din`` into tile 0 (FF)        +0.2 ps                the tiles' ring registers lead the top's by
                                                                  20 ps
=========================================  =====================  ==========================================

The 5 ps of hold margin are added as hold uncertainty in the layout's
constraints, since a positive repair margin also brings back the padding of
2.3. The first whole sign-off then failed its crossing check on scan chain
40, whose last flop was the first stage of a synchronizer and so also fed
the ``scan_out[40]`` port; such a flop now trades places with the one before
it (``2026-12-20-top-signoff.rst``).

3. Results
==========

The figures of the final layout are listed below, from sign-off's extraction
unless marked otherwise.

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
Synthesized cells                      18,025 (5,580 registers)
Final cells                            27,267, 4,057.3 um2, 3,800 of them hold buffers
Final flavours                         RVT 81.4%, LVT 12.4%, SLVT 6.2%
Core, die (um)                         384.048 x 97.200, 388.368 x 101.520 (3.83 : 1)
Tile clock pins (SS, flat)             243.6 to 252.2 ps
Top registers, clk (SS)                400.1 ps mean, skew 22.9 ps
Block, clk (SS, flat)                  insertion 462.8 ps, skew 48.5 ps, 17,315 registers
SRAM clock pins (SS, flat)             440.2 to 456.8 ps
Top registers, ring_clk (SS)           434.9 ps mean
Port register skew                     8.3 ps (clk), 6.4 ps (ring_clk)
Clock slew at the registers (TT)       33.1 ps
Global routing overflow                16 tracks over the reserve, none over the tracks
Wire length                            402,717 um on M2 to M7, 358,805 vias
Router violations, DRC                 0, 0
Static drop                            0.98% VDD, 0.45% VSS (limit 2%)
Power, workload at TT                  40.6 mW, of which 34.5 mW tiles and SRAMs
=====================================  ===============================================

The worst slack of each mode and corner is listed below. No endpoint fails,
so the total negative slack is 0 throughout.

=========  ======  ==============  ===========
Mode       Corner  Setup (ps)      Hold (ps)
=========  ======  ==============  ===========
func       SS      +36.8           +33.1
func       TT      +203.5          +21.0
func       FF      +268.5          +6.1
shift      SS      +4,508.9        +33.1
shift      TT      +4,637.6        +21.0
shift      FF      +4,706.9        +6.1
=========  ======  ==============  ===========

The block's insertion is within the specification's 595 ps and its skew
within 100 ps, tile registers included. The flat figures are those of the
project's clock script on sign-off's netlists and parasitics, whose flat
timing also passed (setup +32.1 ps at SS, hold +6.2 ps at FF) and whose tile
pins agree with the views within 8.3 ps. The project's scan shift check
passed through all 48 chains of the final netlists, chain 40 with its new
end included.

4. Not checked
==============

The kit has no antenna rules, so the antenna repair had nothing to do. The
SRAMs have a typical view only, so their paths and power are estimates. The
trunk is balanced at SS on estimated wires: routed, the east half's tile
pins come 8 ps before the west half's. The global routes stay 16 tracks over
the router's reserve, which detailed routing cleared.
