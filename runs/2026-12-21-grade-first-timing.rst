.. ============================================================================
.. 2026-12-21-grade-first-timing.rst : release 1.5 timed at 950 ps
.. ============================================================================

=====================================================
Grade 950 ps: first timing of release 1.5
=====================================================

1. Run
======

The 950 ps grade starts from release 1.5's layout, timed at a ``clk``
period of 950 ps before either level is laid out again. ``make
first-timing`` reads the sign-off netlists, databases and parasitics of both
levels, the routed databases of the spare tile and the 1.5 block (for wire
lengths) and the tile's SS and FF views. It writes only into
``build/grade/first_timing``. Each level's constraints keep release 1.5's
budgets with the period changed (``constraints/ctp_950.func.sdc`` for the
block, a copy of the tile's made by the rule). Ports count from the mean
clock arrival of the built tree. Six sessions ran, each at SS for setup and
at FF for hold: flat (both netlists), the tile alone, and the block with the
tile's views. A slack at 998 ps is the slack at 950 ps plus 48 ps.

The tile alone and the block with the views are timed in the timer that
sign-off runs, on sign-off's own databases, and flat timing in the layout's
timer, as in the project's flat timing check (section 4). The figures below
are those of ``make first-timing`` after that change, on the build tree of
``make signoff`` of commit 3ad407f. The first run of this record, with
every session in the layout's timer, is given beside them.

==========================  ===================  =====================  ===================
Session, setup at SS        Release 1.5, 998 ps  This run, 950 (998)    First run, 950 (998)
==========================  ===================  =====================  ===================
tile alone                  +44.4                -3.6 (+44.4)           -3.9 (+44.1)
block with the tile views   +20.7                -27.3 (+20.7)          -74.1 (-26.1)
flat                        +8.4                 -39.6 (+8.4)           -39.6 (+8.4)
==========================  ===================  =====================  ===================

The tile and block figures of release 1.5 are sign-off's, the flat figure is
the project's flat timing check. Each session now agrees with them at
998 ps.

2. Failing endpoints by class
=============================

Every endpoint below 0 ps at 950 ps is listed in
``<session>_SS.paths.tsv`` with its wire length, the sum of the routed
lengths of the nets on its data path (tile nets from the tile's database,
top nets from the block's). ``flow/grade/path_classes.py`` sorts them as
listed below, in ps and um. With the views, the wire counts the top's nets
alone.

=============  ====================  =====  ======  ======  =====  ========================================
Session        Class                 Count  at 998  at 950  Wire   Measure
=============  ====================  =====  ======  ======  =====  ========================================
flat           tile internal            88   +44.1    -3.9   32.4  threshold-voltage swap and placement in
                                                                   the tile
flat           scan outputs              1    +8.4   -39.6  390.8  stitch order with each chain's last flop
                                                                   beside the tile's ``scan_out`` pin, top
                                                                   repeaters, upper layers and a wider wire
                                                                   to the west edge
flat           clock gate enables        6   +22.9   -25.1  498.9  feeder registers and gates placed near
                                                                   the input pins, upsizing and repeaters in
                                                                   the top
flat           top internal             60   +16.3   -31.7   48.2  top repeaters and upsizing
tile           tile internal            11   +44.4    -3.6   32.4  as flat
views          scan outputs              1   +23.4   -24.6  381.5  as flat
views          clock gate enables        5   +30.9   -17.1  498.9  as flat
views          top internal             58   +20.7   -27.3  306.6  as flat
=============  ====================  =====  ======  ======  =====  ========================================

No endpoint falls in the classes of tile ports, block inputs, block outputs
or crossings between tiles. The worst paths are listed below.

==============  ==================================================================================
Class           Worst path at 950 ps
==============  ==================================================================================
tile internal   ``u_pass_one.g_tower[1].u_calibrate.raw_q[2]`` to ``calibrated[0]`` (tile 0 in
                flat timing)
scan outputs    ``u_tile7/u_pass_two.replay_raw[14]`` to ``scan_out[38]``
clock gate      ``u_merge.g_list[2].entry[0]`` to ``u_merge.g_list[0].u_list_gate.u_icg/ENA``
enables
top internal    ``u_median.g_tile[5].tile_value[51]`` to ``u_median.alive[13]``
==============  ==================================================================================

The worst clock gate enable is the merge list gate's, not a feeder word
gate's, so its measure is repeaters and upsizing in the north strip. The
top's own register paths in the median and sums (60 endpoints) form a class
of their own.

The worst top internal path with the views is
``u_sums.low_x[7]`` to ``u_sums.low_upper_x[18]``. Flat timing reads the
top's own paths up to 8 ps worse than the views session, because the
layout's timer gives some complex cells a slower arc than sign-off's timer
does (section 4). Its classes and measures are kept as they are.

Hold does not depend on the period. At FF no endpoint is below 0 ps: flat
+8.8 ps, tile +10.6 ps, block with the views +3.3 ps.

3. Tile port budgets
====================

``flow/grade/tile_budgets.py`` derives the tile's budgets from the flat
session at SS. The top's part of an input is its late arrival at the tile's
port buffer less the mean late clock arrival at that tile's registers. The
top's part of an output is the period less 30 ps and the path's slack, less
the tile's own part from its mean clock arrival to the driver of the port
net. Between neighbours it is the channel delay from driver to port buffer
plus the sender's mean arrival less the receiver's, and the rest of 920 ps
is split evenly. Each budget is the worst of the 8 tiles and every bit of
one port, rounded up to 5 ps, and the tile keeps 920 ps less it. The
budgets below are those of the grade's tile constraints.

==============  ====  ========================  ========  ======  ==========  ===========
Ports           Dir   Worst pin                 Top part  Budget  Tile share  Release 1.5
==============  ====  ========================  ========  ======  ==========  ===========
``tw_valid``    in    ``u_tile0/tw_valid``         176.1     180         740          300
``tw_first``    in    ``u_tile1/tw_first``         150.1     155         765          300
``tw_et``       in    ``u_tile7/tw_et[35]``        177.4     180         740          300
``cfg_apply``   in    ``u_tile3/cfg_apply``        155.9     160         760          300
``rp_valid``    in    ``u_tile7/rp_valid``         156.8     160         760          400
``rp_first``    in    ``u_tile1/rp_first``         156.5     160         760          400
``rp_et``       in    ``u_tile3/rp_et[14]``        401.3     405         515          400
``rst_n``       in    ``u_tile0/rst_n``            347.4     350         570          400
``rho``         in    ``u_tile7/rho[0]``           570.9     575         345          550
``scan_in``     in    ``u_tile7/scan_in[3]``       647.6     650         270          400
``rgn_valid``   out   ``u_tile6/rgn_valid``        631.5     635         285          550
``rgn_sum``     out   ``u_tile6/rgn_sum[64]``      423.2     425         495          550
``row_valid``   out   ``u_tile7/row_valid``        363.8     365         555          550
``row_sum``     out   ``u_tile7/row_sum[0]``       256.2     260         660          550
``cl_valid``    out   ``u_tile3/cl_valid``         707.0     710         210          550
``cl_data``     out   ``u_tile1/cl_data[0]``       366.6     370         550          550
``ex_*``        both  ``u_tile5/ex_e_in[2]``         2.7     465         455          600
``scan_out``    out   ``u_tile7/scan_out[3]``      771.7     775         145          450
==============  ====  ========================  ========  ======  ==========  ===========

The first derivation took the worst of each of release 1.5's eight port
groups, so every north output had the 210 ps of ``cl_valid``. That grew
the grade tile past its area in the first trials
(run 2026-12-21-grade-trials), and the budgets are now derived
port by port. ``scan_en`` is held at 0 in mode ``func`` and has no timed
path, so it keeps release 1.5's 400 ps.

The tile's own part at ``u_tile7/scan_out[3]`` is 188.0 ps, 43 ps over the
145 ps left, which is the flat miss of section 2. The other shares were
not compared with the tile's own parts pin by pin. The signs were traced by
hand in
``flat_SS.budget.rpt``. On ``scan_out[38]`` the repeaters take 254.3 ps from
the tile pin to the port, the output delay 450 ps, and tile 7's registers
are clocked 67.4 ps after the block's reference register (453.7 against
381.3 ps, less 4.9 ps of reconvergence credit), so the top's part is
771.7 ps. On ``u_tile7/rho[0]`` the median register is clocked at 390.1 ps
and its word reaches the port buffer at 1,024.5 ps, 570.9 ps after tile
7's mean arrival of 453.7 ps. The exchange pins at the row ends face the
top's halo registers, and their worst part is 116.9 ps
(``u_tile7/ex_e_in[2]``), within the 465 ps of the exchange ports.

4. Sessions against sign-off
============================

In the first run, the block with the views read ``scan_out[38]`` at
-26.1 ps at 998 ps, where sign-off's block timing of release 1.5 read
+23.4 ps. The session's script and log were compared with sign-off's for
the same block. The views and corners read, the parasitics of the clock
nets (both annotate the same SPEF), clock propagation and the arrival at
the tile's clock pin (258.0 ps at SS in both) were the same, and both
sessions took the same reference register for the port budgets,
``u_replay.g_tile[6].tile_word[36]``. The difference was in the timers.
For the setup check of an output whose delay is given with a reference
pin, the layout's timer takes the reference register's early clock
arrival, with the early derate and a reconvergence credit (349.5 ps and
4.9 ps), and sign-off's timer takes its late arrival with no credit
(403.8 ps). Sign-off's report reads as below.

.. code-block:: text

   Startpoint: u_tile7 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[38] (output port clocked by clk)
                       0.0190    0.0011    1.4018 ^ u_replay.g_tile[6].tile_word[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.3718   clock uncertainty
                                 0.0000    1.3718   clock reconvergence pessimism
                                -0.4500    0.9218   output external delay
                                           0.0234   slack (MET)

That is 54.3 ps less 4.9 ps of credit, the 49.4 ps between the two slacks.
A smaller difference came from the netlist that the sessions read. Without
sign-off's database, in which the SRAMs and the tiles are blocks that the
SDC's mean clock arrival leaves out, the session picked another reference
register at FF (``u_merge.clusters[125]``, early at 205.8 ps, against
sign-off's ``u_sums.cy[54]`` at 206.5 ps), so the block's hold read 0.7 ps
less (+2.6 against +3.3 ps). The layout's timer also gave the tile alone 0.3 ps
less than sign-off, and some complex cells a slower arc: on
``u_median.alive[13]`` an ``OA331x1`` took 65.3 ps against 59.8 ps.

The tile alone and the block with the views now run in the timer that
sign-off runs, each on sign-off's database of its level, so that the
SRAMs and the tiles are blocks as at sign-off. Their figures equal
sign-off's at 998 ps, as listed below in ps.

==========================  =========  ===========  ==========
Check at 998 ps             Sign-off   First run    This run
==========================  =========  ===========  ==========
tile setup at SS            +44.4      +44.1        +44.4
tile hold at FF             +10.6      +10.6        +10.6
block setup at SS           +20.7      -26.1        +20.7
block ``scan_out[38]``      +23.4      -26.1        +23.4
block hold at FF            +3.3       +2.6         +3.3
==========================  =========  ===========  ==========

Flat timing stays in the layout's timer, so that it agrees with the
project's flat timing check (+8.4 ps at SS and +8.8 ps at FF for release
1.5, the same in both runs), which has no sign-off reading to agree with.
Its output checks therefore count from the reference register's early
arrival. Its reference register at SS,
``u_median.g_tile[5].tile_value[77]``, is reached at 381.3 ps early and
438.5 ps late (``flat_SS.budget.rpt``). The tile budgets of section 3 come
from that session, so the top's part of each output is 52.3 ps (57.2 ps
less 4.9 ps of credit) more than sign-off's timer would give on the same
path, and the tile shares of the grade's outputs are that much tighter than
they need be. They were not derived again, since the grade's tile met
them.

5. Not checked
==============

- Ring ports, ``scan_in[0]``, ``scan_out[0]`` and mode ``shift`` were not
  timed or derived, and keep release 1.5's budgets.
- Every session reads one SPEF at each corner, and the three corners'
  SPEF files of each level are identical.
- The sessions read the platform's Liberty files. Sign-off reads its own
  copies of the sequential cells, whose clock gate arcs have no condition
  on the enable. The tile and block figures agree with sign-off's all the
  same, so that difference was not followed further.
- The project's flat timing check and the other project sessions in the
  layout's timer (the hold buffer table, the block models) were not moved
  to sign-off's timer, and read output ports and some complex cells more
  pessimistically than sign-off would.
