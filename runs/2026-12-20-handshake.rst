.. ============================================================================
.. 2026-12-20-handshake.rst : handshake change, rebuild and sign-off
.. ============================================================================

==========================================
Handshake change, rebuild and sign-off
==========================================

1. Cause
========

A second review of the plan worked six cases through it (design review,
DR-14 to DR-17). Two of them held for the RTL as frozen. With the input
stopped, an update never completed, because both table loads waited for a
crossing start (DR-16). A ring reset between the two loads let the loader
shift new bytes before the second load, so even and odd crossings could run
on different tables (DR-15). The core now makes an idle load of both sets and
the coefficients when no crossing is in flight, and shifts wait for the core
side's busy flag (specification, section 12.2). The tile's table-set load
select changed with it, so both levels were built again on their frozen
outlines.

2. Testbench
============

The testbench gained the run ``update_idle`` and directed cases in
``core_reset``, ``ring_reset``, ``update_late`` and ``errors``. Before the
second fix, ``test=ring_reset`` failed at both levels on a ``ring_update``
held for two ring edges.

.. code-block:: text

   fail run/test=ring_reset: ... shift accepted at the ring edge at 91233.142 ns,
       between the first load at edge 91401 and the second at edge 91451

At that ring edge the request registers were low and the core's busy flag
had reached only the first flop of its synchronizer, so one shift was
accepted and the idle load copied a ring moved by one byte. The second
request register now holds the request until the busy flag answers it. All
eleven runs then passed at both levels, with lines and branches at 100%.
Mutants caught were 28 of 30 and 16 of 20 in the tile, as before, and 29 of
30 and 17 of 20 at the top, against 18 of 20 before. The new top survivor
stuck ``state == IDLE`` at 1 in the first-load decode, which reloads the
coefficients and a set while the request is held, from bytes that no shift
can change then. No port sequence tells it apart.

The four-state testbench asserts that every load comes at least one ring
cycle after the last accepted shift. Its nearest load was 22.0 ns after a
shift. With the core fed from the first request register in a scratch copy,
the assertion failed at 2.1 ns.

3. First rebuild
================

``make signoff`` in a fresh clone of commit 00fa6f1 failed three items.

.. code-block:: text

   signoff_ctp_tile   FAIL  failed: record
   signoff_ctp        FAIL  failed: levels, record
   flat_timing        FAIL  flat_setup_func_ss  WNS -16.0 ps, TNS -33.9 ps, 5 endpoints

The record items only showed that the figures had moved (tile power 0.916
against 0.885 mW, top setup slack +8.1 against +51.8 ps), and ``levels``
followed from the tile. The flat misses were input paths.

.. code-block:: text

   u_schedule.error$_DFFE_PP_/D   in_first   -16.0 (VIOLATED)
   u_feeder.tw_et[286]$_DFF_P_/D  in_valid    -7.5 (VIOLATED)

   in_first: 400.0 input delay, then hold8235 to hold8238 and hold17893,
   180 ps of hold buffers ahead of the D pin
   clock at the reference pin 462.1 ps, at the capturing flop 381.1 ps

Flat timing counts the block's input budgets from the mean clock arrival
over every register, tiles included, which was 462.1 ps at SS, while the top
alone counts them from 408.5 ps. The layout constraints also gave every input
a minimum delay 25 ps below sign-off's, and the hold repair on the tower
inputs overshot it, leaving 52 to 68 ps of hold slack at FF. The tower inputs
now keep sign-off's minimum delay in the layout, and the layout times them
with 455 ps of input delay, 55 ps more than sign-off. The ring and scan
inputs, whose hold misses the margin was made for, keep it.

=================================  ============  ============
Figure                             First build   Second build
=================================  ============  ============
Flat setup, func SS (ps)           -16.0         +18.7
Flat hold, func FF (ps)            +4.0          +6.1
Top setup, func SS (ps)            +8.1          +26.3
Top hold, func FF (ps)             +11.0         +9.7
=================================  ============  ============

4. Final run
============

After the figures were recorded, ``make signoff`` ran in a fresh clone of
commit ca6eedf, with an empty build folder.

It took 15 minutes 3 seconds, and every step passed.

.. code-block:: text

   signoff_ctp_tile             PASS
       SIGNOFF PASS ctp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   signoff_ctp                  PASS
       SIGNOFF PASS ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift_tile              PASS
   scan_shift_top               PASS
   flat_timing                  PASS
   clock_tree                   PASS
   model_agreement              PASS
   pin_match                    PASS
   floorplan_top                PASS
   block_targets                PASS
   MAKE SIGNOFF PASS

Its figures are compared below with those of run 2026-12-20-final-signoff,
which built the RTL as frozen.

=========================================  =====================  =====================
Figure                                     Before                 This run
=========================================  =====================  =====================
Tile setup, hold (ps)                      +24.7, +9.3            +44.4, +10.6
Top setup, hold (ps)                       +51.8, +7.6            +26.3, +9.7
Flat setup, hold (ps)                      +24.3, +7.6            +18.7, +6.1
Flat shift setup (ps)                      +4,517.3               +4,512.2
Block insertion, skew, flat (ps)           472.1, 59.3            480.0, 70.7
Tile clock pins (ps)                       255.2 to 260.0         277.1 to 279.2
Tile insertion, skew from its pin (ps)     212.1, 13.3            200.8, 13.7
Tile views against flat, SS/TT/FF (ps)     7.2, 4.7, 3.2          8.6, 5.8, 3.8
Tile cells, synthesized and placed         7,996, 9,199           7,973, 9,164
Top cells, synthesized and placed          17,991, 28,839         17,975, 27,595
Tile placed cells of its core              58.1%                  58.0%
SLVT share, tile and top                   1.1%, 10.2%            3.2%, 9.4%
Drop, tile and top                         0.16%, 1.25%           0.11%, 1.26%
Power on the workload, tile and top (mW)   0.885, 40.67           0.916, 40.82
Mutants caught, tile                       28/30, 16/20           28/30, 16/20
Mutants caught, top                        29/30, 18/20           29/30, 17/20
=========================================  =====================  =====================

Both outlines are those of the freeze (die 398.736 x 103.680 um, tile
32.886 x 82.080 um, channels 5.130 um), all 48 chains (19,752 flops) were
flushed, and 44 of 44 east pins match their west partners. The worst result
output of the top had its register clocked 440.3 ps after the edge at the
``clk`` pin and its data at the pin 744.2 ps after that edge at SS, with
200.5 ps of setup slack against the 450 ps budget, counted from the mean
clock arrival at the top's registers (read on this run's layout with the
sign-off constraints). The tile clock pins are reached about 33 ps later than
the plan's 245 ps, within the block's insertion limit. The pictures
``2026-12-20-handshake-top-route.png`` and
``2026-12-20-handshake-tile-route.png`` beside this record are drawn from
this run's final DEFs, the block without its M8 and M9 mesh. ``make handoff``
then wrote and read back every hand-off view of both levels from this run's
layouts.

5. Not checked or estimated
===========================

As before, the SRAMs have a typical-only timing view and no layout, so their
paths, the block's power and its drop are estimates, and DRC and LVS take
them as their LEF pins. ASAP7 has no LVS deck. At the block, the DRC deck
ran on 88 of the die's 440 windows, and 98,826 markers in 15 rules that
stock blocks also break were not judged. The RTL check rests 266 of 19,187
compare points at the block (80 of 5,589 at the tile) on 20,000 random
cycles instead of a proof. A core reset that comes while the
core still owes the second load of an update whose request has already
fallen drops that load, which the specification states and the testbench
checks, so the loader repeats the update.
