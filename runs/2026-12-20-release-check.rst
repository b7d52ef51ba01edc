.. ============================================================================
.. 2026-12-20-release-check.rst : make release of commit a1cb5f5 again
.. ============================================================================

=====================================
Release 1.0 built again at its commit
=====================================

1. Run
======

``make release`` ran on a fresh clone of release 1.0's commit a1cb5f5 with an
empty build folder, after the ECO of release 1.1 had landed on the main
line. It passed in 18 min 44 s with every step as in run
2026-12-20-release, so release 1.0 still builds and signs off from its
commit. Its last lines are listed below.

.. code-block:: text

   step                         verdict
   power_sources                PASS
   signoff_ctp_tile             PASS
       SIGNOFF PASS ctp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff_ctp                  PASS
       SIGNOFF PASS ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   probes                       PASS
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

The main figures equal those of run 2026-12-20-release: tile setup +44.4 ps
and hold +10.6 ps, block setup +26.3 ps and hold +9.7 ps, 9,164 placed cells
in the tile and 27,595 in the top.

2. Views against release 1.1
============================

The hand-off manifests of this run and of run 2026-12-20-eco were compared
file by file, as listed below.

=======================  ==========  ==========  ============================================
View                     1.0 bytes   1.1 bytes   Comparison
=======================  ==========  ==========  ============================================
``ctp_tile.gds``         12,029,762  12,035,118  differs: the ECO's cells and wires
``ctp_tile.lef``             67,063      67,063  equal
``ctp_tile_ss.lib``       1,241,055   1,241,167  differs: area 0.525 um2 more, arc values by
                                                 at most 0.14 ps, and at TT and FF by 0.09
                                                 and 0.06 ps
``ctp_tile.v``            1,182,039   1,182,651  differs: six cells, twelve pins
``ctp_tile_ss.spef``     13,201,488  13,207,044  differs: the rerouted nets, at every corner
``ctp_tile.func.sdc``       173,984     173,984  equal, and so is mode ``shift``
``ctp_tile.pins.csv``        33,574      33,574  equal
``ctp.gds``              63,401,432  63,406,788  differs: the ECO tile inside
``ctp.lef``                  98,354      98,354  equal
``ctp_ss.lib``            1,686,965   1,686,934  differs: area 4.2 um2 more (eight tiles), arc
                                                 values by at most 0.08 ps, and at TT and FF
                                                 by 0.05 and 0.02 ps
``ctp.v``                 3,218,187   3,218,187  equal
``ctp_ss.spef``          66,017,664  66,017,664  equal but for the date line of the header, at
                                                 every corner
``ctp.func.sdc``            274,562     274,562  equal, and so is mode ``shift``
``ctp.pins.csv``             51,296      51,296  equal
=======================  ==========  ==========  ============================================
