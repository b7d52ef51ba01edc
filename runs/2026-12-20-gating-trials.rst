.. ============================================================================
.. 2026-12-20-gating-trials.rst : trial layouts of the release 1.3 top
.. ============================================================================

=================================
Trial layouts of the 1.3 top
=================================

1. Run
======

Release 1.3 gates the clocks of the top's feeder and replay registers
(commit 480a49c) and lays the top out again on release 1.1's ECO tile. Five
trials (A to E) laid out the newly synthesized top with release 1.2's flow
and the changes listed below. A, B and C ran through make in the working
build, D and E on copies of the working tree in a scratch folder with the
flow's stages called directly, all on 8 threads. Hold buffers were counted
by class on each trial's global routes, where the flow's hold repair puts
them. Sign-off's slack, power, placement and electrical checks were run
alone (``signoff run --only``) on B and D. Trial D became the top's flow of
release 1.3 (commit 80eec31). The run table holds a row for each of B and D.

2. Trials
=========

The trials are listed below in the order in which they ran. Hold buffers are
those on the global routes, the few of the repairs at placement and after
the tree included, and for D with the 172 delay cells of the repair after
routing. Setup is sign-off's worst slack at SS and hold its worst at FF.

=====  ========================================================  =======  ======  ======  ========
Trial  Change                                                    Hold     Setup   Hold    Decision
                                                                 buffers  (ps)    (ps)
=====  ========================================================  =======  ======  ======  ========
A      release 1.2's flow on the gated netlist                   1,097                    dropped
B      a pad never passes its target                             510      +20.7   -8.6    kept
C      B with the tower inputs' minimum delay 25 ps below        2,327                    dropped
       sign-off's in the flow
D      B with the registers aimed 20 ps ahead of the tiles'      682      +20.7   +2.5    taken
       registers, a fine pad step, and the hold repair after
       routing
E      D with the tower inputs' minimum delay 15 ps below        1,102                    dropped
       sign-off's in the flow
=====  ========================================================  =======  ======  ======  ========

Trial A kept release 1.2's flow. The tree builder left the top's registers
at 390.5 ps at SS in the placed estimate, 25 ps short of the tiles'
registers (tile pins 234.6 ps and a tile insertion of 180.2 ps), and one
``BUFx4`` pad brought them to 427.4 ps, 12 ps past. On the global routes the
registers then read 498.6 ps at SS, against 459.5 ps in release 1.2 at the
same stage, while the tile pins read 262.9 ps in both. The tile outputs into
the median, merge and sums took 549 hold buffers, against 43 in release 1.2,
and the feeder's inputs 344. The counts by class are listed below.

==============================  =====  ====  =====  ====  ====
Class on the global routes      A      B     C      D     E
==============================  =====  ====  =====  ====  ====
into the feeder                 344    223   1,223  223   820
tile outputs into the median,   549    110   981    110   103
merge and sums
into the replay and results     118    98    36     98    44
scan hops and scan inputs       60     57    58     57    100
other                           26     22    29     22    35
total                           1,097  510   2,327  510   1,102
==============================  =====  ====  =====  ====  ====

The pad rule of release 1.2 took a pad where it landed closer to the target
than the shortfall, even past it. Trial B took a pad only where it stays at
or below its target, so the registers stayed at 389.8 ps, 30 ps ahead of the
tiles' registers, and the tile outputs took 110 hold buffers. Routed and
timed by sign-off, B met setup (+20.7 ps at SS) but missed hold on the tower
inputs into the feeder: 153 endpoints at FF by up to 8.6 ps, 37 at SS by up
to 8.2 ps and 146 at TT by up to 6.7 ps. The cause lies in the word gates.
The inputs' minimum delay counts from the register nearest the mean clock
arrival. On the global routes the feeder registers were reached 20 ps before
that mean at FF, and once extracted 3.5 ps after it, because the estimate
overstates the long wires of the upper tree more than the short ones below
each gate. Sign-off's hold of the tower inputs read 15.6 ps worse than the
flow's estimate in the middle and 44.3 ps worse at worst, against 4.3 and
18.0 ps in release 1.2, where the feeder registers hung on the upper tree.

Trials C and E tried a margin on the tower inputs in the flow, 25 and 15 ps.
Each changed the placement's timing enough that the tree builder left the
top's registers later (449.3 and 404.5 ps at SS placed), and most tower
inputs read too well by less than the margin, so nearly all of them were
padded: 1,223 and 820 hold buffers into the feeder. C also padded its trunk
to the late registers and gave 981 buffers to the tile outputs. Neither was
routed to sign-off.

Trial D kept B's layout and added a hold repair after detailed routing. The
routed top is extracted as the flow's final report extracts it, whose hold
read within 1.1 ps of sign-off's in the middle on B, and each pin under 1 ps
of hold slack at FF or SS gets a delay cell on the nearest fillers. On B's
layout it placed 172 cells on 172 tower input pins of the feeder, and
routed 344 nets again in 11 s. Sign-off's hold was then +2.5 ps at FF,
+4.7 ps at TT and +10.2 ps at SS, with setup unchanged. D also aims the
top's registers 20 ps ahead of the tiles' registers and adds a ``BUFx2``
step after the ``BUFx4`` pads. On this placement neither changed a cell,
since the registers were already 30 ps ahead.

3. Figures
==========

Sign-off's figures of B and D are listed below (``--only
slack,power,placement,electrical``). The tiles' power in these runs came
from their Liberty views, without the tile's own power run, so the top's
own power is the block's power less the macros'.

==============================  =========  =========
Figure                          B          D
==============================  =========  =========
placed cells                    24,229     24,401
cell area (um2)                 3,760.9    3,771.0
top's own power at TT (mW)      4.409      4.412
clock power (mW)                1.563      1.563
setup at SS (ps)                +20.7      +20.7
hold at FF, TT, SS (ps)         -8.6,      +2.5,
                                -6.7,      +4.7,
                                -8.2       +10.2
==============================  =========  =========

The feeder gates' enable pins had +85.4 to +142.3 ps of setup slack at SS in
sign-off's timing of B, against the 71 ps setup of the gate's enable pin,
and the replay gates' +159.0 ps and more. The flow, at its tower input
budget of 455 ps, read +12.6 to +65.3 ps on B's global routes.

4. Not checked
==============

No trial was run through the whole sign-off, the probes or flat timing.
Those ran on the taken flow in run 2026-12-20-gating. Trials A, C and E
were judged on their global routes alone. The class split is by the first
register or tile pin behind each hold buffer on the global routes, not by
sign-off's worst path as ``make check-hold-buffers`` classes them.
