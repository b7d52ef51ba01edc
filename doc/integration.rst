.. ============================================================================
.. integration.rst : hand-off views and notes for chip integration
.. ============================================================================

===============================
Cliffside-CTP integration notes
===============================

1. Design
=========

Cliffside-CTP is handed to chip integration as one hardened block, ``ctp``,
on ASAP7. The block holds eight copies of a second hardened level, the tile
``ctp_tile``, in one west-to-east row, and four ``fakeram7_64x256`` SRAMs, a
pair at each end of the row. Towers enter on the south edge, results leave
on the north edge, and the configuration ring and the scan ports are on the
west edge.

These notes describe release 1.5 (*Cliffside-CTP release 1.5*). It changes
the block's function in metal alone, so that a crossing with the input error
flag reports no cluster (specification, sections 8 and 20). Its tile is
release 1.4's, the ECO tile of release 1.1 with spare groups, and its top is
release 1.4's, whose feeder and replay registers are clock gated
(specification, section 18), with the change made on three of its spares.
The ports, both abstracts, both pin orders and the constraints are those of
release 1.4. Release 1.6 is a second speed grade of release 1.5's function,
with both levels laid out again and ``clk`` at 950 ps (2.11 and 5.9). It
takes release 1.5's place in a chip with the same outlines, pins and pin
orders, and release 1.5 stays the 998 ps product.

The block's views are what a chip needs to place, route, time and check it.
The tile's views are handed off with them, so that the block can be timed
flat or changed by an ECO. Ports, formats, the schedule, clocks and resets
are defined in the specification, *Cliffside-CTP cluster and sum processor*,
and in *Cliffside-CTP interface*. The outlines are those of the abstracts,
derived in the specification, sections 14.1 and 14.4. A section number
below without a title is one of this document.

2. Views
========

2.1 Files
---------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL``,
where LEVEL is ``ctp`` or ``ctp_tile``. ``make release`` runs it after the
release sign-off. The views of release 1.5 are those of run
2026-12-21-flag, whose sizes *Cliffside-CTP release 1.5*, section 3, lists.
Those of release 1.4 are those of run 2026-12-20-spares, those of release
1.3 those of run 2026-12-20-gating, those of
release 1.2 those of run 2026-12-20-recovery, those of release 1.1 those of
run 2026-12-20-eco, and those of release 1.0 those of run
2026-12-20-release. Sections 2.5 to 2.7, 2.9 and 2.10 give the views that
changed from one release to the next.
The views are built, not committed. The files of one level are listed
below.

=====================  =======================================================
File                   Content
=====================  =======================================================
``LEVEL.gds``          final layout, with the tiles merged into the block's
``LEVEL.lef``          abstract: outline, pins and routing obstructions
``LEVEL_ss.lib``       timing model at the slow corner (0.63 V, 100 C)
``LEVEL_tt.lib``       timing model at the typical corner (0.70 V, 25 C)
``LEVEL_ff.lib``       timing model at the fast corner (0.77 V, 0 C)
``LEVEL.v``            final netlist, without tap and filler cells
``LEVEL_ss.spef``      parasitics of the routed level, one file a corner
``LEVEL_tt.spef``
``LEVEL_ff.spef``
``LEVEL.func.sdc``     constraints of mode ``func``
``LEVEL.shift.sdc``    constraints of mode ``shift``
``LEVEL.pins.csv``     pin order (section 3)
``manifest.csv``       name, size in bytes and SHA-256 of every other file
=====================  =======================================================

2.2 Sources
-----------

The views are taken from the routed layouts that were signed off, as built
by ``make signoff``. ``make handoff`` starts no layout step of its own,
because a layout made again would not be the signed-off one, and it fails
when a layout, the tile's views or the sign-off's parasitics are missing.
Each level's folder is written afresh, and its manifest is written last.
The source of each view is listed below.

==========  ===============================================================
View        Source
==========  ===============================================================
GDS         the layout flow's final GDS of the level. The block's holds the
            tile's layout as cell ``ctp_tile``, placed eight times.
LEF         for the tile, the abstract that the block was signed off with,
            which is also the one that it was built with (2.5). For the
            block, an abstract written from the routed block, which must
            equal release 1.1's (2.4).
Liberty     for the tile, the views that the block was signed off with. For
            the block, models written from the routed block as section 5
            describes.
Netlist     the layout flow's final netlist
SPEF        the sign-off's extraction of the routed level, copied only when
            the layout that it read is the final DEF of the level
SDC         each mode's constraints file (``constraints/LEVEL.MODE.sdc``),
            read on the routed level and written out again (section 7)
==========  ===============================================================

After writing the views, ``make handoff`` reads each level back as an
integrator would. OpenROAD reads the abstract with the kit's technology and
cell LEF, the three timing models, and the netlist with the slow corner's
parasitics and both modes' constraints. KLayout reads the GDS and checks
that its one top cell has the level's name and the abstract's outline, and
that no cell is empty except the SRAM's. The hand-off then compares the
block's abstract and pin order with release 1.1's (2.4) and the block's
models with the routed block (5.3).

2.3 Use
-------

The use that the chip makes of each view is listed below.

==========  ================================================================
View        Use in the chip
==========  ================================================================
GDS         merged into the chip's layout under the cell name ``ctp``, with
            the SRAM layout added (2.8), for the chip's DRC and LVS
LEF         placement and routing of the chip around the block, which the
            chip's router treats as a macro with its pins and obstructions
Liberty     the chip's timing at each corner, read with the block's derate
            of 0.95 early and 1.05 late on cell delays (5.2)
Netlist     the chip's netlist, gate-level simulation and LVS, and flat
            timing with the tile's netlist (6)
SPEF        flat timing of the chip with the block's own wires (6)
SDC         the block's modes, clocks, budgets and exceptions, as a
            reference for the chip's constraints at the block's pins (7)
Pin order   the chip's bump and pad planning and the placement of the
            block's neighbours (3)
Manifest    a check that the files taken are those that were signed off
==========  ================================================================

The tile's views serve the same uses where the chip times the block flat or
changes it by an ECO.

2.4 Releases 1.0 to 1.7
-----------------------

The releases are listed below, each with the commit that its release run
built from a clean clone, whose figures its release note gives, and the
commit of its README. The documents name a release by these commits, since a
clone of the repository holds no tags.

=======  =====================  =======  =======  =======================  ==============================================
Release  Product                Run      README   Release run              Change
                                commit   commit
=======  =====================  =======  =======  =======================  ==============================================
1.0      998 ps                 7c0145c  a1cb5f5  2026-12-20-release       first release
1.1      998 ps                 4e2e97c  620a78a  2026-12-20-eco           seed rule changed by an ECO of the tile
1.2      998 ps                 2c64756  cc7b6ba  2026-12-20-recovery      top laid out again with fewer hold buffers
1.3      998 ps                 8102090  a213ae9  2026-12-20-gating        clock gates on the feeder and replay registers
1.4      998 ps                 0847be8  92ffa03  2026-12-20-spares        spare groups at both levels
1.5      998 ps                 12d64b7  a59770c  2026-12-21-flag          flagged crossings report no cluster, in metal
1.6      950 ps grade, with     58004c1  697bae2  2026-12-21-grade         both levels laid out again at 950 ps (2.11)
         release 1.5 at 998 ps
1.7      998 ps and 950 ps      6b168c3  a7aeed0  2026-12-22-ring-balance  the update handshake repaired, both tops laid
         grade                                                             out again (2.12)
=======  =====================  =======  =======  =======================  ==============================================

Release 1.7's release run built every layout from a clean clone, judged
release 1.5's chain and both products of release 1.7 under the release
bars and wrote the three hand-offs (run 2026-12-22-ring-balance). Its first
release run, of commit 5c91344 with README commit b3d61c2 (run
2026-12-22-handshake), left the grade's flat hold at FF open on two ring
outputs, and the grade's top was laid out again with the stage of 2.12.

Releases 1.0 to 1.2 each had a first release run with the same figures, of
commits 5848cbe, 19131b2 and f754fc7, and the table gives the second.

Release 1.1 changed the tile by an ECO (specification, section 16). The
tile's views are taken from the ECO tile in ``build/eco/tile``, and the make
variable ``RELEASE_TILE`` names the tile folder that the hand-off takes.

Release 1.2 keeps that tile and lays the top out again on it (specification,
section 17). The block's views are taken from the new layout, whose GDS
holds the ECO tile. Release 1.1's routed block is built again from its own
commit (620a78a) in ``build/release_1_1``. Sign-off holds the new layout's
ports, pins, pin order and outline to that block, and ``make
check-abstract``, which ``make handoff`` runs, holds the block's abstract and
pin order equal byte for byte to those that release 1.1's scripts write from
it.

Release 1.3 keeps the tile again, gates the clocks of the top's feeder and
replay registers, and lays the top out again (specification, section 18).
Release 1.2's routed block is built again from its own commit (cc7b6ba) in
``build/release_1_2``, on the tiles that make builds after a check that
their sources equal that commit's. Sign-off holds the new layout's ports,
pins, pin order and outline to that block, and ``make check-abstract`` holds
the block's abstract and pin order equal byte for byte to those that
release 1.2's scripts write from it.

Release 1.4 adds spare groups to the ECO tile and to release 1.3's block
(specification, section 19). The tile's views are taken from the spare tile
in ``build/spare/tile``, which ``RELEASE_TILE`` now names, and the block's
from ``build/spare/top``, whose GDS holds the spare tile. The block's layout
stages keep reading the ECO tile, so release 1.3's block is the start of the
spare block and is not laid out again. Sign-off holds each level's netlist,
placement, clock tree, ports, pins, pin order and outline to release 1.3's
layout, with the spares and ties as the only exception, and ``make
check-abstract`` holds both levels' abstracts and pin orders equal byte for
byte to those that release 1.3's scripts write from release 1.3's layouts.

Release 1.5 changes the function on release 1.4's routed block
(specification, section 20). The block's views are taken from
``build/spare_eco/top``, whose GDS holds the spare tile, and the tile's stay
those of release 1.4. Sign-off holds the block's base layers (every cell in
its place, fill too), placement, clock tree, ports, pins, pin order and
outline to release 1.4's layout, with M5 to M9 and V4 to V9 unchanged.
``make handoff`` compares the block's abstract and pin order byte for byte,
and its timing views arc by arc, with those that release 1.4's scripts write
from release 1.4's block, and lists the masks that changed.

2.5 Changes from release 1.0
----------------------------

The views of release 1.1 are compared below with those of release 1.0, as
the manifests of runs 2026-12-20-eco and 2026-12-20-release-check (a ``make
release`` of release 1.0's commit a1cb5f5) give them. An unchanged view is
equal byte for byte, except the block's parasitics, whose header carries the
date of the extraction.

===============  ==============================================  ==============================================
View             Tile                                            Block
===============  ==============================================  ==============================================
GDS              changed: six AND2 cells and their wires         changed: holds the ECO tile as cell
                                                                 ``ctp_tile``
LEF              unchanged                                       unchanged
Liberty          changed: area 0.525 um2 more, and arc values    changed: area 4.2 um2 more, and arc values
                 by at most 0.14 ps                              by at most 0.08 ps
Netlist          changed: six cells and twelve pins              unchanged
SPEF             changed: the 18 rerouted nets and the six       unchanged
                 cells' pins
SDC              unchanged                                       unchanged
Pin order        unchanged                                       unchanged
===============  ==============================================  ==============================================

A chip that was built with the views of release 1.0 takes the new GDS of the
block and the new Liberty views. Its placement and routing around the block
stand, since the abstract and the pin order are unchanged.

2.6 Changes from release 1.1
----------------------------

The views of release 1.2 are compared below with those of release 1.1, as
the manifests of runs 2026-12-20-recovery and 2026-12-20-eco give them. Every
tile view is that of release 1.1's ECO tile and is unchanged. Of the block's
views, the abstract and the pin order are equal byte for byte, which the
hand-off checks (2.4), and the others are written from the new layout. The
block's views are listed below with their sizes in bytes.

===============  ==================  ===========  ===========  ==============================================
View             Block file          Release 1.1  Release 1.2  Change
===============  ==================  ===========  ===========  ==============================================
GDS              ``ctp.gds``          63,406,788   60,861,078  the top laid out again on the same tile
LEF              ``ctp.lef``              98,354       98,354  none
Liberty, SS      ``ctp_ss.lib``        1,686,934    1,687,852  arc values (5.5)
Liberty, TT      ``ctp_tt.lib``        1,701,041    1,700,387  arc values (5.5)
Liberty, FF      ``ctp_ff.lib``        1,688,850    1,691,575  arc values (5.5)
Netlist          ``ctp.v``             3,218,187    2,972,452  fewer hold and repair buffers, and the top's
                                                               chains in a new order
SPEF, SS         ``ctp_ss.spef``      66,017,664   61,416,373  the wires of the new layout
SPEF, TT         ``ctp_tt.spef``      66,017,664   61,416,373  the wires of the new layout
SPEF, FF         ``ctp_ff.spef``      66,017,664   61,416,373  the wires of the new layout
SDC, mode func   ``ctp.func.sdc``        274,562      280,160  the reference register of each port budget
SDC, mode shift  ``ctp.shift.sdc``       274,505      280,095  the reference register of each port budget
Pin order        ``ctp.pins.csv``         51,296       51,296  none
===============  ==================  ===========  ===========  ==============================================

The constraints files differ only in the register that each port budget
names as its reference pin (section 7), because another register is nearest
the mean clock arrival in the new layout. The budgets, exceptions and modes
are those of release 1.1.

A chip that was closed on the views of release 1.1 takes every block view
that changed. Its placement and routing around the block stand, since the
abstract and the pin order are unchanged, and so do the tile's views where
the chip times the block flat. Its timing at the block's pins does not
stand. The block's port registers are clocked at other times, and the arcs of
the block's models moved by up to 223.6 ps at SS (5.5), so the chip's
interface must be timed again with the models of release 1.2. The moves
that matter most are listed below.

- The tower inputs' hold arcs rise where their padding was cut. The block
  inputs into the feeder took 1,555 hold buffers in release 1.1 (run
  2026-12-20-recovery-table), and release 1.2 repairs their hold only on
  the global routes, 3 ps over sign-off's hold uncertainty
  (specification, sections 14.11 and 14.12). At SS, the hold of the
  ``in_tower`` arcs moved by -50.9 to +66.7 ps.
- The scan ports now meet other flops, because the top's chains were
  stitched again in the order of their clock nets (specification, section
  14.12). Their arcs moved by up to 223.6 ps (``scan_out`` at SS).
- The ring registers are clocked 23 to 38 ps later, because the ring's tree
  was built one to two levels deeper on the new placement. The ring ports'
  arcs moved by up to 109.4 ps (setup of ``ring_shift`` at SS).

Sign-off's own port budgets (specification, section 13.3) are met in both
releases. A chip built on release 1.0 takes the same block views, and the
tile's views of release 1.1 (2.5).

2.7 Changes from release 1.2
----------------------------

The views of release 1.3 are compared below with those of release 1.2, as
the manifests of runs 2026-12-20-gating and 2026-12-20-recovery give them.
Every tile view is that of release 1.1's ECO tile and is unchanged, apart
from the time stamps inside its GDS and parasitics. Of the block's views,
the abstract and the pin order are equal byte for byte, which the hand-off
checks (2.4), and the others are written from the new layout. The block's
views are listed below with their sizes in bytes.

===============  ==================  ===========  ===========  ==============================================
View             Block file          Release 1.2  Release 1.3  Change
===============  ==================  ===========  ===========  ==============================================
GDS              ``ctp.gds``          60,861,078   61,814,328  the top synthesized and laid out again on the
                                                               same tile
LEF              ``ctp.lef``              98,354       98,354  none
Liberty, SS      ``ctp_ss.lib``        1,687,852    1,666,331  arc values (5.6)
Liberty, TT      ``ctp_tt.lib``        1,700,387    1,677,435  arc values (5.6)
Liberty, FF      ``ctp_ff.lib``        1,691,575    1,667,429  arc values (5.6)
Netlist          ``ctp.v``             2,972,452    2,994,427  20 clock gates, a new synthesis and layout
SPEF, SS         ``ctp_ss.spef``      61,416,373   63,331,050  the wires of the new layout
SPEF, TT         ``ctp_tt.spef``      61,416,373   63,331,050  the wires of the new layout
SPEF, FF         ``ctp_ff.spef``      61,416,373   63,331,050  the wires of the new layout
SDC, mode func   ``ctp.func.sdc``        280,160      267,752  the reference register of each port budget
SDC, mode shift  ``ctp.shift.sdc``       280,095      267,707  the reference register of each port budget
Pin order        ``ctp.pins.csv``         51,296       51,296  none
===============  ==================  ===========  ===========  ==============================================

The constraints files differ only in the register that each port budget
names as its reference pin (section 7), now ``u_results.res_data[10]`` on
``clk`` and ``u_ring.ring_byte[173]`` on ``ring_clk``. The budgets,
exceptions and modes are those of release 1.2.

A chip that was closed on the views of release 1.2 takes every block view
that changed. Its placement and routing around the block stand, since the
abstract and the pin order are unchanged, and so do the tile's views where
the chip times the block flat. Its timing at the block's pins does not
stand, so the chip's interface must be timed again with the models of
release 1.3 (5.6). The feeder word gates' enables are new setup endpoints
behind ``in_valid`` and ``in_first``, and the tower inputs' hold arcs moved
where the new hold repair after routing padded them (specification, section
14.12). Sign-off's own port budgets (specification, section 13.3) are met in
both releases.

2.8 SRAM layout
---------------

The kit gives ``fakeram7_64x256`` as an abstract and a typical timing view,
without layout. The block's GDS therefore holds four empty
``fakeram7_64x256`` cells at the SRAMs' places. The integrator must supply
the memory's layout under that cell name before the chip's DRC and LVS.

2.9 Changes from release 1.3
----------------------------

The views of release 1.4 are compared below with those of release 1.3, as
the hand-off folders of runs 2026-12-20-spares and 2026-12-20-gating give
them. The abstracts, the pin orders and the constraints of both levels are
equal byte for byte. The other views are written from the layouts with
spare groups. Sizes are in bytes, and the Liberty and SPEF rows give the SS
file of the three corners.

===============  ======================  ===========  ===========  =========================================
View             File                    Release 1.3  Release 1.4  Change
===============  ======================  ===========  ===========  =========================================
GDS              ``ctp_tile.gds``         12,035,118   12,123,362  12 spare groups and their tie wires
LEF              ``ctp_tile.lef``             67,063       67,063  none
Liberty, each    ``ctp_tile_ss.lib``       1,241,167    1,241,090  arc values within 0.4 ps (5.7), area and
                                                                   leakage
Netlist          ``ctp_tile.v``            1,182,651    1,198,635  156 spares, 24 ties, 24 tie nets
SPEF, each       ``ctp_tile_ss.spef``     13,207,044   13,264,314  the tie nets, and coupling to them
SDC, both modes  ``ctp_tile.*.sdc``        173,984 /    173,984 /  none
                                             173,775      173,775
Pin order        ``ctp_tile.pins.csv``        33,574       33,574  none
GDS              ``ctp.gds``              61,814,328   62,052,720  31 spare groups and their tie wires, and
                                                                   the spare tile
LEF              ``ctp.lef``                  98,354       98,354  none
Liberty, each    ``ctp_ss.lib``            1,666,331    1,666,322  arc values within 0.3 ps (5.7)
Netlist          ``ctp.v``                 2,994,427    3,036,134  403 spares, 67 ties, 67 tie nets
SPEF, each       ``ctp_ss.spef``          63,331,050   63,568,052  the tie nets, and coupling to them
SDC, both modes  ``ctp.*.sdc``             267,752 /    267,752 /  none
                                             267,707      267,707
Pin order        ``ctp.pins.csv``             51,296       51,296  none
===============  ======================  ===========  ===========  =========================================

A chip that was closed on the views of release 1.3 keeps its placement,
routing and constraints around the block. It takes the new GDS, netlists,
parasitics and timing views, whose arcs lie within 0.4 ps of release 1.3's,
so its interface timing stands within that margin.

The spares are named ``spare_gNN_CELL_N``, the ties ``spare_gNN_tie_N`` and
the tie nets ``spare_gNN_low_N`` at both levels. A later change in metal
takes a spare's input off its tie net and onto the new logic, and routes its
output, on the layers of the change. Each group lies in a box of 5 um, and
every functional standard cell lies within 20 um of a group's centre. A
change that needs a register needs placement.

2.10 Changes from release 1.4
-----------------------------

Release 1.5 changes the top cell of the block's GDS in metal alone. ``make
handoff`` compares the block's GDS with release 1.4's layer by layer and
cell by cell (``flow/handoff/mask_changes.py``), with the shapes of the via
cells that each cell places counted on their own layers. The layers that
changed are listed below, from run 2026-12-21-flag.

=======  ===========  ===================  ======
Layer    Mask         Difference (um2)     Shapes
=======  ===========  ===================  ======
19/0     M1                        0.0075      19
21/0     V1                        0.0062      19
20/0     M2                        0.1697      33
25/0     V2                        0.0165      51
30/0     M3                        1.9168      81
35/0     V3                        0.0484     224
40/0     M4                        2.9031      56
=======  ===========  ===================  ======

Every other layer of the 42 in the files, M5 to M9 and V4 to V9 among them,
and every cell below the top cell (the tile, the standard cells and the
SRAM place holders) are equal to release 1.4's. The top cell places 11 via
instances fewer and 171 more. A chip that holds release 1.4 can therefore
take release 1.5 with new M1 to M4 and V1 to V3 masks alone.

The views of release 1.5 are compared below with those of release 1.4.

===============  ======================  ============================================
View             File                    Change from release 1.4
===============  ======================  ============================================
GDS              ``ctp.gds``             the masks above; 17,532 bytes more
LEF              ``ctp.lef``             none, byte for byte
Liberty, each    ``ctp_ss.lib``          arc values within 0.4 ps (5.8); area and
                                         leakage unchanged
Netlist          ``ctp.v``               the three spares' new connections and three
                                         new nets
SPEF, each       ``ctp_ss.spef``         the eight changed nets, and coupling to them
SDC, both modes  ``ctp.*.sdc``           none, byte for byte
Pin order        ``ctp.pins.csv``        none, byte for byte
tile, every      ``ctp_tile.*``          none; the SPEF's date line and the GDS's time
view                                     stamps aside
===============  ======================  ============================================

A chip that was closed on release 1.4 keeps its placement, routing and
constraints around the block, and takes the new GDS, netlist, parasitics and
timing views, whose arcs lie within 0.4 ps of release 1.4's.

The used spares are ``spare_g25_AND2x2_0`` (the gate), ``spare_g07_BUFx2_0``
and ``spare_g24_BUFx2_0`` (its repeaters), and their groups keep every other
cell. A later change in metal takes these cells from other groups.

2.11 Release 1.6, the 950 ps grade
----------------------------------

Release 1.6 is a second speed grade of release 1.5 with the core clock at
950 ps (specification, section 21). Both levels are synthesized and laid
out again from release 1.5's patched copy, with spare groups, inside
release 1.5's outlines and on its pins. ``make handoff-grade`` writes the
views of each level into ``build/handoff_950/LEVEL`` with the files of 2.1,
from the layouts in ``build/grade`` and the parasitics of the sign-off runs
of the configurations ``ctp_tile_950`` and ``ctp_950``. It reads both
levels back as 2.2 describes, holds both pin orders to release 1.5's byte
for byte, and holds both abstracts to release 1.5's in every pin and in the
outline (``flow/grade/lef_pins.py``).

A chip places the grade where release 1.5 stands. The outlines, pins,
abstracts and pin orders of both levels are those of release 1.5, so the
chip's floorplan, bump plan and routing around the block stand. The chip
takes the new GDS, netlists, timing views, SPEF and constraints of both
levels, and times its interface again with the new models (5.9). The views
of the grade are compared below with release 1.5's in bytes, as the
manifests of the two hand-offs give them (runs 2026-12-21-flag and
2026-12-21-grade).

===============  ===========  ===========  ===========  ===========
View             Tile 1.5     Tile 1.6     Block 1.5    Block 1.6
===============  ===========  ===========  ===========  ===========
GDS              12,123,362   12,162,100   62,070,252   59,482,830
LEF                  67,063       67,063       98,354       98,354
Liberty, SS       1,241,090    1,242,349    1,666,595    1,667,172
Liberty, TT       1,237,476    1,225,362    1,677,693    1,673,633
Liberty, FF       1,274,814    1,273,862    1,667,031    1,659,559
Netlist           1,198,635    1,202,649    3,036,274    3,012,911
SPEF, each       13,264,314   13,319,947   63,602,016   59,016,385
SDC, mode func      173,984      180,720      267,752      271,157
SDC, mode shift     173,775      180,495      267,707      271,106
Pin order            33,574       33,574       51,296       51,296
===============  ===========  ===========  ===========  ===========

The abstracts and pin orders are equal to release 1.5's byte for byte at
both levels, obstructions included. The block's constraints differ from
release 1.5's only in the period of ``clk`` (950 ps against 998 ps) and in
the reference register of each port budget (7), and the tile's port budgets
are those of the grade (specification, section 21.3). The block's netlist
holds 24,698 instances against release 1.5's 24,883, and the tile's 9,306
against 9,350.

2.12 Release 1.7
----------------

Release 1.7 repairs the update handshake in the top of both products
(specification, section 22). Both tops are synthesized from release 1.7's
patched copy and laid out again inside release 1.5's outline and on its
pins, and the tiles are those of releases 1.5 and 1.6. ``make
handoff-handshake`` writes the 998 ps product into ``build/handoff_1_7``:
the tile's folder is release 1.5's tile hand-off, copied and checked
against its manifest, and the block's views are written from the layout in
``build/handshake`` and the parasitics of the sign-off run of
``ctp_1_7``, with the files of 2.1. It reads the block back as 2.2
describes, holds its pin order to release 1.5's byte for byte and its
abstract to release 1.5's in every pin and the outline, and compares its
timing views with release 1.5's. ``make handoff-grade`` writes the grade as
2.11 gives, now with release 1.7's block.

A chip places each product where release 1.5 or 1.6 stands. The outlines,
pins and pin orders stand, so the chip's floorplan, bump plan and routing
around the block stand. The chip takes the block's new GDS, netlist, timing
views, SPEF and constraints, and times its interface again with the new
models. In the release run both hand-offs were written and read back, both
products' pin orders equal release 1.5's byte for byte and their abstracts
equal release 1.5's in every pin, the outline and the obstructions, and
the arcs were compared with release 1.5's (run 2026-12-22-ring-balance,
section 4).

The loader of section 9 needs no change. ``ring_done`` falls at ring edge 4
after the edge that samples ``ring_update`` low in every case, and the first
shift of the next update is taken at ring edge 5.

3. Pin order file
=================

``LEVEL.pins.csv`` lists every pin shape of the level's abstract, one row
each, in plain CSV with one header row. Its columns are listed below.

===============  ================================================================
Column           Content
===============  ================================================================
``pin``          pin name as in the netlist and the Liberty, a bus bit as
                 ``name[bit]``
``direction``    ``input``, ``output`` or ``inout``
``use``          ``signal``, ``power`` or ``ground``
``edge``         ``south``, ``east``, ``north`` or ``west`` for a shape on the
                 outline, ``area`` for a supply shape inside it
``layer``        metal layer of the shape
``order``        position along the edge, from 1, in the direction of
                 increasing offset, and for ``area`` rows by x and then y
``offset_um``    centre of the shape along its edge, from the west end of the
                 south and north edges and from the south end of the west and
                 east edges, empty for ``area`` rows
``x_um``         centre of the shape in x, from the level's lower left corner
``y_um``         centre of the shape in y
``width_um``     size of the shape in x
``height_um``    size of the shape in y
===============  ================================================================

Rows are sorted by edge (south, east, north, west, then area) and by order
within an edge. A signal pin has one shape, and a supply pin has one row for
each of its shapes. The rows of each level are counted below.

============  ======  =====  =====  ===================================================
Level         Edge    Layer  Rows   Pins
============  ======  =====  =====  ===================================================
``ctp``       south   M5     424    ``in_tower``, ``in_halo``, ``in_valid``,
                                    ``in_first``, ``clk``, ``rst_n``
``ctp``       north   M5     66     ``res_valid``, ``res_first``, ``res_data``
``ctp``       west    M4     118    ``ring_*``, ``scan_en``, ``scan_in``, ``scan_out``
``ctp``       area    M9     72     ``VDD`` and ``VSS``, one row a bump landing
``ctp_tile``  south   M5     116    ``tw_*``, ``rp_*`` and the control pins
``ctp_tile``  north   M5     238    ``rgn_*``, ``rho``, ``row_*``, ``cl_*``
``ctp_tile``  west    M4     44     ``ex_w_in``, ``ex_w_out``, ``ring_din``
``ctp_tile``  east    M4     44     ``ex_e_in``, ``ex_e_out``, ``ring_dout``
``ctp_tile``  area    M5     12     ``VDD`` and ``VSS``, one row a strap
============  ======  =====  =====  ===================================================

Each east pin of the tile has the offset and layer of its west partner
(``ex_e_out`` of ``ex_w_in``, ``ex_e_in`` of ``ex_w_out``, ``ring_dout`` of
``ring_din``), so the file shows abutted tiles joined by straight wires. The
placement rules behind the order are those of the specification, sections
14.2 and 14.7.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other. ``ring_clk`` may run
slower, with any period of 20 ns or more. The clocks are listed below.

==============  =============  ================  =================
Clock           Pin            Period, ``func``  Period, ``shift``
==============  =============  ================  =================
``clk``         south, middle  0.998 ns          10 ns
``ring_clk``    west           20 ns             10 ns
==============  =============  ================  =================

Each timing model gives the minimum and maximum clock tree path from the
level's clock pin to its registers at each corner. The block's tree is
built to reach the tiles' clock pins at about 245 ps at SS (specification,
section 14.10) and delays its own registers to the tiles' registers. Each
SRAM's clock pin is driven 60 ps ahead of the top's registers at SS in the
flow's estimate, so that the SRAMs' inputs meet hold without padding. The
SRAMs are memories, not registers, and count in neither the insertion nor
the skew.

The layouts of release 1.3 are those of run 2026-12-20-gating, the top
synthesized and laid out again on the ECO tile of release 1.1. Their clock
figures, timed flat at SS, are listed below with those of releases 1.1 (run
2026-12-20-eco) and 1.2 (run 2026-12-20-recovery).

============================================  =================  =================  =================
Figure                                        Release 1.1        Release 1.2        Release 1.3
============================================  =================  =================  =================
``clk`` at the tiles' clock pins              277.1 to 279.2 ps  244.2 to 249.8 ps  257.1 to 258.3 ps
``clk`` at the SRAMs' clock pins                                 351.6 to 357.6 ps  311.4 to 332.3 ps
``clk`` insertion, tile registers included    480.1 ps           450.4 ps           459.3 ps
``clk`` skew, tile registers included         70.9 ps            42.3 ps            80.8 ps
Tile insertion from its clock pin             at most 200.9 ps   200.5 to 201.3 ps  200.1 to 201.0 ps
Tile skew                                     13.8 ps            13.8 ps            13.8 ps
============================================  =================  =================  =================

The skew of release 1.3 is wider because the top's registers are aimed
20 ps ahead of the tiles' registers (specification, section 14.10). Every
release is within the specification's 595 ps and 100 ps for the
block and 350 ps and 80 ps for the tile. The block's SS model of release
1.1, written from its layouts by ``make handoff``, gave clock tree paths of
362.6 to 447.5 ps for ``clk`` and 338.4 to 409.4 ps for ``ring_clk`` at zero
slew. In the SS model of release 1.2, the mean of each ``clk`` tree path
table is 28.1 to 47.4 ps lower and that of each ``ring_clk`` table 32.8 to
38.5 ps higher (5.5). In that of release 1.3, against release 1.2, the
``clk`` tables move by -42.8 to +8.8 ps and the ``ring_clk`` tables by
-81.4 to -46.0 ps (5.6).

Both clocks run at 100 MHz in mode ``shift``, with ``scan_en`` high. The
block has 48 scan chains. Chain 5t+s is chain s of tile t, chain 40+j is
the top's chain j, and chains 0, 5, 10, 15, 20, 25, 30, 35 and 40 are on
``ring_clk`` (specification, section 11). Since release 1.2 the top's
chains are ordered by clock net (specification, section 14.12), so their
scan ports meet other flops than in release 1.1, and release 1.3's new
clock gates make new clock nets, so they changed again.

4.2 Resets
----------

The two resets are listed below. Their effects, and the first transfer that
each port accepts after a reset, are those of the specification, section
11, and of *Cliffside-CTP interface*, section 7.

================  ===============  ===========================================
Reset             Domain           At the pin
================  ===============  ===========================================
``rst_n``         ``clk``          asynchronous, active low, synchronized in
                                   the block by two flops
``ring_rst_n``    ``ring_clk``     asynchronous, active low, synchronized in
                                   the block by two flops
================  ===============  ===========================================

The block's constraints bound every path from a reset pin at 5 ns and take
the reset pins out of hold timing. The timing models hold a setup arc for
each reset pin and no hold arc, and the 5 ns bound is not part of them, so
the chip's constraints must bound the reset pins themselves.

5. Timing models
================

5.1 How they are written
------------------------

Each model is written in a session with one corner loaded, because with
several corners loaded every model takes the slow corner's clock-to-output.
The level is timed on its routed wires and on its built clock tree. The
tile's models are written as part of the layout, before the sign-off's
extraction exists, and are timed on wires extracted in the same session.
The block's models are written at hand-off on the sign-off's parasitics,
which are handed off beside them. With wires extracted in the session
instead, the paths from the block's ports read up to 38.6 ps slower at SS
(``scan_in[35]``), and the block's models differed from the routed block by
as much (run *Closure on the frozen outline*, section 3.2).

The block's models take the tiles by the tile's own model of the same
corner and the SRAMs by their typical view. The constraints are those of
mode ``func`` without port drivers, which would else count in every arc,
and with ``scan_en`` released, so that one model covers both modes. Section
5.3 shows that it does.

5.2 Contents
------------

A model holds, for each input, its setup and hold arcs to the rising edge of
its clock, for each output its clock-to-output arcs, and for each clock its
minimum and maximum tree path, pulse width and minimum period. Pin
capacitances and the limits on transition and load come from the cells at
the pins. Each arc has two groups of tables. The group that carries
``sdf_cond : "1'b1"`` holds the early times, and the other the late times.
The models hold no power data.

Delay arcs are written without the on-chip variation, while setup and hold
arcs already hold it. A model is therefore read with the block's derate of
0.95 early and 1.05 late on cell delays, as its constraints set it. Clock
uncertainty, input drivers and output loads are left to the chip's
constraints.

Input setup values are often negative, because the block's clock tree
delays its capture registers by about 400 ps at SS. For example, in the SS
model of release 1.1 (run 2026-12-20-eco), ``in_tower[0]`` has, for a rising
input at zero slew, a setup of -200 ps and a hold of 287 ps, so its data may
arrive up to 200 ps after the clock edge at the block's ``clk`` pin and
must stay 287 ps after it. The arcs of releases 1.2 and 1.3 differ from
these by the moves of sections 5.5 and 5.6.

The port budgets of the specification (section 13.3), 400 ps for the tower
inputs and 450 ps for the results, count from the mean clock arrival at the
block's registers, not from the edge at the ``clk`` pin. The models' arcs
carry the tree's delay, so the chip's timing sees it. For the block layout
of releases 1.0 and 1.1 (read in run *Handshake change, rebuild and
sign-off*, whose layouts the closure run rebuilt unchanged), the latest
result output has its register clocked 440.3 ps after the edge at the
``clk`` pin and its data at the pin 744.2 ps after that edge at SS, with
200.5 ps to spare against its budget, and the SS model of release 1.1 gives
``res_data[1]`` a late clock-to-output of 663 ps at zero slew without the
derate. In release 1.2 the result registers are clocked 14.2 ps earlier at
SS (5.5), and in release 1.3 another 25.2 ps earlier (5.6). Sign-off's port
budgets are met in both (runs 2026-12-20-recovery and 2026-12-20-gating). The
chip's registers that take the results, and those that drive the tower
inputs, must therefore be clocked with about the block's insertion delay.

5.3 Agreement with the routed block
-----------------------------------

Each level's models are compared with the routed block in modes ``func``
and ``shift`` at SS, TT and FF. Both sessions of a comparison read the
mode's constraints with the port budgets counted from the clock's source,
and the worst setup and hold slack through each pin are compared, clock
pins aside. A difference over 10 ps, the specification's bound for the
tile's models, fails at either level.

- The tile's models are compared with flat timing of the block at every pin
  of the eight tile copies (3,536 pins, 6,952 slacks). ``make signoff``
  judges them in its step ``model_agreement``. The ``scan_en`` pins carry no
  path in either mode, because both modes hold ``scan_en`` by case analysis.
- The block's models are compared at every block port (606 ports, 1,206
  slacks) by ``make check-block-models``, which ``make handoff`` runs. The
  routed block is timed with its handed-off parasitics, the tiles by their
  models and the SRAMs by their typical view, and a wrapper holds the
  block's model. The reset pins are not judged, because their 5 ns bound
  leaves out the clock latency that the models' setup arcs hold, so the
  models of release 1.1 read 347.6 ps (``ring_rst_n``) and 362.5 ps
  (``rst_n``) more setup slack there at SS in run 2026-12-20-eco (section
  4.2).

The worst differences of the tile's models, for the layouts of release 1.3
(run 2026-12-20-gating), are listed below in ps with those of release 1.2
(run 2026-12-20-recovery). In each run they are the same in both modes, and
no slack differs by more than 10 ps. Each tile pin's difference was the same
in both modes within 0.006 ps in run *Closure on the frozen outline*,
section 3.1. Release 1.1's were at most 8.6 ps (run 2026-12-20-eco).

======  =========================  =========================  =========================  =========================
Corner  Setup, release 1.2         Hold, release 1.2          Setup, release 1.3         Hold, release 1.3
======  =========================  =========================  =========================  =========================
SS      8.7 (u_tile0/row_sum[19])  8.4 (u_tile0/row_sum[19])  8.5 (u_tile3/row_sum[19])  8.4 (u_tile0/row_sum[19])
TT      6.0 (u_tile0/row_sum[19])  5.4 (u_tile0/row_sum[19])  5.8 (u_tile3/row_sum[19])  5.2 (u_tile3/row_sum[19])
FF      3.9 (u_tile0/row_sum[19])  3.6 (u_tile0/row_sum[19])  3.8 (u_tile3/row_sum[19])  3.5 (u_tile3/row_sum[19])
======  =========================  =========================  =========================  =========================

The worst differences of the block's models against the routed block are
listed below in ps, for release 1.2 (run 2026-12-20-recovery) and release
1.3 (run 2026-12-20-gating). They are the same in both modes. Release 1.1's
were at most 6.5 ps (run 2026-12-20-eco).

======  ===================  ===================  ===================  ===================
Corner  Setup, 1.2           Hold, 1.2            Setup, 1.3           Hold, 1.3
======  ===================  ===================  ===================  ===================
SS      3.6 (scan_in[3])     3.1 (scan_in[16])    5.5 (scan_in[7])     5.5 (scan_in[7])
TT      3.9 (scan_in[16])    3.4 (scan_in[16])    5.8 (scan_in[7])     5.4 (scan_in[7])
FF      3.7 (scan_in[16])    3.3 (scan_in[16])    4.7 (scan_in[7])     4.2 (scan_in[7])
======  ===================  ===================  ===================  ===================

Most of the tile's difference comes from the extraction in its view
session. An SS model written on the tile's sign-off parasitics agreed with
flat timing within 1.8 ps in both modes (run *Closure on the frozen
outline*, section 3.1).

5.4 Estimates
-------------

The SRAMs have a typical view only, which every corner reads with a 10%
derate. Every figure of a path into or out of an SRAM is therefore an
estimate, at the slow and fast corners above all. No SRAM pin is a block
port, so the SRAMs reach the block's arcs only through its registers.

5.5 Changes from release 1.1
----------------------------

The new layout of the top moved the clocks of the registers at the block's
ports. The moves of the mean late clock arrival of each register group,
timed flat, release 1.2 less release 1.1 (runs 2026-12-20-recovery and
2026-12-20-recovery-table), are listed below in ps.

=================================  ============================================  ======  ======
Register group                     Block ports                                   SS      FF
=================================  ============================================  ======  ======
feeder                             ``in_valid``, ``in_first``, ``in_tower``,     -9.2    -4.3
                                   ``in_halo``
results                            ``res_valid``, ``res_first``, ``res_data``    -14.2   -8.5
ring registers of the top          ``ring_shift``, ``ring_update``,              +37.5   +22.6
                                   ``ring_done``, ``ring_dout``
ring registers of the tiles        ``ring_din``, into tile 0                     +36.2   +23.3
=================================  ============================================  ======  ======

The feeder and result registers are clocked 4 to 14 ps earlier, as are
most of the top's other ``clk`` registers. The ring registers are clocked
23 to 38 ps later, because the ring's tree was built one to two levels
deeper on the new placement. The scan ports meet the first and last flops of the chains,
which the new scan order changed (4.1).

The arcs of the block's models moved as listed below. Each move is the mean
of one arc table, release 1.2 less release 1.1, as ``checks/port_arcs.py``
reads them from the hand-off Liberty views of the two releases at each
corner. For every port group and kind of arc, the table gives the number of
tables and the least and the most move among them, in ps. An output's
clock-to-output arc (``rising_edge``) counts both its groups, early and late,
with their delay and transition tables.

===============  =======================  ======  =======  =======  =======  =======  =======  =======
                                                  SS                TT                FF
---------------  -----------------------  ------  ----------------  ----------------  ----------------
Port group       Arc                      Tables    least     most    least     most    least     most
===============  =======================  ======  =======  =======  =======  =======  =======  =======
``clk``          ``max_clock_tree_path``       2    -31.8    -28.1    -20.8    -19.3    -14.7    -14.2
``clk``          ``min_clock_tree_path``       2    -47.4    -43.1    -30.6    -29.5    -22.3    -21.4
``clk``          ``min_pulse_width``           2     -7.1     -6.4     -4.8     -3.5     -3.9     -3.4
``clk``          ``minimum_period``            2    -32.1    -32.1     -5.6     -5.6     +3.8     +3.8
``in_first``     ``hold_rising``               2     +8.0    +15.5     -0.1     +8.4     -2.2     +4.8
``in_first``     ``setup_rising``              2     -8.0    +21.0    -12.5     -0.6     -8.2     -0.6
``in_halo``      ``hold_rising``              72    -46.7    +51.1    -23.8    +29.3     -9.8    +17.9
``in_halo``      ``setup_rising``             72    -64.0    +50.0    -39.8    +24.0    -25.2    +11.1
``in_tower``     ``hold_rising``             768    -50.9    +66.7    -28.8    +39.0    -16.2    +27.3
``in_tower``     ``setup_rising``            768    -80.0    +57.2    -50.4    +32.5    -36.4    +19.6
``in_valid``     ``hold_rising``               2     -2.5    +20.8     -0.7    +11.8     +1.7     +1.9
``in_valid``     ``setup_rising``              2    -21.9    -19.1    -13.9     -6.6     -5.2     -2.3
``res_data``     ``rising_edge``             512   -134.3    +51.1    -75.5    +37.4    -47.1    +31.9
``res_first``    ``rising_edge``               8     +0.2    +53.9     +0.3    +34.8     +0.3    +22.4
``res_valid``    ``rising_edge``               8    -13.8    +21.4    -11.0     +1.6     -8.6    +12.9
``ring_clk``     ``max_clock_tree_path``       2    +32.8    +38.5    +26.1    +29.4    +22.3    +24.1
``ring_clk``     ``min_clock_tree_path``       2    +33.1    +38.1    +26.6    +28.9    +22.5    +23.4
``ring_clk``     ``min_pulse_width``           2     +0.3    +15.6     +1.5     +5.7     +1.8     +4.2
``ring_clk``     ``minimum_period``            2   -106.6   -106.6    -70.9    -70.9    -52.1    -52.1
``ring_din``     ``hold_rising``              16    +33.6    +64.6    +27.2    +47.3    +23.2    +37.4
``ring_din``     ``setup_rising``             16    -62.1    -27.1    -45.9    -23.2    -36.2    -20.2
``ring_done``    ``rising_edge``               8     +1.0    +24.5     +1.2    +22.4     +1.5    +21.4
``ring_dout``    ``rising_edge``              64    -16.6    +73.9     -1.6    +61.7     -3.0    +66.2
``ring_rst_n``   ``setup_rising``              1    +35.3    +35.3    +17.4    +17.4     +8.3     +8.3
``ring_shift``   ``hold_rising``               2    +61.8    +64.9    +44.3    +46.0    +34.4    +34.9
``ring_shift``   ``setup_rising``              2   -109.4    -99.1    -78.3    -75.3    -59.4    -58.3
``ring_update``  ``hold_rising``               2    +26.7    +36.1    +22.7    +30.6    +22.6    +26.9
``ring_update``  ``setup_rising``              2    -30.9    -20.4    -28.9    -19.1    -24.7    -18.4
``rst_n``        ``setup_rising``              1     +7.1     +7.1     +6.0     +6.0     +5.8     +5.8
``scan_en``      ``hold_rising``               4     -5.9    +36.8     -2.1    +28.3     -0.2    +26.7
``scan_en``      ``setup_rising``              4    -74.9   +101.2    -50.5    +40.6    -33.2    +13.8
``scan_in``      ``hold_rising``              96    -69.3   +104.6    -54.4    +79.7    -48.0    +64.9
``scan_in``      ``setup_rising``             96   -109.5    +77.7    -83.7    +63.8    -68.1    +51.7
``scan_out``     ``rising_edge``             384   -223.6    +93.6   -181.9    +92.6   -190.0   +102.1
===============  =======================  ======  =======  =======  =======  =======  =======  =======

The largest move is 223.6 ps at SS, 181.9 ps at TT and 190.0 ps at FF, over
2,930 tables at each corner, each on a ``scan_out`` arc. The hold of the
tower and halo inputs rises by up to 66.7 ps at SS where their padding was
cut, and falls by up to 50.9 ps at others. The ring ports' hold rises at
every corner, by 22.6 to 64.9 ps, with their later clock. Sign-off's own
port budgets (specification, section 13.3), with a minimum input delay of 0
from the mean clock arrival, are met in both releases. A chip's interface
that was closed on the models of release 1.1 must be timed again with those
of release 1.2 (2.6).

5.6 Changes from release 1.2
----------------------------

The new synthesis and layout of the top moved the clocks of the registers at
the block's ports again. The moves of the mean late clock arrival of each
register group, timed flat, release 1.3 less release 1.2 (runs
2026-12-20-gating and 2026-12-20-recovery), are listed below in ps.

=================================  ============================================  ======  ======
Register group                     Block ports                                   SS      FF
=================================  ============================================  ======  ======
feeder                             ``in_valid``, ``in_first``, ``in_tower``,     -23.5   -21.1
                                   ``in_halo``
results                            ``res_valid``, ``res_first``, ``res_data``    -25.2   -13.2
ring registers of the top          ``ring_shift``, ``ring_update``,              -51.1   -37.4
                                   ``ring_done``, ``ring_dout``
ring registers of the tiles        ``ring_din``, into tile 0                     -82.3   -42.3
=================================  ============================================  ======  ======

The top's ``clk`` registers are clocked 13 to 25 ps earlier, since they are
now aimed 20 ps ahead of the tiles' registers (specification, section
14.10). The feeder registers sit behind their word gates. The ring's trunk
took no pad in this layout, where release 1.2's took two, so both sides of
the ring are clocked earlier, the tiles' by 82.3 ps at SS.

The arcs of the block's models moved as listed below, release 1.3 less
release 1.2, read as in 5.5 by ``checks/port_arcs.py`` from the hand-off
Liberty views of the two releases (runs 2026-12-20-gating and
2026-12-20-recovery).

===============  =======================  ======  =======  =======  =======  =======  =======  =======
                                                  SS                TT                FF
---------------  -----------------------  ------  ----------------  ----------------  ----------------
Port group       Arc                      Tables    least     most    least     most    least     most
===============  =======================  ======  =======  =======  =======  =======  =======  =======
``clk``          ``max_clock_tree_path``       2     +8.0     +8.8     +6.1     +6.1     +4.7     +4.9
``clk``          ``min_clock_tree_path``       2    -42.8    -40.7    -27.9    -27.3    -20.2    -19.5
``clk``          ``min_pulse_width``           2     +0.1     +7.3     +0.6     +2.6     +0.1     +1.6
``clk``          ``minimum_period``            2    +34.5    +34.5    +40.2    +40.2    +45.2    +45.2
``in_first``     ``hold_rising``               2    -25.1    -19.0    -14.3    -13.4     -8.0     -3.6
``in_first``     ``setup_rising``              2    +15.3    +19.7    +13.7    +26.1     +9.8    +14.1
``in_halo``      ``hold_rising``              72    -11.6    +52.1    -11.7    +23.8    -12.5     +6.9
``in_halo``      ``setup_rising``             72    -57.9    +22.6    -26.0    +18.6    -13.3    +13.9
``in_tower``     ``hold_rising``             768    -23.1    +86.1    -18.8    +46.9    -19.2    +21.6
``in_tower``     ``setup_rising``            768   -100.6    +23.8    -53.4    +19.3    -33.5    +15.8
``in_valid``     ``hold_rising``               2    -54.5    -40.1    -33.8    -23.6    -27.8    -11.8
``in_valid``     ``setup_rising``              2    +14.6    +48.9    +15.2    +41.1    +13.6    +27.4
``res_data``     ``rising_edge``             512   -165.9   +149.8   -118.7   +125.2    -97.7   +110.7
``res_first``    ``rising_edge``               8     +6.9    +81.1    +10.7    +81.8    +18.3    +78.9
``res_valid``    ``rising_edge``               8    -62.0   +164.8    -32.2   +139.5    -32.6   +127.8
``ring_clk``     ``max_clock_tree_path``       2    -81.4    -75.9    -54.9    -51.8    -40.9    -39.2
``ring_clk``     ``min_clock_tree_path``       2    -52.1    -46.0    -45.3    -41.6    -41.1    -37.7
``ring_clk``     ``min_pulse_width``           2    -18.8     +0.2     -9.3     -1.1     -6.3     -1.4
``ring_clk``     ``minimum_period``            2    -43.4    -43.4    -39.3    -39.3    -35.6    -35.6
``ring_din``     ``hold_rising``              16   -131.3    -91.4    -87.8    -62.4    -64.2    -46.6
``ring_din``     ``setup_rising``             16    +86.3   +131.8    +58.9    +87.6    +44.0    +64.0
``ring_done``    ``rising_edge``               8    -75.0     -0.5    -64.7     -0.6    -59.2     -0.7
``ring_dout``    ``rising_edge``              64   -515.2   +264.3   -348.5   +180.6   -258.2   +132.3
``ring_rst_n``   ``setup_rising``              1     -9.8     -9.8     +7.7     +7.7    +16.2    +16.2
``ring_shift``   ``hold_rising``               2    -74.8    -72.2    -53.7    -53.4    -43.3    -43.1
``ring_shift``   ``setup_rising``              2    +50.8    +54.9    +39.6    +40.2    +33.1    +33.3
``ring_update``  ``hold_rising``               2    -14.2     -1.6    -23.9    -15.1    -28.5    -24.3
``ring_update``  ``setup_rising``              2    -13.4     +0.6     +4.0    +13.6    +14.3    +20.5
``rst_n``        ``setup_rising``              1    -14.6    -14.6    -11.0    -11.0    -10.1    -10.1
``scan_en``      ``hold_rising``               4    -18.3    +17.0    -23.4     +4.9    -26.2     -1.2
``scan_en``      ``setup_rising``              4   +319.8   +366.0   +234.8   +273.8   +189.6   +222.5
``scan_in``      ``hold_rising``              96   -152.5    +75.2   -107.6    +56.8    -92.4    +46.8
``scan_in``      ``setup_rising``             96    -82.7   +154.0    -62.6   +108.4    -51.5    +94.3
``scan_out``     ``rising_edge``             384   -104.3   +109.9   -115.7    +70.4   -124.6    +71.4
===============  =======================  ======  =======  =======  =======  =======  =======  =======

The largest move is 515.2 ps at SS, 348.5 ps at TT and 258.2 ps at FF, over
2,930 tables at each corner, each on a ``ring_dout`` arc, whose budget is
10 ns. The setup arcs of ``in_valid`` and ``in_first`` rise by up to 48.9 ps
at SS, because the feeder word gates' enables are now their latest
endpoints. The tower and halo inputs' arcs move by -100.6 to +86.1 ps at SS,
where the hold repair after routing padded 172 of them and the feeder's
clock moved. Sign-off's own port budgets (specification, section 13.3) are
met in both releases. A chip's interface that was closed on the models of
release 1.2 must be timed again with those of release 1.3 (2.7).

5.7 Changes from release 1.3
----------------------------

The spare groups move no register and no start net, so the clocks at the
ports are those of release 1.3. The arcs of both levels' models are
compared below with release 1.3's at each index point of release 1.3's
table, by ``checks/port_arcs.py --points`` on the hand-off Liberty views of
runs 2026-12-20-spares and 2026-12-20-gating. The means of the tables, which
5.5 and 5.6 compare, are not used here, since the model writer drops or adds
an index point of a table where the values allow it. Only the port groups
that moved by 0.15 ps or more at some corner are listed, in ps, release 1.4
less release 1.3.

============  ==============  ==================  ======  ============  ============  ============
Level         Port group      Arc                 Tables  SS            TT            FF
============  ==============  ==================  ======  ============  ============  ============
``ctp_tile``  ``cl_data``     ``rising_edge``     1,008   -0.2 to +0.4  -0.2 to +0.2  -0.1 to +0.1
``ctp_tile``  ``rgn_sum``     ``rising_edge``     624     0.0 to +0.3   0.0 to +0.2   0.0 to +0.1
``ctp``       ``in_halo``     ``hold_rising``     72      -0.2 to 0.0   within 0.1    within 0.1
``ctp``       ``in_halo``     ``setup_rising``    72      0.0 to +0.2   within 0.1    within 0.1
``ctp``       ``scan_en``     ``setup_rising``    4       0.0 to +0.3   0.0 to +0.2   within 0.1
============  ==============  ==================  ======  ============  ============  ============

The largest move is 0.4 ps at SS, 0.2 ps at TT and 0.1 ps at FF in the
tile, over 2,892 tables at each corner, and 0.3, 0.2 and 0.1 ps in the
block, over 2,930. They come from the tie wires' coupling to nets near the
groups, which the stage keeps off the tracks beside the nets of each port's
worst paths (specification, section 19.3).

5.8 Changes from release 1.4
----------------------------

The change moves no register and no clock net, so the clocks at the ports
are those of release 1.4. The arcs of the block's models are compared below
with release 1.4's at each index point of release 1.4's table, by
``checks/port_arcs.py --points --max-ps 1``, which ``make handoff`` runs
against the views that release 1.4's scripts write from release 1.4's block
and its sign-off parasitics. Only the port groups that moved by 0.15 ps or
more at some corner are listed, in ps, release 1.5 less release 1.4.

==============  ==================  ======  ============  ============  ============
Port group      Arc                 Tables  SS            TT            FF
==============  ==================  ======  ============  ============  ============
``scan_en``     ``setup_rising``    4       0.0 to +0.4   0.0 to +0.2   0.0 to +0.2
``scan_in``     ``hold_rising``     96      -0.2 to +0.2  -0.2 to +0.1  within 0.1
``scan_in``     ``setup_rising``    96      -0.2 to +0.3  -0.1 to +0.2  -0.1 to +0.2
``scan_out``    ``rising_edge``     384     -0.1 to +0.2  -0.1 to +0.2  0.0 to +0.2
==============  ==================  ======  ============  ============  ============

The largest move is 0.4 ps at SS, 0.2 ps at TT and 0.2 ps at FF, over 2,930
tables at each corner. The tile's views are release 1.4's.

5.9 Release 1.6 against release 1.5
-----------------------------------

The grade is laid out again, so every port register and clock net has moved
and the arcs move with them. ``make handoff-grade`` compares the block's
arcs with release 1.5's at each index point of release 1.5's tables, by
``checks/port_arcs.py --points`` without a bound, and writes one table a
corner into ``build/handoff_950``. The port groups that moved by 100 ps or
more at SS are listed below in ps, release 1.6 less release 1.5 (run
2026-12-21-grade).

==============  ================  ======  ================  ================  ================
Port group      Arc               Tables  SS                TT                FF
==============  ================  ======  ================  ================  ================
``in_halo``     ``hold_rising``   72      -101.4 to -23.0   -77.2 to -14.7    -55.7 to -9.8
``in_halo``     ``setup_rising``  72      +23.3 to +113.7   +13.1 to +83.4    +10.6 to +65.9
``in_tower``    ``hold_rising``   768     -101.1 to +16.6   -73.1 to +8.4     -54.6 to +7.1
``in_tower``    ``setup_rising``  768     -10.3 to +121.1   -4.8 to +81.2     +1.0 to +61.9
``res_data``    ``rising_edge``   512     -260.6 to +271.7  -148.1 to +133.2  -146.9 to +159.6
``res_first``   ``rising_edge``   8       -122.3 to +62.6   -101.2 to -12.7   -91.6 to -53.2
``res_valid``   ``rising_edge``   8       -124.5 to +149.4  -110.4 to +84.1   -101.4 to +52.2
``ring_dout``   ``rising_edge``   64      -438.1 to +233.2  -293.1 to +155.7  -210.9 to +116.6
``ring_shift``  ``hold_rising``   2       +91.3 to +118.1   +60.5 to +79.3    +42.5 to +54.0
``scan_en``     ``setup_rising``  4       -118.4 to -15.2   -109.9 to -30.6   -107.5 to -38.0
``scan_in``     ``hold_rising``   96      -87.5 to +114.3   -69.6 to +88.4    -60.1 to +65.4
``scan_in``     ``setup_rising``  96      -122.7 to +103.0  -95.5 to +78.0    -71.8 to +67.0
``scan_out``    ``rising_edge``   384     -215.3 to +319.1  -113.0 to +165.0  -107.6 to +77.6
==============  ================  ======  ================  ================  ================

The largest move is 438.1 ps at SS, 293.1 ps at TT and 210.9 ps at FF, over
2,930 tables at each corner, each on a ``ring_dout`` arc, whose budget is
10 ns. On ``clk`` the result outputs move by up to 271.7 ps and the tower
and halo setup arcs rise by up to 121.1 ps at SS. The grade's block meets
the block budgets of the specification, section 13.3, at 950 ps, which is
what a chip closed on release 1.5 relies on, but a chip's own paths into
and out of the block must be timed again with the grade's models. The
tile's models, compared in the same way by hand outside the hand-off, move
by up to 551.1 ps at SS, each on a ``scan_out`` arc. The grade's tile
models agree with flat timing within 2.0 ps in both modes, since they are
written on sign-off's parasitics.

6. Parasitics and flat timing
=============================

The SPEF files are the sign-off's extraction of each routed level, made by
OpenRCX with the ASAP7 platform's extraction rules. Those rules hold one RC
model, so the three files of a level are the same, and each is handed off
under its corner's name. Nets whose driver has no wire carry no parasitics,
which at the block are the unused SRAM read bits, the tie cells and the
outer exchange outputs of tiles 0 and 7.

The block is timed flat by linking both netlists and reading the tile's
parasitics under each copy, as below for the slow corner. The cell
libraries of the corner and the SRAM's view are read first.

.. code-block:: tcl

   read_verilog ctp_tile.v
   read_verilog ctp.v
   link_design ctp
   read_spef ctp_ss.spef
   foreach tile {0 1 2 3 4 5 6 7} {
       read_spef -path u_tile$tile ctp_tile_ss.spef
   }
   read_sdc ctp.func.sdc

7. Constraints
==============

The constraints of each mode are read on the routed level with its clock
tree built, and written out again. In the project's constraints, every
port budget is counted from the register whose clock arrival is nearest the
mean over the level's registers. The written files name that register as
each budget's reference pin, so they stand alone and need no script of the
project. The budgets, exceptions and their reasons are given in the
specification, section 13.3, and in the constraints files
(``constraints/ctp.func.sdc`` and the others).

Mode ``func`` holds ``scan_en`` at 0, and mode ``shift`` holds it at 1. Both
modes drive every input from a ``BUFx4_ASAP7_75t_R``, load every output with
10 fF, and derate cell and net delays by 0.95 early and 1.05 late, and the
SRAMs' by 0.90 and 1.10.

8. Power
========

The tile's supply pins are its upright M5 straps, in VDD and VSS pairs
0.072 um apart, a pair every 5.4 um from 1.2 um inside the core's west edge.
The block's M6 straps cross them.

The block's supply pins are its bumps, placed as listed below. Every bump
whose 16 um pad lies wholly inside the die is placed.

======  ==============================================================
Rail    Bump centres
======  ==============================================================
VDD     a 50 um grid through the point 25 um below the die's centre,
        which gives rows 25 um below and above the centre line
VSS     the VDD grid moved 25 um east
======  ==============================================================

Each bump's pad lands on the M9 straps of its net beneath it, and each
landing, 2 um wide and 16 um tall, is a shape of the supply pin and a row of
the pin order file. The signed-off block has 14 VDD and 16 VSS bumps.

The drop limit of 3% a rail is split as 1% in the tile and 2% in the
block. For the layouts of release 1.3 (run 2026-12-20-gating), the
block's sign-off drop, fed at the bumps alone, was 1.07% on VDD and 0.51% on
VSS, against 1.09% and 0.52% in release 1.2, and its power on the sustained
workload at TT was 39.06 mW, against 40.62 mW. Both figures take each SRAM
at its estimated 4 mW and are therefore estimates. The top's own power on
the workload at TT, without the tiles and the SRAMs, is 4.412 mW against
5.964 mW in release 1.2 (run 2026-12-20-recovery). The workload holds 223
crossings in 11,884 edges, so the new clock gates pass about a quarter of
the edges. In steady traffic, one crossing every 25 edges, the top's own
power is estimated at 5.06 mW (run 2026-12-20-gating-estimate).

9. Configuration loader
=======================

The chip's loader writes the tables, thresholds and coefficients over the
configuration ring on ``ring_clk``. The byte map and the handshake are those
of the specification, sections 12.1 and 12.2, and the port sequence is that
of *Cliffside-CTP interface*, section 5.1. An update runs as listed below.

1. With ``ring_update`` and ``ring_done`` low, the loader shifts the 304
   bytes in on ``ring_din`` with ``ring_shift`` high, the byte for position
   303 first.
2. It raises ``ring_update`` and holds it.
3. It waits for ``ring_done`` to rise. With traffic, the core makes the two
   loads at the starts of the next two crossings. With the input stopped, it
   makes them at once, and the loader first samples ``ring_done`` high at
   ring edge 5 after the edge that registers the request (*Cliffside-CTP
   interface*, section 5.1, step 5).
4. It lowers ``ring_update``. ``ring_done`` falls four ring edges later, and
   the next shift is accepted from the fifth.

``ring_done`` is the only sign that an update is complete. A loader that
lowers ``ring_update`` before ``ring_done`` rises has cut its update. The
rules after a reset are listed below.

========================================  ==================================================
Event                                     Loader action
========================================  ==================================================
``ring_rst_n`` asserted during an update  repeat the whole update, shifting from ring edge
                                          5 after the reset ends, since earlier shifts can
                                          be ignored while the core finishes its loads
``rst_n`` asserted while ``ring_update``  keep ``ring_update`` high, and the core restarts
is high and ``ring_done`` low             the update after the reset and raises ``ring_done``,
                                          which may also rise from the loads made before it
``rst_n`` asserted after ``ring_done``    none, since the tables are complete
rose
``ring_update`` lowered before            repeat the whole update, because a core reset
``ring_done`` rose                        in between can drop the second load, so the two
                                          table sets differ until then
========================================  ==================================================

Shifts sent while ``ring_update`` or ``ring_done`` is high, or while the
core still owes a load, are ignored and not reported. ``ring_dout`` shows
position 303, so shifting the 304 bytes of an update out again reads back
the previous contents (*Cliffside-CTP interface*, section 4.2).

10. What the chip must add
==========================

The block is complete as a layout and as timing views, except for the items
below, which the chip must supply.

==================================  ==================================================
Item                                What the chip supplies
==================================  ==================================================
SRAM layout                         the layout of ``fakeram7_64x256`` under that
                                    cell name, before the chip's DRC and LVS (2.8)
Reset bounds                        a bound of 5 ns on every path from ``rst_n``
                                    and ``ring_rst_n``, which the timing models do
                                    not hold (4.2)
Clock arrival at the chip's         the registers that drive ``in_*`` and take
registers                           ``res_*`` clocked with about the block's
                                    insertion delay, since the port budgets count
                                    from the block's registers (5.2)
Bumps and supply                    the bump plan of section 8, with VDD and VSS
                                    bumps on the listed grids and every landing fed
Configuration loader                the sequence and reset rules of section 9
Scan                                ``scan_en`` and the 48 chains' ports driven by the
                                    chip's test controller at 100 MHz (4.1)
==================================  ==================================================

11. Not covered
===============

The views leave out the items listed below.

==================================  ============================================
Item                                Reason
==================================  ============================================
SRAM layout                         the kit has none (2.8)
Antenna data in the abstracts       ASAP7 has no antenna rules
Power data in the timing models     the models hold timing only
Reset bounds in the timing models   not expressible as an arc (4.2)
Separate RC corners                 the extraction rules hold one RC model
==================================  ============================================
