.. ============================================================================
.. 2026-12-20-gating.rst : release 1.3, clock gates on the feeder and replay
.. ============================================================================

==========================================
Release 1.3: feeder and replay clock gates
==========================================

1. Run
======

Release 1.3 gates the clocks of the top's feeder and replay registers
(commit 480a49c), extends the testbench's gate table for the new gates
(commit a69408e), and lays the top out again on release 1.1's ECO tile with
the flow of trial D of run 2026-12-20-gating-trials (commit 80eec31). This
run is ``make release`` from a clean clone of commit 8102090, with the
locked files beside the clone. It passed in 26 min 34 s (MAKE RELEASE PASS).
``make signoff`` from a clean clone of commit 8102090, whose code is the
same, passed in 30 min 32 s (MAKE SIGNOFF PASS). Sign-off's record in
``runs/signoff.csv`` was written from the 1.3 layout by ``signoff run
signoff/ctp_1_3.toml --record`` in the working build, which built the same
layout, before that run. The layout picture is
``2026-12-20-gating-top-route.png``.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctp: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK PASS hold_buffers 682 against at most 1000
   abstract and pin order of the block equal to release 1.2's byte for byte
   CHECK PASS block_models
   MAKE RELEASE PASS

The frozen check kept the ports, pins, pin order and outline of release
1.2's routed block, which ``make release-1-2-start`` rebuilt from commit
cc7b6ba on the tiles of this build after finding its 39 tile sources equal
to that commit's.

3. Targets
==========

The targets of the specification, section 18.6, are listed below with the
figures of release 1.2 (run 2026-12-20-recovery) and of this run.

===============================  =================  =================  =================
Figure                           Target             Release 1.2        Release 1.3
===============================  =================  =================  =================
top's own power, workload, TT    at most 4.70 mW    5.964 mW           4.412 mW
hold buffers of the top          at most 1,000      828                682
placed cells of the top          at most 24,700     24,350             24,401
cell area of the top             at most 3,870 um2  3,830.4 um2        3,771.0 um2
block skew, flat, SS             within 100 ps      42.3 ps            80.8 ps
block insertion, flat, SS        within 595 ps      450.4 ps           459.3 ps
tile models against flat         within 10 ps       8.7 ps             8.5 ps
===============================  =================  =================  =================

4. Power
========

The top's own power on the workload at TT is listed below by group, from
sign-off's power of each instance, with the estimate of run
2026-12-20-gating-estimate, made before the layout.

=========================  ========  ========  ========
Group                      1.2 (mW)  Estimate  1.3 (mW)
=========================  ========  ========  ========
registers and clock gates  2.935     1.703     1.701
clock buffers              1.799     1.508     1.522
repair buffers             0.601               0.595
hold buffers               0.019               0.015
port and load buffers      0.153               0.130
other logic                0.457               0.449
top's own power            5.964     4.45      4.412
=========================  ========  ========  ========

The estimate's register and clock buffer figures are release 1.2's less the
gated registers' clock-pin power at their duty (1.251 mW) plus the 20 gates'
own (0.019 mW), and less the clock buffers that drive only gated registers
(0.291 mW). ``checks/power_groups.py``'s grouping of the gated registers,
read on both reports, gives the figures below. The clock duty is each
group's mean clock edge rate on the workload against ``clk``.

=======================  =========  ========  ========  ====
Group                    Registers  1.2 (mW)  1.3 (mW)  Duty
=======================  =========  ========  ========  ====
feeder word, 8 tiles     384        0.498     0.145     0.246
feeder halo              36         0.046     0.013     0.246
write data               420        0.548     0.167     0.246
replay word, 8 tiles     384        0.499     0.158     0.246
halo delay and exchange  180        0.227     0.081     0.321
total                    1,404      1.818     0.564
=======================  =========  ========  ========  ====

The duty is the estimate's, 0.246 at 13 edges a crossing and 0.321 at 17,
for 223 crossings in 11,884 edges of the workload. The gates' own power was
estimated at 0.019 mW and is part of the first row.

5. Timing
=========

Sign-off's and the project's timing of the release is listed below in ps.
Setup is at SS and hold at FF unless a corner is named.

============================  ==============  ==============  ==============
Level                         Setup, func     Hold, func      Setup, shift
============================  ==============  ==============  ==============
tile, alone                   +44.4           +10.6           +4,724.4
block, tiles by their views   +20.7           +2.5 (TT +4.7,  +4,478.4
                                              SS +10.2)
block, flat                   +8.3            +8.8            +4,478.1
============================  ==============  ==============  ==============

The worst flat setup path runs from tile 7's scan chain into
``scan_out[38]`` in mode ``func``. The enable pins of the new gates had the
setup and hold slack below in flat timing (``build/checks/final/flat_func_SS.gates.tsv``
and ``_FF``).

===================  ==================  =================
Gates                Setup at SS         Hold at FF
===================  ==================  =================
feeder word, 8       +50.1 to +107.1     +153.1 and more
replay word, 8       +158.6 to +331.2
write data, 2        +187.5, +341.4
halo, 2              +190.1, +319.3
===================  ==================  =================

The mean late clock arrival of each register group, timed flat, is listed
below in ps with release 1.2's.

=======================  =========  =========  =========  =========
Group                    1.2, SS    1.3, SS    1.2, FF    1.3, FF
=======================  =========  =========  =========  =========
tile clock pins          247.2      257.8      147.1      153.2
tile registers           442.6      453.1      259.9      266.0
feeder                   419.0      395.4      251.1      230.0
replay                   419.9      403.5      251.6      234.0
median                   424.6      418.7      246.9      242.7
merge                    422.6      409.2      245.4      240.2
sums                     418.3      401.8      247.3      237.4
results                  420.3      395.1      243.8      230.6
schedule                 413.3      393.4      242.8      232.0
ring, top                434.0      382.9      262.1      224.7
ring, tiles              483.3      402.4      298.3      256.6
=======================  =========  =========  =========  =========

Routed, the top's ``clk`` registers are reached 34 to 58 ps before the
tiles' registers at SS, against the 20 ps that the flow aims at in its
placed estimate, and 23 to 29 ps before them in release 1.2. The tile models
agreed with flat timing within 8.5 ps at SS, 5.8 ps at TT and 3.8 ps at FF,
and the block's models with the routed block within 5.5, 5.8 and 4.7 ps.
The block models' port arcs moved from release 1.2 by up to 515.2 ps at SS,
on ``ring_dout``, and the setup arcs of ``in_valid`` and ``in_first`` by up
to 48.9 ps (*Cliffside-CTP integration notes*, section 5.6).

6. Hold buffers
===============

The top's hold buffers, classed by ``make check-hold-buffers`` by their
worst hold path at FF on sign-off's netlist and parasitics, are listed below.

=========================================  =======  =======
Class                                      1.2      1.3
=========================================  =======  =======
block inputs into the feeder               616      394
tile pins into the median, sums and merge  43       42
register into SRAM pin                     1        10
register to register inside the top        43       156
scan input port into its first flop        9        11
scan hop along a chain                     104      51
ring                                       12       18
total                                      828      682
=========================================  =======  =======

The hold repair after routing placed 172 of the 394 on the block inputs. The
registers between the new gates, such as the feeder words into the write
data, account for most of the rise between registers of the top.

7. Testbench and function
=========================

``tb/ctp_tb.sv`` changed in two places against release 1.2 (``git diff cc7b6ba
-- tb/ctp_tb.sv``): ``GATE_KINDS`` rose from 31 to 37 and ``GATE_SHIFT``
from 30 to 36, rows 30 to 35 of the gate table were added, and the window
of crossings in flight takes ``serial_e0[serial] <= edge_number`` in place
of ``<``.

.. code-block:: text

   30 : u_feeder.g_tile[#].u_word_gate  FOR_EACH_TILE  first 0   last 12
   31 : u_replay.u_west_write_gate      IN_TOP         first 1   last 13
   32 : u_replay.u_east_write_gate      IN_TOP         first 1   last 13
   33 : u_replay.g_tile[#].u_word_gate  FOR_EACH_TILE  first 26  last 38
   34 : u_replay.u_west_halo_gate       IN_TOP         first 26  last 42
   35 : u_replay.u_east_halo_gate       IN_TOP         first 26  last 42

On the old RTL the new bench fails every probe run with the 20 new gates not
found, and with the old window the new RTL fails every probe run on the
feeder word gates. Each new gate was then tried in a scratch copy with its
enable held at 1 and at 0 (one tile's gate for a gate a tile).

=====================  ==========================================  ===========================
Gate                   Enable at 1, probes                         Enable at 0, testbench
=====================  ==========================================  ===========================
feeder word            11 of 11 runs fail, gate open at edge 24    11 of 11 runs fail
west write             11 of 11 runs fail                          11 of 11 runs fail
east write             11 of 11 runs fail                          11 of 11 runs fail
replay word            11 of 11 runs fail                          11 of 11 runs fail
west halo              11 of 11 runs fail                          9 of 11 runs fail
east halo              11 of 11 runs fail                          11 of 11 runs fail
=====================  ==========================================  ===========================

Coverage stays at 100% of lines and branches. The top's mutants caught are
29 of 30 and 16 of 20 of control. The new survivor, 97, holds the feeder
word gates' enable open, and the probes fail on it in all 11 runs.

A sequential equivalence of the block's 1.3 RTL against release 1.2's at
the block ports, with ``scan_en`` at 0, was tried with Yosys and
SymbiYosys in a scratch folder and was not decided, so it is not part of
``make signoff``. Each tile takes ``tw_et``, ``rp_et`` and its exchange
inputs only behind its own gates, which open with ``tw_valid``,
``rp_valid``, the tower valid flag or the reset. With the tiles cut out and
resets at any time, the check failed in about a minute on a core reset that
comes while ``in_valid`` is high outside a crossing. Release 1.2 loads that
word into ``tw_et``, release 1.3's closed word gate does not, and tile 0
takes the value in reset, so the tiles' registers differ between the
releases for a few cycles until the next crossing overwrites them. Deciding
that case needs the tiles and the SRAMs on both sides, which did not fit.
With the core reset only at power-up, a PDR proof showed that the SRAM and
tile controls are equal at every edge, the write data at every write, and
``tw_et``, ``rp_et`` and the exchange words at every edge at which a tile
takes them (11 min 40 s and 19 min 12 s in two parts, with the clock gate
modelled as its latch and the SRAMs' read data free and shared). A
side-by-side simulation of both RTLs with 58 resets over 8 seeds found no
difference at the block ports, and tile 0's registers matched again 6 to 10
cycles after each reset. Neither is a decision of the claim.

8. Other runs
=============

``make release`` of commit cc7b6ba (release 1.2) in a fresh clone after the
change passed in 26 min 49 s (MAKE RELEASE PASS, 29 checks at the tile and 31
at the block). Its block's LEF, Liberty views, netlist, constraints and pin
order equal those of release 1.2's release run byte for byte, and its
parasitics apart from their date. CI, ``.ci/run`` in a clean clone of commit
8102090 with an empty HOME, passed 14 checks in 15 min 36 s, beside the ``make
signoff`` of section 1.

9. New checks seen to fail
==========================

Each new check was run once on a bad input. ``make check-abstract`` stopped
on a copy of the block's LEF with one byte changed (``SIZE 398.736`` to
``498.736``, differing at byte 200) and on a pin order with one side
changed. The comparison of the tile sources with release 1.2's commit
stopped, naming ``flow/eco/find_patch.py``, when that file differed in the
export. ``checks/power_groups.py`` exited 1 on a copy of the power report
with one corrupted line, naming the line, and on a missing netlist. Run on
release 1.3's report, it stops too (``no fit of clock energy for
SDFHx3_ASAP7_75t_L``), because one gated register's cell has too few
registers of its kind for the script's energy fit, so the figures of
section 4 by group were read with its grouping of the registers alone. The
script serves the estimate on an ungated layout as it stands.

10. Not checked
===============

The top's own power is that of the sign-off workload alone. The figures of
section 4 per group were read from sign-off's power report by a grouping
script, not by sign-off. The stuck enables were tried on the RTL only.
