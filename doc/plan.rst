.. ============================================================================
.. plan.rst : Cliffside-CTP specification
.. ============================================================================

==========================================
Cliffside-CTP cluster and sum processor
==========================================

1. Design
=========

Cliffside-CTP is the trigger core of one of six chips. It receives a 24 x 24
tower region (η rings 0 to 23, φ rows 0 to 23) with a one-tower halo, finds
clusters of calorimeter energy and forms the energy sums. A bunch crossing
arrives every 25 cycles of the 998 ps core clock (25 times the 40.08 MHz bunch
clock), and the block accepts one crossing per 25 cycles without dead time.

The block is built on ASAP7 as eight identical hardened tiles (level
``ctp_tile``, instances ``u_tile0`` to ``u_tile7``) in one west-to-east row,
and the top level (level ``ctp``). The top holds the feeder, the four replay
SRAMs, the median, the replay, the merge, the sums and the configuration
handshake. Tile t (0 to 7) owns η rings 3t, 3t+1 and 3t+2.

The number of clusters that a tile keeps, ``CLUSTERS_PER_TILE`` (K), is 6. It
is a parameter of ``ctp_pkg`` with an accepted range of 3 to 6, and it is set
to the value that brings a tile nearest its estimate of 22,000 cells. At the
first synthesis (run 2026-12-19-size) a tile had 7,380 cells at K = 3, 7,415 at
K = 4 and 7,850 at K = 6, so K = 6 is used and the tile stays near a third of
the estimate. The top had 16,980 cells against its estimate of 17,000. The
estimate assumed a six-input sorting network in each tile, which 6.4 shows is
not needed.

The processing is based on the sliding-window cluster finder and the energy
sums of the *Level-1 Global Calorimeter Trigger design*, and on the rank
sorting with position of the *CMS trigger TDR, CSC track finder* (sorter
section).

This specification describes release 1.2, which has the function of release
1.1. Release 1.1 was made as an ECO on the routed tile of release 1.0
(section 16), and differs from release 1.0 only in the seed threshold of 6.3.
Release 1.2 lays the top out again from the same netlist on release 1.1's
tile, to recover power and area (section 17). Releases 1.3 and 1.4 keep that
function (sections 18 and 19). Release 1.5 changes it in metal alone, so that
a crossing with the input error flag reports no cluster (3.1, 8 and
section 20). Release 1.6 is a second speed grade of release 1.5's function,
both levels laid out again with ``clk`` at 950 ps (section 21), while
release 1.5 stays the 998 ps product.

2. Conventions
==============

Cycles are counted in rising edges of ``clk``. Edge 0 of a crossing is the
edge at which the block samples ``in_valid`` and ``in_first`` high for its
word 0. Edge n is the n-th rising edge after edge 0. A signal is said to be
"at edge n" when the receiving register samples it at that edge.

Towers are addressed as (η, φ). Position is ``24φ + η`` and orders clusters
of equal ET. Rows -1 and 24 and rings -1 and 24 are the halo.

3. Input word
=============

A crossing is 13 words on 13 consecutive edges (0 to 12). Word k carries φ
row 2k-1 as its low row (h = 0) and row 2k as its high row (h = 1), so word
0 holds halo row -1 and word 12 halo row 24. The φ halo rows come from the
chips that share these η rings and arrive raw. The η halo (rings -1 and 24)
arrives calibrated.

The input ports are listed below.

=============  =====  ===========================================================
Port           Bits   Content
=============  =====  ===========================================================
``in_valid``   1      a word is present
``in_first``   1      word 0 of a crossing, read only with ``in_valid``
``in_tower``   384    raw ET, 8 bits, tower (row h, ring e) at bits 8(24h+e)+7 to 8(24h+e)
``in_halo``    36     calibrated ET, 9 bits: ring -1 low row at 8:0, ring 24 low row at 17:9, ring -1 high row at 26:18, ring 24 high row at 35:27
=============  =====  ===========================================================

3.1 Crossing timing and input errors
------------------------------------

An ``in_first`` with ``in_valid`` starts a crossing when the core is out of
reset and no crossing has started within the previous 24 edges. Words 1 to
12 of the crossing are taken at edges 1 to 12 whatever ``in_first`` shows.
Edges 13 to 24 of a crossing are its idle slot. A new crossing may start at
edge 25 or at any later edge.

The input error flag of a crossing is set by any of the cases below. The
flag appears in result word 0 of that crossing, and the crossing reports no
cluster (section 8). Releases 1.0 to 1.4 reported the clusters of a flagged
crossing as valid.

=====  ========================================  ==============================
Case   Condition                                 Handling
=====  ========================================  ==============================
E1     ``in_valid`` low at edge k, 1 <= k <= 12   word k is taken as all zero
E2     ``in_first`` high with ``in_valid`` at    the word is taken as word k
       edge k, 1 <= k <= 12
E3     ``in_valid`` high at an edge 13 to 24     the word is ignored
=====  ========================================  ==============================

``in_valid`` high with no crossing in progress and without ``in_first`` is
ignored and flags nothing.

4. Pass one (tile)
==================

4.1 Calibration
---------------

Each η ring has eight 8-bit gains, one for each bin b = raw[7:5]. The
calibrated ET of a tower is

    c = min(511, floor(raw x gain[ring][raw[7:5]] / 64))

Each tile holds two table sets (gains and threshold), set 0 for even and set
1 for odd crossings. Both passes of crossing n read set n mod 2, where n is
the crossing count of section 8.

4.2 Region and row sums
-----------------------

Region r of tile t (r = 0 to 5) is the 3 x 4 block of rings 3t to 3t+2 and
rows 4r to 4r+3. Its sum is 13 bits (at most 6,132). The 48 regions of the
block are numbered 6t + r. The halo rows take no part.

The row sum of row φ in a tile is the sum of its three calibrated towers
(11 bits). The top adds the eight tiles' row sums into the row total R(φ),
the sum of c over rings 0 to 23 of row φ (14 bits).

5. Median and ρ (top)
=====================

m is the 24th smallest of the 48 region sums (the lower median, index 23 in
ascending order, counting equal values separately). It is found by radix-4
selection from the most significant bit in 7 cycles. The pile-up estimate is

    ρ = floor(m x 683 / 8192)

which is at most 511 and is 9 bits. ρ is broadcast to every tile.

6. Pass two (tile)
==================

6.1 Tower values
----------------

Each replayed raw tower of rows -1 to 24 is calibrated again with the
crossing's table set as in 4.1, and ρ is subtracted with a floor at zero:

    e = max(0, c - ρ)

The η halo towers arrive calibrated, and the top subtracts ρ from them in the
same way before they enter the exchange inputs of tiles 0 and 7.

6.2 Exchange
------------

Each tile sends its west column (ring 3t) to its west neighbour and its east
column (ring 3t+2) to its east neighbour, one word (two rows) a cycle. Tile 0
receives ring -1 from the top, and tile 7 ring 24. The 18-bit exchange word
holds the low row in bits 8:0 and the high row in bits 17:9.

6.3 Seeds and clusters
----------------------

A seed is a tower of rows 0 to 23 and of the tile's own rings whose e

* is greater than the 9-bit threshold of the crossing's table set,
* is greater than e at (η-1, φ-1), (η, φ-1), (η+1, φ-1) and (η-1, φ), and
* is not less than e at (η+1, φ), (η-1, φ+1), (η, φ+1) and (η+1, φ+1).

Halo towers are neighbours only. A zero tower is never a seed, because it
cannot be greater than its lower neighbours. The cluster ET is the sum of e
over the 3 x 3 towers centred on the seed (13 bits, at most 4,599).

Thresholds are strict bounds (ET above T). A threshold of 511 admits no seed,
so every tile list and every cluster slot of the results is empty, while ΣET,
Ex and Ey are unchanged. A threshold of 0 gives the same seeds as a tower
test without threshold, because a zero tower is never a seed. Release 1.0
took a tower whose e equals the threshold as a seed (section 16).

Clusters are ranked by ET, larger first. Equal ET goes to the lower position
24φ + η. Each tile keeps its K best clusters of the crossing.

6.4 Tile list
-------------

A tile takes the towers of two rows a cycle (six candidates). Two seeds are
never neighbours, because each would have to be greater than the other. Of
the six candidates, at most one seed lies in local rings 0 and 1 and at most
one in ring 2, so the tile picks these two, forms their 3 x 3 sums, orders
the pair and merges it into the running list in one cycle. An assertion holds
that no cycle has more than these two seeds. The running list is emptied at
the start of each crossing. The tile cluster entry is 21 bits, as listed
below.

=======  =====  ===================================
Bits     Field  Content
=======  =====  ===================================
12:0     ET     3 x 3 sum
14:13    η      local ring, 0 to 2
19:15    φ      row, 0 to 23
20       valid  entry holds a cluster
=======  =====  ===================================

Entry j of ``cl_data`` (j = 0 best) is bits 21j+20 to 21j. Empty entries are
zero.

7. Merge and sums (top)
=======================

7.1 Merge
---------

The merge takes the eight tile lists and selects the best eight clusters of
the 8K by the order of 6.3, one winner a cycle, by comparing the heads of the
eight lists in all 28 pairs. Positions are unique across tiles, so the order
is total.

7.2 Sums
--------

Each row φ has 12-bit two's complement coefficients Cx(φ) and Cy(φ) in Q1.10
(-2.0 to 2047/1024). The sums use pass-one ET without ρ:

    ΣET = min(65535, Σ R(φ))
    Ex  = sat18(floor(Σ R(φ) x Cx(φ) / 1024))
    Ey  = sat18(floor(Σ R(φ) x Cy(φ) / 1024))

Sums run over φ = 0 to 23. The floor rounds toward minus infinity, and
sat18 clamps to -131,072 to 131,071. The products and the sums before the
division are exact.

8. Results
==========

A result is four 64-bit words at edges L-3 to L after the crossing's edge 0,
with L = 66 for every crossing. ``res_valid`` is high with each word, and
``res_first`` with word 0.

The fields of word 0 are listed below.

=======  ===================================================
Bits     Content
=======  ===================================================
15:0     ΣET
33:16    Ex, two's complement
51:34    Ey, two's complement
52       input error flag (3.1)
63:53    crossing count
=======  ===================================================

The crossing count is the number of crossings started since the core reset
ended, before this one, modulo 2048. It also selects the SRAM bank and the
table set (its bit 0).

Words 1 to 3 hold the eight best clusters in rank order. Cluster j (j = 0
best) is bits 24j+23 to 24j of the 192-bit value {word 3, word 2, word 1}.
Each cluster is laid out as listed below, and an empty slot is zero. In a
crossing whose word 0 carries the input error flag, every slot has its valid
bit low and keeps the other fields that it would have held, so a slot of
such a crossing need not be zero.

=======  =====  ============================
Bits     Field  Content
=======  =====  ============================
12:0     ET     3 x 3 sum
17:13    η      ring, 0 to 23
22:18    φ      row, 0 to 23
23       valid  slot holds a cluster
=======  =====  ============================

9. Schedule
===========

Every step is timed from the crossing's edge 0, so the latency is the same
for every crossing and a crossing may follow the previous one by 25 edges or
more. The schedule is listed below. Of these, only the result edges
are seen at the ports.

====================================================  ========
Step                                                  Edge
====================================================  ========
word k sampled by the feeder                          k
word k sampled by the tiles (``tw_*``)                k+1
word k written to its bank, address k                 k+2
row sums of word k at the tile ports                  k+5
six region sums of each tile at its ports             18
48 region sums registered at the median               18
replay read of word k from the bank                   25+k
m found                                               25
ρ registered in the top                               27
ρ held at every tile port                             29 to 41
replay word k sampled by the tiles (``rp_*``)         27+k
exchange word k between tiles                         31+k
last 3 x 3 sums and seeds                             44
tile lists final, at the tile ports                   49
eighth winner selected                                57
result words 0 to 3                                   63 to 66
====================================================  ========

The merge ends five edges before the first result word, which leaves room
for stages that the layout adds. L stays at most 72.

Pass one of crossing n+1 runs while pass two of crossing n does, so each
tile has 12 calibration multipliers. The bank of crossing n is written at
edges 2 to 14 and read at 25 to 37, while crossing n+1 writes the other
bank. Crossing n+2 writes the bank again from edge 52, so no macro is read
and written at one edge.

The tile's own timing, counted from the edge T at which it samples a word,
is listed below. The top is built to it.

===========================================  ============================
Tile event                                   Edge
===========================================  ============================
``tw_*`` word sampled                        T
``row_valid`` and ``row_sum`` for it         T+4
``rgn_valid`` after word 12                  T+5
``rp_*`` word sampled                        U
``rho`` held for the crossing                U(0)+2 to U(12)+2
``ex_*_out`` for it, and ``ex_*_in`` taken   U+4
``cl_valid`` after word 12                   U(12)+10
===========================================  ============================

10. Memories
============

Four ``fakeram7_64x256`` macros (64 words of 256 bits, one port, no write
mask) form two banks, behind the wrapper ``ctp_sram``. Each bank is split by
bits so that each macro sits beside the tiles whose towers it holds. The
west macro holds tiles 0 to 3 (192 bits) and ring -1 (18 bits), and the
east macro holds tiles 4 to 7 and ring 24. A crossing uses addresses 0 to 12 of
its bank. The macros' Liberty view is typical only, so their timing and
power figures are estimates and carry a 10% derate.

11. Clocks, resets and modes
============================

The two clocks are asynchronous to each other. ``ring_clk`` may run slower,
with any period of 20 ns or more.

==============  ==============  =========  ===========================
Clock           Port            Period     Domain
==============  ==============  =========  ===========================
``clk``         ``clk``         0.998 ns   all processing
``ring_clk``    ``ring_clk``    20 ns      configuration ring
shift           both ports      10 ns      mode ``shift``
==============  ==============  =========  ===========================

The modes are ``func`` and ``shift`` (``scan_en`` high). Scan is full, with
chains split by clock domain and at most 1,000 flops a chain. Each tile has
five chains (chain 0 on ``ring_clk``), and the top eight of its own (chain 0
on ``ring_clk``), so the block has 48. Block chain 5t+s is chain s of tile
t, and block chain 40+j is the top's chain j.

Clock gates (``ctp_clock_gate``, the kit's ICG cell with its test enable on
``scan_en``) gate the pass-one and pass-two datapaths, the table sets and the
lists in the tiles, and the median, sums, merge, results and ring bytes in the
top. A gate is open at an edge when its gated clock rises there. Every gate
enable on ``clk`` includes the synchronized core reset, so a gated register
is clocked while the reset is asserted. Registers that must keep their value
through a reset (the table sets and the coefficients) also hold it with their
own load enable. The ring gate has no reset term, because the ring bytes are
kept through both resets. Synchronizers are behind ``ctp_sync`` (two flops).

The gates and the edges of a crossing at which each is open are listed below.
Each gate opens at the edges at which its registers take their stage of the
schedule of section 9, so the send gate, for example, opens one edge before
each result word is seen at the port. Each gate's edges span at most 25, so the
edges of two crossings never meet at one gate. The tile gates are the same in
every tile, and the top has one feeder word, replay word, median value, sums
sample and merge list gate for each tile. The feeder word gates are the only
ones that open at a crossing's edge 0, the edge at which ``in_first`` and
``in_valid`` are sampled, so their enable comes straight from those ports.

=======================  ==========================================  ================================
Gate                     Registers                                   Open at crossing edges
=======================  ==========================================  ================================
pass one input           live word                                   1 to 13
pass one select          raw towers and their gains                  2 to 14
pass one product         calibrated towers                           3 to 15
pass one row             row sums and word count                     4 to 16
pass one partial         open region sum                             5 to 17
pass one region          region sums                                 7, 9, 11, 13, 15 and 17
pass two replay          replay word                                 27 to 39
pass two select          raw towers and their gains                  28 to 40
pass two product         calibrated towers                           29 to 41
pass two tower           towers less ρ, exchange outputs             30 to 42
pass two window          window rows and word count                  31 to 43
pass two seed            seed flags and column sums                  33 to 44
pass two compact         column sums of the two seeds                34 to 45
pass two cluster         3 x 3 sums                                  35 to 46
tile sort                ordered pair of seeds                       36 to 47
tile list                running list                                37 to 48, and 49 to empty it
table set (two a tile)   set 0 or set 1                              at its loads, below
feeder word              ``tw_et`` of one tile, and the halo towers  0 to 12
                         at tiles 0 and 7
write data (west, east)  the words written beside each macro pair    1 to 13
replay word              ``rp_et`` of one tile                       26 to 38
halo (west, east)        the four halo delay stages and the          26 to 42
                         exchange outputs of one side
median value             region sums of one tile                     18 to 25
median select            selection state                             18 to 25
median product           partial products of ρ                       26
median ρ                 ρ                                           27
sums sample              row sums of one tile                        5 to 17
sums accumulate          ΣET, Ex and Ey accumulators                 8 to 21
sums hold                saturated ΣET, Ex and Ey                    22
sums coefficient         Cx and Cy                                   at its loads, below
merge list               copy of one tile's list                     49, and each of 50 to 57 at
                                                                     which its head is selected
merge pick               result clusters                             50 to 57
results summary          result word 0                               40
results send             ``res_data``                                62 to 65
ring                     the top's 96 ring bytes                     each ``ring_clk`` edge at which
                                                                     a shift is accepted
=======================  ==========================================  ================================

A set's gate opens at the edge at which the tile takes a load of that set
(12.2): edge 1 of a crossing n whose start loads set n mod 2, and the edge
after an idle load, for both sets. The coefficient gate opens at edge 1 of
the crossing that makes the first load of an update and at the edge after an
idle load, and stays closed at a second load. Exactly one merge list gate
opens at each of edges 50 to 57.

A gate is open at the edges of every crossing in flight. A crossing that a
core reset drops opens no gate after the reset. Every gate on ``clk`` is also
open at each edge at which the synchronized core reset is low, from the first
edge after ``rst_n`` falls until edge 1 after the reset ends (edges as in
the first-transfer table below), and every gate is open in mode ``shift``. At
every other edge each gate is closed. While the block is idle, with no
crossing in flight and no load, no gated register is clocked.

Both resets are asynchronous and active low at the block pins, and each is
synchronized in its own domain in the top. The core reset reaches the tiles
as a synchronous reset. The effect of each reset alone is listed below.

==================  ==============================================================
Reset               Effect
==================  ==============================================================
``rst_n``           clears the pipelines, the crossing count and the core side
                    of the handshake, and drops every crossing in flight. The
                    tables, thresholds and coefficients are kept. A handshake in
                    progress starts again when the reset ends.
``ring_rst_n``      returns the ring side of the handshake to idle (``ring_done``
                    low, request cleared). The ring bytes are kept, and a load
                    that the core still owes copies them unchanged, so
                    processing goes on with complete tables (12.2).
==================  ==============================================================

The first transfers after each reset are listed below. Edge 0 here is the
first rising edge of the domain's clock at which the reset pin is high.

===============================  =======================================================
Port                             First accepted
===============================  =======================================================
``in_first``                     at edge 2 of ``clk``
``res_*``                        no result word after the first ``clk`` edge at which
                                 ``rst_n`` is low until the result of a crossing started
                                 after the reset. A result cut short by the reset has
                                 fewer than four words and is discarded by the receiver.
``ring_shift``                   at edge 2 of ``ring_clk``, or where the core side of the
                                 handshake is busy after the reset, once it is not, at
                                 edge 5 at the latest (12.2)
``ring_update``                  at edge 2 of ``ring_clk``
===============================  =======================================================

The block outputs in reset are listed below. Inputs are not reset.

============================  ============================================================
Output                        Value
============================  ============================================================
``res_valid``, ``res_first``  low from the first ``clk`` edge at which ``rst_n`` is low
``res_data``                  no reset, and free whenever ``res_valid`` is low
``ring_done``                 low from the first ``ring_clk`` edge at which ``ring_rst_n``
                              is low. A core reset alone acts on it as 12.2 gives.
``ring_dout``                 no reset. It shows ring position 303, which neither reset
                              changes, and is unknown after power-up until 304 bytes
                              have been shifted in
``scan_out``                  the last register of its chain, in either mode
============================  ============================================================

12. Configuration ring
======================

The ring is a chain of 304 byte registers on ``ring_clk``. Position 0 is fed
by ``ring_din`` and position 303 drives ``ring_dout``. At each ``ring_clk``
edge at which a shift is accepted, position 0 takes ``ring_din`` and every
position p takes position p-1. A loader therefore sends the byte for
position 303 first.

12.1 Byte map
-------------

The ring's positions are assigned as listed below.

=================  ====================================================
Position           Content
=================  ====================================================
26t + 8r + b       tile t, local ring r (0 to 2), gain of bin b (0 to 7)
26t + 24           tile t threshold, bits 7:0
26t + 25           tile t threshold, bit 8 in bit 0 (bits 7:1 unused)
208 + 4φ           Cx(φ) bits 7:0
208 + 4φ + 1       Cx(φ) bits 11:8 in bits 3:0 (bits 7:4 unused)
208 + 4φ + 2       Cy(φ) bits 7:0
208 + 4φ + 3       Cy(φ) bits 11:8 in bits 3:0 (bits 7:4 unused)
=================  ====================================================

Tile t holds positions 26t to 26t+25 and passes them west to east. The
top's 96 bytes return along the north strip to ``ring_dout`` at the west
edge.

12.2 Update handshake
---------------------

An update is a four-phase handshake.

1. The loader shifts the 304 bytes with ``ring_shift`` high.
2. It raises ``ring_update``. The block registers it twice on ``ring_clk``
   and synchronizes the second register into ``clk``. The first register
   stops the shifts, and the second makes the request reach the core at
   least one ring cycle after the last accepted shift, even when
   ``ring_update`` rises at the edge of the last shift. A shift at the edge
   that registers ``ring_update`` is still accepted, and its byte belongs to
   the update. The second register holds the request until the core side's
   busy flag (below) answers it, so the core sees every request, however
   short, and lets it go at the ring edge after ``ring_done`` rises.
3. The core makes two loads. With traffic, it takes the request at the
   first or the second crossing (n) that starts after the ``ring_clk`` edge
   that follows the one that registered ``ring_update``. It is the second
   only where the request has not yet passed the synchronizer when the first
   starts. At the start of crossing n the core loads set n mod 2 in every
   tile and the top's coefficients from the ring, and at the start of
   crossing n+1 the other set. When the core is idle (below), it makes the
   loads that it still owes at once, without waiting for a crossing. In
   either case, every crossing that starts at or after the first load runs
   on the new tables, and every earlier one on the old tables.
4. ``ring_done`` rises after the second load. The loader lowers
   ``ring_update``. Counting the ``ring_clk`` edge that samples it low as
   edge 0, ``ring_done`` falls at ring edge 4, and a shift is accepted from
   ring edge 5 on. The ring side counts these edges itself, with the first
   request register's values at the last three edges: ``ring_done`` falls
   only at an edge at which ``ring_update`` is low and was sampled low at
   the four edges before, and only while the core side is not busy. A
   ``ring_update`` raised again in Released therefore holds ``ring_done``
   high, and the count starts again at the edge that samples it low. The
   core side has seen the request low since a few ``clk`` cycles after the
   edge that follows the rise of ``ring_done``, so it is not busy by then.

The core is idle at a ``clk`` edge when no crossing is between its edges 1
and 49, which is also the case from the end of a core reset until the first
crossing after it. At an edge at which the core is idle and no crossing
starts, a core that has seen the request and owes a load loads both sets in
every tile and the coefficients (an idle load), and the update then counts
as loaded twice. A crossing that starts while the core is idle makes the
load of step 3 instead. With the input stopped, an update therefore
completes without traffic, and the loader first samples ``ring_done`` high
at ring edge R+5, R being the ring edge that registered ``ring_update``
(*Cliffside-CTP interface*, section 5.1, step 5). Where traffic stops
after the first load, the idle load comes at edge 50 of crossing n, unless
crossing n+1 starts there.

A set is written at the start of crossing n+2 or by an idle load, so at
edge 50 of crossing n at the earliest, after crossing n's last use of it at
edge 44, and an assertion in the tile holds that order. The coefficients are
used by pass one only, until edge 24 of their crossing, and are loaded with
the first load.

A shift is ignored while either request register is high, while
``ring_done`` is high, and while the core side is busy. The core side is busy
from the edge at which it sees the request high until it sees it low and owes
no load, and a two-flop synchronizer brings that flag to ``ring_clk``. The
bytes that the core copies are therefore stable from the first load to the
last, whatever the loader or a reset does in between. The copy paths from the
ring bytes into ``clk`` registers are bounded at 5 ns.

The loader must not lower ``ring_update`` before ``ring_done`` rises. A core
that has taken a request always makes both loads. It raises ``ring_done``
only if the request is still high at the second load and has not fallen
since it was taken, and the ring side raises it only while the first request
register is high. Otherwise it returns to its Idle state without raising
``ring_done``, and a request that is high again afterwards is a new update
that loads both sets. Because shifts stay ignored until the core has made
its last load, both sets hold the same bytes.

A core reset clears the core side and drops the crossings in flight
(section 11). Its busy flag follows the request as the core sees it
through the reset, so the flag never drops for a few ``clk`` cycles while
the request is high. The core is idle from the end of the reset, so while
the request is high the core takes it again at once, by an idle load at
edge 2 after the reset or by the load of step 3 where a crossing starts at
that edge. A reset before the second load therefore restarts the update,
and ``ring_done`` rises after the second load that follows the reset. A
reset after the second load leaves the tables complete, and ``ring_done``
may then rise from the loads made before it. Loads that follow such a
reset copy the same bytes, because no shift is accepted while the first
request register or ``ring_done`` is high. A ``ring_done`` that is already
high stays high. The core sees the request low a few ``clk`` cycles after
the ring edge that follows the rise of ``ring_done``, so a reset that ends
later starts no load. One that ends earlier ends its last load, and the
busy flag falls, within 55 ``clk`` cycles of that edge (the first load at
edge 2 after the reset, and the idle load at edge 50 of a crossing that
starts there), 54.9 ns at 998 ps and 52.3 ns at 950 ps. That is before the
third ring edge after it, which is the last at which the busy flag can
still hold the earliest fall of ``ring_done``. In every case ``ring_done``
falls as step 4 gives.

A ring reset during an update lowers the request. A core that has taken it
still makes the load that it owes, at the next crossing start or idle load,
so within 50 ``clk`` edges, and does not raise ``ring_done``. Shifts stay
ignored until then, so both sets hold the update's bytes. After a ring reset,
the first shift is accepted at ring edge 2 (section 11) where the core side is
not busy, and at ring edge 5 at the latest. Since ``ring_done`` did not rise,
the loader repeats the update.

A core reset that comes while the request is already low (after a ring reset
or an early fall of ``ring_update``) and the core still owes its second load
drops that load with the crossings in flight. The two sets can then differ
until the next update, so a loader repeats the update after any reset that
cuts one.

13. Ports
=========

13.1 Block ports
----------------

The block ports are listed below. Each group's prefix is the one that the
limits use.

==========  ========================================================================  ======================
Group       Ports                                                                     Edge
==========  ========================================================================  ======================
core        ``clk``, ``rst_n``                                                        south, middle
input       ``in_valid``, ``in_first``, ``in_tower[383:0]``, ``in_halo[35:0]``        south, under each tile
results     ``res_valid``, ``res_first``, ``res_data[63:0]``                          north, middle
ring        ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``,            west
            ``ring_din[7:0]``, ``ring_dout[7:0]``, ``ring_done``
scan        ``scan_en``, ``scan_in[47:0]``, ``scan_out[47:0]``                        west
==========  ========================================================================  ======================

13.2 Tile ports
---------------

The tile ports are listed below.

==========  ===================================================================  =========
Group       Ports                                                                Edge
==========  ===================================================================  =========
live word   ``tw_valid``, ``tw_first``, ``tw_et[47:0]``                           south
replay      ``rp_valid``, ``rp_first``, ``rp_et[47:0]``                           south
median      ``rgn_valid``, ``rgn_sum[77:0]`` out, ``rho[8:0]`` in                 north
sums        ``row_valid``, ``row_sum[21:0]`` out                                  north
clusters    ``cl_valid``, ``cl_data[21K-1:0]`` out                                north
exchange    ``ex_w_in[17:0]``, ``ex_w_out[17:0]`` / ``ex_e_in[17:0]``,           west /
            ``ex_e_out[17:0]``                                                    east
ring        ``ring_din[7:0]`` / ``ring_dout[7:0]``                                west / east
control     ``clk``, ``rst_n``, ``ring_clk``, ``ring_shift``, ``cfg_apply``,      south
            ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
==========  ===================================================================  =========

``tw_et`` and ``rp_et`` hold the tile's six towers, tower (h, local ring r)
at bits 8(3h+r)+7 to 8(3h+r). ``rgn_sum`` holds region r at bits 13r+12 to
13r. ``row_sum`` holds the low row in bits 10:0 and the high row in 21:11.
``rst_n`` at the tile is the synchronous core reset. ``cfg_apply`` with ``tw_first``
loads the starting crossing's table set from the tile's ring bytes, and
``cfg_apply`` with ``tw_valid`` low (an idle load, 12.2) loads both sets.
``ring_shift`` at the tile is the block's accepted shift.

13.3 Port budgets
-----------------

A port budget is the delay outside a level after the clock edge, in mode
``func``, that the level's constraints and sign-off configuration give the
port. It counts from the mean clock arrival at the level's own registers, so
the clock tree's insertion delay does not count against it. Every minimum
delay is 0, every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
carries 10 fF. In mode ``shift`` every port of either level has 4 ns in each
direction.

The block budgets are listed below.

=====================================================  ======  ======
Ports                                                  Input   Output
=====================================================  ======  ======
``in_valid``, ``in_first``, ``in_tower``, ``in_halo``  400 ps
``res_valid``, ``res_first``, ``res_data``                     450 ps
``ring_shift``, ``ring_update``, ``ring_din``          10 ns
``ring_dout``, ``ring_done``                                   10 ns
``scan_en``, ``scan_in``                               400 ps
``scan_out``                                                   450 ps
=====================================================  ======  ======

``rst_n`` and ``ring_rst_n`` are asynchronous. Their paths from the pin to
the synchronizers are bounded at 5 ns, like the ring-to-core copy paths of
12.2.

The tile budgets follow from the top's schedule and floorplan. Every
transfer between the top and a tile, and between neighbour tiles, takes
exactly one ``clk`` cycle in the schedule of section 9. For example, the
feeder registers word k at edge k and the tile samples it at edge k+1. The
998 ps cycle less the 30 ps of setup uncertainty, 968 ps, is therefore split
at the tile pin. The budget is the part that the top spends in its own
register and in the wire between that register and the pin, and the tile
keeps the rest, from its clock to the pin for an output or from the pin to
its register for an input. The distance that sets each budget is that of the
floorplan in section 14. The tile budgets are listed below.

============================================  ===  ======  =========  ===============================================
Ports                                         Dir  Budget  Tile part  Register at the far end
============================================  ===  ======  =========  ===============================================
``tw_*``, ``cfg_apply``                       in   300 ps  668 ps     feeder, in the south strip under the tile
``rp_*``                                      in   400 ps  568 ps     replay stage, at most two tile pitches (76 um)
                                                                      away
``rho``                                       in   550 ps  418 ps     median, at the middle of the north strip, up to
                                                                      about 150 um away
``rgn_*``, ``row_*``, ``cl_*``                out  550 ps  418 ps     median, sums and merge, at the middle of the
                                                                      north strip
``ex_w_in``, ``ex_e_in``                      in   600 ps  368 ps     neighbour tile, across the channel (14.4)
``ex_w_out``, ``ex_e_out``                    out  600 ps  368 ps     neighbour tile, across the channel (14.4)
``rst_n``, ``scan_en``, ``scan_in[4:1]``      in   400 ps  568 ps     the top's core reset register, the scan ports
``scan_out[4:1]``                             out  450 ps  518 ps     the scan ports
``ring_din``, ``ring_shift``, ``scan_in[0]``  in   10 ns              west neighbour or the top, on ``ring_clk``
``ring_dout``, ``scan_out[0]``                out  10 ns              east neighbour or the top, on ``ring_clk``
============================================  ===  ======  =========  ===============================================

Between neighbour tiles each side keeps 368 ps, so the sending tile's part
and the channel wire fit inside the receiving tile's 600 ps budget with
more than 200 ps to spare. The ring budgets are half the 20 ns ring period,
as at the block's ring pins. The sign-off command does not judge whether the
budgets of the two levels match. The flat timing of section 15 does.

14. Floorplan
=============

The block is one west-to-east row of the eight tiles, with a pair of SRAMs
stacked at each end and strips of top-level cells under and over the row.
Towers enter on the south edge, results leave on the north edge, and the
ring and scan ports are on the west edge. The tile's outline follows from its
final cell area, and the block's outline from the tile's abstract and the
SRAM's size. Both outlines were fixed at the RTL freeze (15.6).

14.1 Tile outline
-----------------

The tile's core holds the final cell area of the routed tile at 58%
utilization. The cell area is that of the routed tile of run
2026-12-19-tile-route, on the RTL of the freeze, fill and tap cells aside.
Its height is 2.6 times its width, the ratio of the tile first planned for
22,000 cells (42 x 108 um). A tall tile keeps the row of eight and its SRAM
columns long and low, and a narrower one could not hold its north pins two
tracks apart (14.2). The core lies on the placement grid of 0.054 um sites
and 0.27 um rows. The frozen outline is derived as listed below.

===========  ============================================================  ====================
Quantity     Rule                                                          Value
===========  ============================================================  ====================
Cell area    final cells of the routed tile (9,144), fill and taps aside   1,424.1 um2
Core area    cell area at 58% utilization                                  2,455.3 um2
Core height  square root of 2.6 times the core area, to whole rows         296 rows, 79.920 um
Core width   core area over the height, rounded up to whole sites          569 sites, 30.726 um
Utilization  cell area over the core                                       58.0%
Margin       four rows on each side                                        1.080 um
Die          core and two margins                                          32.886 x 82.080 um
===========  ============================================================  ====================

Until the freeze the outline followed the synthesized cells, each flop counted
at the size of its scan twin (1,311.8 um2 for 7,936 cells, a core of 29.538 x
76.680 um, run 2026-12-19-tile-place). The port buffers, the scan enable tree,
the clock tree and timing repair then filled 62.9% of that core (run
2026-12-20-freeze), so the frozen outline counts the final cells instead. The
floorplan check holds the outline to the recorded cell area, and the final
tile's cells to its core, at 58% within one point. The tile places with a
target density of 0.66.

14.2 Tile pins
--------------

The tile pins are placed by interface as listed below. Words enter on the
south edge and results leave on the north edge, on M5 between the supply
straps. The exchange and ring pins are on M4 at the west and east edges, and
each east pin sits at the offset and layer of its west partner, so that
abutted tiles join by straight wires across the channel.

=====  =====  ==========================================================================  =====
Edge   Layer  Pins in order                                                               Count
=====  =====  ==========================================================================  =====
south  M5     ``tw_*``; ``rst_n``, ``cfg_apply``, ``ring_shift``, ``clk``, ``ring_clk``,  116
              ``scan_en``, ``scan_in``, ``scan_out``; ``rp_*``
north  M5     ``row_*``, ``rgn_*``, ``rho``, ``cl_*``                                     238
west   M4     ``ex_w_in`` and ``ex_w_out`` bit by bit in pairs, then ``ring_din``         44
east   M4     ``ex_e_out``, ``ex_e_in`` and ``ring_dout``, each at the offset of its      44
              west partner (``ex_w_in``, ``ex_w_out``, ``ring_din``)
=====  =====  ==========================================================================  =====

Pins on the south and north edges are spread evenly over the free M5 tracks.
An edge of the core holds 619 tracks 0.048 um apart, from 0.5 um inside each
corner. The tracks within 0.2 um of a strap pair (14.3) are left to the
supply, which leaves 532 free tracks, 2.2 for each of the 238 north pins, so
neighbouring pins always have a free track between them. On the west and east
edges the pins are every twentieth M4 track (0.96 um), centred on the edge,
and span 41.28 um of the core height.

14.3 Tile supply, layers and scan
---------------------------------

The tile's rails run on M1 and M2 along every row, 0.018 um wide with a
pitch of 0.54 um. Upright M5 straps in VDD and VSS pairs join them, each
0.12 um wide, 0.072 um apart, with a pair every 5.4 um from 1.2 um inside the
core's west edge. The six pairs are the tile's supply pins, which the top's
M6 straps cross (14.8). The tile's share of the drop limit is 1% of the
supply.

The tile routes its signals on M2 to M5 and uses M1 inside its cells and for
its rails, so it keeps to M1 to M5. Nothing in the tile uses M6 or above,
which the top keeps for its signals and straps over the tiles.

The tile has the five scan chains of section 11. Chain 0 holds the 208
``ring_clk`` flops of the 26 ring bytes, and chains 1 to 4 hold the 1,564
``clk`` flops, 391 each. The chains are stitched by location after the first
global placement, and every chain's ports are on the south edge.

14.4 Block outline
------------------

Macros and core edges lie on a grid of 0.432 um in x and 2.16 um in y. The x
step is the least common multiple of the site width (0.054 um) and the M5
pitch (0.048 um), and the y step that of the rail pair (0.54 um) and the M4
pitch (0.048 um), so tile pins fall on the top's tracks. The outline is
derived as listed below, for the frozen tile of 32.886 x 82.08 um (14.1) and
an SRAM of 33.25 x 46.8 um.

===========  ==================================================  ====================
Quantity     Rule                                                Value
===========  ==================================================  ====================
Tile pitch   tile width and a 5 um channel, rounded up in x      38.016 um
Tile row     seven pitches and one tile width                    298.998 um
End column   SRAM width and a 14 um channel, rounded up in x     47.520 um
Core width   tile row and two end columns, rounded up in x       394.416 um
SRAM stack   SRAM height and a 2.16 um gap rounded up, and SRAM  96.480 um
Row height   south strip 6.48, tile 82.08, north strip 10.8 um   99.360 um
Core height  the taller of stack and row, rounded up in y        99.360 um
Die          core and 2.16 um on each side                       398.736 x 103.680 um
===========  ==================================================  ====================

The tile row is the taller, so the north strip keeps its planned height,
and the core is 3.97 : 1 (the die 3.85 : 1). The channel between tiles is 5.130 um, within the
specification's limit of 10 um.

14.5 Strips and channels
------------------------

The top has 17,975 cells after synthesis and had 27,595 (4,087.1 um2) in
release 1.1's final layout (run 2026-12-20-handshake), with scan flops, clock
trees, hold buffers and repair. Release 1.2 aims at fewer cells (17.5). Of its
registers, 72% belong to the median, sums, merge, results and ring bytes. Rows
stop 2.7 um beside and 2.16 um above and below each macro, so the channels
between tiles hold no cells and the exchange and ring wires cross them
straight. The rows cover 5,742 um2, of which release 1.1's final cells used
71%. The south strip holds the feeder's registers under their tiles. The
channels beside the SRAMs hold the write and read registers, whose paths into
the SRAM pins need almost no hold buffers since the SRAMs are clocked ahead of
them (14.10). The north strip holds the median, sums, merge, results and ring
bytes.

14.6 Macros
-----------

Tile t is placed at R0, t pitches east of the west end column and 6.48 um
above the core edge. Each end column holds bank 0 below bank 1, centred on
the core's height. All SRAM pins are on the macro's left edge, so the west
pair is mirrored (MY) to face the row and the east pair is R0.

14.7 Block pins
---------------

The block pins are placed as listed below.

==============================================  =====  =====  ============================================================
Pins                                            Edge   Layer  Place
==============================================  =====  =====  ============================================================
``in_tower``                                    south  M5     bit 8(24h+3t+r)+b under tile t's pin ``tw_et[8(3h+r)+b]``
``in_halo``                                     south  M5     ring -1 in the west channel, ring 24 in the east, 0.48 um
                                                              apart
``clk``, ``rst_n``, ``in_valid``, ``in_first``  south  M5     middle, in the channel between tiles 3 and 4
``res_*``                                       north  M5     centred on the middle, 0.288 um apart
``ring_*``                                      west   M4     upper part, ``ring_dout`` at the north corner, 0.48 um apart
``scan_en``, ``scan_in``, ``scan_out``          west   M4     lower part, each chain's input beside its output, 0.48 um
                                                              apart
==============================================  =====  =====  ============================================================

14.8 Power grid
---------------

The block's grid is listed below. M6 straps cross the tiles' M5 supply pins,
and M5 straps cross the SRAMs' M4 supply pins.

======  =================  ==========  ==========
Layer   Use                Width (um)  Pitch (um)
======  =================  ==========  ==========
M1, M2  rails              0.018       0.54
M5      straps over cells  0.12        2.7
M5      straps over SRAMs  0.12        2.16
M6      straps             0.288       5.4
M7      straps             0.544       10.8
M8      mesh               2.0         6.48
M9      mesh               2.0         6.48
======  =================  ==========  ==========

Each rail has a supply bump every 50 um in x and y, in two rows 25 um above
and below the die's centre line, and the VSS array is half a pitch east of
the VDD array (14 VDD and 16 VSS bumps). Each 16 um pad's landing on an M9
strap of its net is a supply pin of the block and a feed point of the
sign-off drop analysis. The drop limit of 3% per rail is shared out as 1% in
a tile and 2% in the top, because the drops of the two levels add.
Sign-off's drops rest on each SRAM's estimated 4 mW, so they are estimates.

14.9 Routing layers
-------------------

The top routes signals on M2 to M7, and over the tiles on M6 and M7 only.
M8 and M9 carry the mesh alone.

14.10 Clock trees
-----------------

``clk`` enters at the middle of the south edge. The clock targets are listed
below.

===============  ================================  =======================================
Figure           Tile                              Block
===============  ================================  =======================================
Insertion delay  350 ps from the tile's clock pin  595 ps from the block pin
Skew             80 ps within the tile             100 ps across the block, tile registers
                                                   included
===============  ================================  =======================================

The top's tree is therefore built to reach every tile's clock pin at about
245 ps, the block figure less the tile's, and delays its own registers to
20 ps ahead of the tiles' registers. At both levels the clock wires are estimated at the
resistance of M5 (19 ohm/um), on which the trees run, in place of the
platform's 51 ohm/um. Because the port budgets of 13.3 count from the mean
arrival at the registers, each level's constraints are read again on the
built tree before timing repair.

The tile's tree is built by the tree builder from LVT buffers (``BUFx4``,
``BUFx8`` and ``BUFx12``) under a ``BUFx16f`` root, in clusters of at most 20
sinks and 20 um, with a skew bound of 40 ps, half the tile's limit, which
leaves the rest to routing and repair. ``ring_clk`` has a tree of its own for
the tile's ring flops.

The top's clock structure is built in the steps below.

1. The clock pins of the tiles (``clk`` and ``ring_clk``) and of the SRAMs
   are taken off their nets, because the tree builder would put them on a
   macro tree of their own, balanced apart from the registers that they
   exchange data with.
2. The tree builder builds the tree of the top's own registers of each clock
   with the tile's buffers and clusters and a skew bound of 30 ps, a third of
   the block's limit.
3. A root buffer beside the ``clk`` pin drives both that register tree and a
   trunk of placed ``BUFx12`` buffers along the south strip, just under the
   tiles' clock pins: one at the middle of the eight pins, one at the middle
   of each half and one at the middle of each pair, which drives its two
   tile pins. Every branch has the same cells and lengths, so the eight pins
   are reached together.
4. ``BUFx4`` pads ahead of the trunk bring the tile pins to the planned
   arrival at SS. Pads ahead of the register tree bring the top's registers
   to 20 ps (``CTP_TILE_LEAD``) ahead of the tiles' registers, that is of
   the tile pins' arrival plus the tile's insertion from its slow view.
   Where the register tree alone is later, the trunk is padded instead, to
   the same lead. A pad never passes its target, and a ``BUFx2`` step
   follows the ``BUFx4`` steps.
5. Each SRAM clock pin gets a buffer of its own beside it, of the cell of
   the nearest ungated leaf buffer of the register tree. It is fed from the
   lowest net above that leaf from which the SRAM is clocked at least 60 ps
   (``CTP_SRAM_LEAD``) ahead of the mean arrival at the top's registers, at
   SS in the flow's estimate, and ``BUFx4`` pads ahead of it bring it to that
   time. The lead is about 36 ps at FF. A buffer of its own keeps the
   macro's pin and wire off the register leaves, whose edges they had slowed
   to 88.5 ps at TT on a shared leaf (run 2026-12-20-top-route).
6. ``ring_clk`` enters at the west edge. A root buffer and two repeaters
   bring it along the south strip to the middle of the row, where a trunk
   like the core clock's drives the tiles' ring clock pins. The root also
   drives the tree of the top's ring registers. The flow aims the tiles'
   ring registers 20 ps ahead of the top's in its estimate, because the
   ring inputs of tile 0 come straight from the block pins and their hold
   at FF was 3.5 ps short with both sides even (run 2026-12-20-top-route),
   while at 20 ns the ring has setup to spare. Routed, the tiles' ring
   registers trail the top's by about 50 ps at SS, in release 1.1 (447.1
   against 396.6 ps) as in release 1.2 (483.3 against 434.0 ps, run
   2026-12-20-recovery), and the ring's hold is met at every corner. The
   grade's top, whose routed ring registers came out about 40 ps before
   the tiles' at FF, takes a stage after detailed routing that pads its
   ring register tree to this aim on the extracted block (22.3).

The trunks, pads and SRAM buffers are kept from timing repair, which would
otherwise size or remove them.

The SRAM holds each input 50 ps after its clock at every corner, and its
inputs come from registers of the same tree, so the lead of step 5 lets them
meet hold without padding. In release 1.1 the SRAMs were clocked like the
registers around them, and the paths into their pins took 542 hold buffers
(run 2026-12-20-recovery-table). The lead costs the write paths 60 ps of
setup at SS, where they had at least 232 ps in release 1.1, and the read
paths gain it. The SRAM clock pins are memories, not registers, so they are
counted in neither the top's register skew nor the block's, as in the
clock-tree check (15.4).

The lead and the rule that a pad never passes its target come from the
first layouts of release 1.3 (run 2026-12-20-gating-trials). The placed
estimate of the top's register tree, on which the pads are decided, read
30 to 70 ps less than its global routes, while the tile pins read 26 to 28 ps
less. With the registers padded even with the tiles, and a ``BUFx4`` step of
about 37 ps past the target, the tile outputs into the median, merge and
sums took 549 hold buffers in trial A and 981 in trial C. With the registers
left 30 ps ahead (trial B) they took 110. Where the placed tree comes
out early, as in trial B, the plan of 20 ps changes nothing, and where it
comes out late, as in trial C, the trunk waits for it.

The tile clock plan of release 1.1 is kept. In release 1.1 the tile
registers were reached 45 ps after the top's at SS and 25 ps after them at
FF (run 2026-12-20-recovery-table), yet no hold buffer sat on a path from
the feeder or the replay into a tile pin, because the tile's input paths
behind those pins are long. Trial A of run 2026-12-20-recovery-trials closed
the gap, with the tile pins 218 ps ahead of the top's registers. The tile
registers were then clocked about 25 ps ahead of the top's at FF, and the
tile outputs into the median, sums and merge took 1,082 hold buffers,
against 5 in release 1.1. The tile pins therefore stay planned at 245 ps,
and the tower input budget of 14.11 keeps its reason.

The figures of the final layouts stand in the README and the run records.

14.11 Layout constraints
------------------------

The layout flow of each level reads constraints of its own,
``constraints/ctp_tile.flow.sdc`` and ``constraints/ctp.flow.sdc``. Each
reads the level's functional constraints and changes them as listed below.
Sign-off and the hand-off use the constraints of modes ``func`` and ``shift``
alone (15.2).

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Level
     - Change
     - Reason
   * - both
     - ``scan_en`` free, not held at 0
     - The paths from each flop to the next one's scan input get hold repair
       too. The tile's timing views are written from this file, so they
       cover either value of the enable.
   * - tile
     - the copy of ``scan_en`` that is timed on ``clk`` and reaches the ring
       flops is bounded at 5 ns, without a hold check
     - That copy exists only while the enable is free, and its ``ring_clk``
       timing keeps the hold check. In the functional constraints the two
       exceptions would match no path, which sign-off fails.
   * - top
     - ``scan_en`` has ten cycles for setup, and its hold check stays at the
       launch edge
     - The enable changes only between shift cycles of 10 ns, ten core
       cycles.
   * - top
     - clock slew held to 60 ps at every corner
     - Sign-off holds the slew at the clock pins to 60 ps at the typical
       corner.
   * - top
     - hold uncertainty 11 ps, 3 ps above sign-off's
     - Hold is repaired on the global routes (14.12). On trial I of run
       2026-12-20-recovery-trials, sign-off's extraction read the hold of
       19 in 20 scan hops within 1.9 ps of the flow's estimate on those
       routes (median -0.4 ps, worst -7.0 ps), and that of the tower inputs
       4.3 ps worse in the middle and 18.0 ps at worst. With the 3 ps and the
       repair's own excess (least hold slack after repair +6.6 ps), sign-off's
       hold was +7.5 ps at FF and flat hold +3.6 ps. A positive hold repair
       margin would also pad paths that meet hold already.
   * - top
     - minimum input delay 25 ps below sign-off's on the ring and scan inputs
     - On the frozen tile outline these inputs met hold in the flow and
       missed it at sign-off at FF, by up to 16.8 ps on ``scan_in[0]`` into
       tile 0 (run 2026-12-20-freeze). The tower inputs had the same margin until run
       2026-12-20-handshake, whose repair left them 52 to 68 ps of hold
       slack at FF at the cost of their setup.
   * - top
     - input delay of the tower inputs (towers, halo, ``in_valid``,
       ``in_first``) 455 ps, 55 ps above sign-off's
     - Flat timing counts the block's input budgets from the mean clock
       arrival over every register, the tiles' included, which at SS was
       55 ps later than the mean over the top's own registers that the flow
       sees in run 2026-12-20-handshake, 32.5 ps in release 1.1 and 16 ps in
       release 1.2 (runs 2026-12-20-recovery-table and 2026-12-20-recovery).
       In run 2026-12-20-handshake, ``in_first`` missed setup in flat timing
       by 16 ps without it. Release 1.2 keeps the 55 ps, which the tower
       inputs' setup can spare.
   * - top, hold repair after routing
     - sign-off's functional constraints with ``scan_en`` free and the
       hold uncertainty of 11 ps, without the input margins above
       (``constraints/ctp.hold_eco.sdc``)
     - The repair after routing times the extracted top (14.12), for which
       the margins on the global routes' estimates do not hold. With them,
       it padded tile 0's scan inputs, which met sign-off's hold with the
       25 ps to spare.
   * - top
     - data slew held to 250 ps
     - Sign-off's extraction read up to 398 ps at two repair buffers whose
       Liberty limit is 320 ps (run 2026-12-20-freeze).

The tile's hold is repaired 10 ps past zero by its flow settings, because
hold can read several ps worse in flat timing of the block than in the tile
alone. In run 2026-12-20-handshake the tile's hold was +10.6 ps alone and
the block's flat hold +6.1 ps.

14.12 Hold repair and scan order of the top
-------------------------------------------

The top's hold is repaired on the global routes, whose wires and clock
arrivals come close to sign-off's. After the clock tree, timing repair is
asked for setup alone. It works to the hold uncertainty of 14.11, with a
repair margin just under zero. In run 2026-12-20-recovery the repair on the
global routes put in 823 of the top's 828 hold buffers, and the setup
repairs at placement and after the tree put in 3 and 2. In release 1.1 the repair after the tree put 3,032 of the
top's 3,913 hold buffers on placed wires (918 endpoints, worst -38.9 ps),
and the padded paths kept 22 to 50 ps of hold slack at FF in the middle
(run 2026-12-20-recovery-table).

The hold repair may use the delay cells ``HB2xp67``, ``HB3xp67`` and
``HB4xp67`` (RVT) as well as buffers. The platform bars them with all
fractional-drive cells, and they are released for this repair on the top's
global routes alone. An ``HB4xp67`` gives about 37 ps at FF for 0.102 um2,
against about 13 ps for 0.073 um2 of a ``BUFx2``, which is 2.7 times the
delay for 1.4 times the area. On release 1.1's top, the padding that
sign-off's timing asks for at a margin of 3 ps is 1,632 cells as ``BUFx2``
and 943 as ``HB4xp67`` (17.2).

The repair on the global routes cannot see every hold miss of the routed
top. Behind their word gates (section 11), the feeder registers sit later
against the mean clock arrival once extracted than on the global routes. In
trial B of run 2026-12-20-gating-trials the tower inputs' hold read 15.6 ps
worse at sign-off in the middle and 44.3 ps at worst, and 176 of them missed
by up to 12.3 ps at FF. A margin of 15 ps on those inputs in the flow put
820 hold buffers on them (trial E), against 223, because most of them read
too well by less than the margin. The routed top therefore goes through a
hold repair of its own after detailed routing and fill.

1. The routed top is extracted with the platform's extraction rules, as
   the flow's final report extracts it, and timed at FF and at SS with the
   constraints of 14.11. The flow's extraction reads hold within 1.1 ps of
   sign-off's in the middle (trial B).
2. Each endpoint whose hold slack is under 1 ps at either corner gets the
   smallest delay cell, or pair of delay cells, whose early delay covers the
   miss at both corners, from ``HB1xp67`` to ``HB4xp67``. A pin whose setup
   slack at SS could not take the cells' late delay and 10 ps more is left
   out and listed, and so is a port.
3. Each cell drives its pin alone, so the net's other loads keep their
   timing, and is placed on the nearest run of fillers within five rows. No
   logic cell moves.
4. The nets whose pins changed lose their wires and are routed again
   incrementally, antenna faults are repaired, and the fillers are placed
   again.

``flow/ctp/hold_slack.tcl``, ``hold_eco.py`` and ``hold_eco.tcl`` hold the
steps, and ``build/top/hold_eco`` the slack tables, the cells chosen and the
log. In run 2026-12-20-gating the repair put 172 cells on 172 tower input
pins of the feeder and routed 344 nets again.

The top's chains are stitched by location after the first global placement,
like the tile's (14.3), and each chain is then ordered by clock net. The
flops of one clock net (the output of one clock gate, or the ungated clock)
follow one another in their placed order, and these runs follow one another
by their mean place in that order. A hop between clock nets crosses clock
paths that part near the root and get no common-path credit. In release 1.1
the chains ran in placed order across clock gates, and the scan hops took
1,698 hold buffers (17.2). In trial I of run 2026-12-20-recovery-trials the
eight chains changed clock net 72 times, and the scan hops took 104 hold
buffers.

15. Sign-off
============

The design is judged by the installed command ``signoff``, which builds
nothing itself, and by the project's own checks of what the command does not
measure. The design is signed off when one run of ``make signoff``, which
rebuilds every level from a clean checkout to GDS, gives SIGNOFF PASS at both
levels and every project check passes. Until then the design is not signed
off.

15.1 Levels
-----------

The two levels are listed below with the configurations of release 1.3. The
tile is release 1.1's and keeps its configuration. It is signed off first and
the top after it, with the tile's views. The top's check of levels needs a
passing run of the tile on the same GDS and RTL, so each configuration carries
its level's name.

============  =============================  ==================================================================
Level         Configuration                  Contents
============  =============================  ==================================================================
``ctp_tile``  ``signoff/ctp_tile_eco.toml``  the ECO tile as a block, tested where it stands by the top's
                                             testbench (instance ``u_tile0``, every copy tested)
``ctp``       ``signoff/ctp_1_3.toml``       the top of release 1.3, laid out on the ECO tile as a hardened
                                             macro (abstract, GDS and timing views at the slow, typical and
                                             fast corners), with the four SRAMs simulated with their own model
============  =============================  ==================================================================

The block configurations of releases 1.0, 1.1 and 1.2 are not on the current
sources. Each release is signed off from its own commit (a1cb5f5, 620a78a
and cc7b6ba), which the table of *Cliffside-CTP integration notes*, section
2.4, gives. The tile configuration of release 1.0, ``signoff/ctp_tile.toml``,
judges release 1.0's tile, which make still builds as the ECO's start
(section 16), and serves CI's function checks and the tile's early sign-off.
``signoff/ctp.toml`` names no layout. It serves only the block's function
checks on the sources without the ECO patch and the early sign-off of the
synthesized top, so no whole run can pair a block with a tile that it was
not laid out on. Every release includes the same settings
of each level, ``signoff/NAME.settings.toml``.

15.2 Configurations
-------------------

Each configuration includes its level's locked limits, ``signoff/NAME.limits.toml``,
and adds what follows the implementation. The limits are listed below.

===============================================  ====================  =======================================
Limit                                            ``ctp_tile``          ``ctp``
===============================================  ====================  =======================================
Planned cells (size ceiling is 1.5 times)        44,000                34,000
Share of the drop limit                          1%                    2%
Top signal and supply layers                     M5, M5                M7, M9
``clk`` and ``ring_clk`` periods, mode ``func``  0.998 ns, 20 ns       0.998 ns, 20 ns
Period in mode ``shift``                         10 ns                 10 ns
Setup and hold uncertainty                       30 ps, 8 ps           30 ps, 8 ps
Bound on crossing paths                          5 ns                  5 ns, resets included
Port budgets (13.3)                              in the configuration  locked
SRAM power                                                             4 mW each
Die area (goal), the frozen outline              2,700 um2             41,350 um2
Goals                                                                  sustained cycles a crossing at most 25,
                                                                       latency at most 72, spread 0 within a
                                                                       run and across runs
===============================================  ====================  =======================================

The planned cells are twice each level's estimate, a ceiling for the spread
that synthesis settings alone cause. The goals read the figures that every
testbench run prints (``FIGURE latency_cycles``, ``FIGURE
latency_spread_cycles``, and ``FIGURE crossing_cycles`` from the sustained
run).

Beyond the limits, each configuration names its design description
(``designs/NAME.json``: sources, clocks, resets and the testbench's runs),
the netlist, DEF and GDS of its level, and the constraints of modes ``func``
and ``shift``. The scan ports, which the layout flow stitches, are listed as
inserted, with ``scan_en`` held at 0 in the logic checks. Every clock-domain
crossing is listed with its scheme and reason, as below.

============  ===================================  ============  =======================================
Level         From                                 Scheme        Reason
============  ===================================  ============  =======================================
``ctp_tile``  ring bytes into the table sets       static        copied at ``cfg_apply`` while every
                                                                 shift is held off
``ctp``       ``rst_n``, ``ring_rst_n``            reset         asynchronous, synchronized in their
                                                                 own domains; held high in ``shift``
``ctp``       second request register              synchronizer  the update request into the core
``ctp``       handshake ``busy`` and ``complete``  synchronizer  flags into the ring side, each from
                                                                 a ``clk`` register
``ctp``       coefficient ring bytes               qualified     copied at the update's first load,
                                                                 enabled from the request's
                                                                 synchronizer, while shifts are held off
============  ===================================  ============  =======================================

The design descriptions of release 1.1 (``designs/NAME_eco.json``) name the
patched copy of the sources (16.2). Its testbench has twelve runs, named by
their plusargs: ``test=directed``, ``random``, ``workload``,
``update_traffic``, ``update_late``, ``update_idle``, ``core_reset``,
``ring_reset``, ``update_reset``, ``errors``, ``early_first`` and
``thresholds``. Both levels run all twelve. Each run also carries
``+cases=build/eco/src/tests/cases/``, the copy's cases, and the 1.1
testbench fails without it, because the cases at the project root are those
of release 1.0. The testbench of release 1.0 has the first eleven runs.

The block configuration of release 1.3 names the block's design description
of release 1.1, ``designs/ctp_eco.json``, because the function is that of
release 1.1. Its netlist is the synthesized netlist of the top,
``build/synth/ctp.v``, and its DEF and GDS are those of the top's own layout
on the ECO tile. It adds the frozen items of 18.5 and the goals of 18.6.

The testbench has one more section, built only with the macro
``CTP_PROBES``, which reads probes bound to every clock gate cell and to every
tile. It holds each gate to its crossing edges of section 11 and the tile
ports to their sequences in *Cliffside-CTP interface*, section 3. Neither
shows at a block port, so only these probes catch a gate enable stuck open,
``tw_valid`` high in an idle slot, or a first load decoded without the
handshake's state. The command's bench may not bind into the design, and its
netlist runs flatten the gate cells away, so the probes stay out of the bench
files and run on the RTL as a project check of their own (15.4).

15.3 Entry points
-----------------

The checks run at three depths, as listed below.

================  =========================================================  =================
Entry             Runs                                                       When
================  =========================================================  =================
``make ci``       model self-tests; function at both levels (lock, design,   every landing, by
                  bench, coverage and mutants), for release 1.0 and on the   ``.ci/run``
                  patched copy for 1.1 (the block's through its 1.3
                  configuration) with the copy's model self-tests;
                  the rule check; the four-state reset check and the gate
                  and tile-port probes, for both releases; the tile through
                  global placement with the equivalence of its placed
                  netlist, its layout check, floorplan and scan check and
                  early sign-off, then the tile routed to its timing
                  views, against which the top is synthesized; the top's
                  early sign-off on its synthesized netlist
early sign-off    lock, sdc, constrained, exceptions and taps, with ideal    in ``make ci``
                  clocks, on a placed DEF or a synthesized netlist
``make signoff``  release 1.0's tile, the ECO tile of release 1.1 (section   outside CI
                  16) and the block of release 1.3 on the ECO tile, each
                  from a clean checkout to GDS, and release 1.2's routed
                  block with its abstract and pin order, built from its
                  own commit in ``build/release_1_2`` as the frozen start
                  (18.5); then the feed points, the ECO equivalence, the
                  command with the tile's 1.1 and the block's 1.3
                  configuration, the gate and tile-port probes and the
                  four-state reset check on the patched copy, the rule
                  check, scan shift, flat timing, clock trees, model
                  agreement, the final floorplan checks of both levels with
                  the pin match, the block targets and the hold buffers
``make handoff``  the hand-off views of both levels from the signed-off      after ``make
                  layouts, each read back, the block's abstract and pin      signoff``
                  order against release 1.2's, and the block's models
                  against the routed block (*Cliffside-CTP integration
                  notes*)
``make release``  as ``make signoff``, with the command at each level under  before a release
                  its release bars and no open item allowed, then ``make
                  handoff``, all in one verdict
================  =========================================================  =================

15.4 Project checks
-------------------

The project's own checks cover the targets that the command does not
measure. Each fails when it cannot run. They are listed below.

=========================  ========================================================  ==========================
Check                      What it holds                                             Entry
=========================  ========================================================  ==========================
Model self-tests           each unit of the model against values worked by hand,     ``tests/test_model.py``
                           every result word of every case recomputed from the case
                           files, and the cases regenerated byte for byte
Four-state reset           no control output unknown after reset, in a four-state    ``make xcheck``,
                           simulation of the block                                   ``xcheck-eco`` (1.1)
Gate and tile-port probes  every clock gate open exactly at its crossing edges       ``make check-probes``,
                           of section 11, and the tile ports in their sequences      ``check-probes-eco``
                           of *Cliffside-CTP interface*, section 3, in every         (1.1)
                           run of the testbench with probes bound to the gate
                           cells and the tiles
Rule check                 the directed run of the 1.0 testbench fails on the 1.1    ``make check-rule``
                           RTL and ``test=thresholds`` of the 1.1 testbench fails
                           on the 1.0 RTL, while each passes on its own RTL
Layout check               every constraint query matches, every endpoint and        ``make constraints-tile``,
                           register is constrained, every supply pin is connected,   ``constraints-top``
                           and macros and cells are legal, in both modes
Floorplan and scan         tile utilization 58% within one point and its aspect,     ``make check-tile``,
                           keep-outs at the macros, pin edges and layers, each east  ``check-top``
                           pin at its west partner's offset and layer, SRAM
                           orientation, chain count, length (at most 1,000) and
                           clock, flops outside the chains, routing layers against
                           the limits, SLVT at most 25% of cells
Equivalence                the placed tile's netlist against the RTL, with           ``make eq-tile``
                           ``scan_en`` at 0
ECO equivalence            the routed ECO tile's netlist against the patched RTL,    ``make eq-eco-tile``
                           with ``scan_en`` at 0, proved
Scan shift                 a random pattern through every chain of both levels,      ``make check-scan``
                           with both clocks and with each alone, in a simulation
                           of the final netlists without delays
Flat timing                setup and hold of the block timed flat with each          ``make check-flat``
                           level's final netlist and parasitics, modes ``func``
                           and ``shift``, SS and FF
Clock trees                insertion and skew of 14.10 in each tile and across the   ``make check-clock``
                           block on flat timing, at SS
Model agreement            the tile's views within 10 ps of flat timing on every     ``make check-models``
                           path through a tile port, modes ``func`` and ``shift``,
                           at SS, TT and FF
Block models               the block's own views within 10 ps of the routed block    ``make
                           at every block port, reset pins aside, both modes, at     check-block-models``
                           SS, TT and FF
Feed points                the committed bump feed points of the drop analysis       ``make
                           equal to those that the grid step writes                  check-power-sources``
Pin match                  each east exchange and ring pin of the final tile at      ``make check-pins``
                           its west partner's offset and layer
Block targets              the tiles in one row west to east, the channels at most   ``make check-block``
                           10 um, the die about 4:1, and the drops of both levels
                           added within 3%
Hold buffers               the top's hold buffers in sign-off's netlist, each        ``make
                           classed by its worst hold path at FF, at most the         check-hold-buffers``
                           target of 18.6
Abstract                   the block's LEF and pin order equal to release 1.2's      ``make check-abstract``,
                           byte for byte                                             in ``make handoff``
=========================  ========================================================  ==========================

15.5 Pending list
-----------------

Every miss of a full run stands in ``signoff/pending``, one row each, with
its figure and cause, and work may land with it. The command's own items
are keyed ``NAME:CHECK`` or ``NAME:CHECK:ITEM``. A project check stands under
a key without a colon. With every failure listed, the command ends in
SIGNOFF OPEN, which is not a sign-off. A row under which nothing fails is
removed. A target that three different, well-founded attempts have missed,
or a fault of the command, stays listed with its best figure and cause, and
the hand-off goes on from the best routed database.

Release 1.1's final runs, ``make release`` of commits 19131b2 and 4e2e97c
(run 2026-12-20-eco), passed at both levels with every project check, and
``signoff/pending`` does not exist. Release 1.2's release runs, ``make
release`` of commits f754fc7 and 2c64756 (run 2026-12-20-recovery), passed at both levels
with every project check and the hand-off, so the list stays empty.
Release 1.3's release run, ``make release`` of commit 8102090 (run
2026-12-20-gating), passed in the same way, and the list stays empty. The
final figures and the known weaknesses stand in the README.

15.6 RTL freeze
---------------

The RTL was frozen at the RTL of commit 71fb8c8, on which the first signed-off
``make signoff`` run built both levels. The tile's outline (14.1) and the
block's outline (14.4) were fixed with it. From the freeze on, a change to the
RTL needs a reason from a run record, a review finding or a failing test, and
that reason is given with the change. Release 1.1 changes the RTL after the
release as an ECO (section 16). The frozen RTL stays as it is, and the change
is a patch. Release 1.2 leaves the RTL and the synthesized netlist as they
are (section 17).

Release 1.3 changes the top's RTL after the freeze, for a power record. In
release 1.1's top, the feeder's 444 flops and the replay's 1,032 were
clocked at every edge and drew 1.29 and 1.30 uW a flop on the workload,
1.91 mW together, against 0.10 to 0.50 uW for the gated flops of the merge,
results, median and sums in the same power report (run
2026-12-20-recovery-table, section 7). The change gates 1,404 of them behind
20 new clock gates (section 18). The tile RTL, both outlines and the block's
abstract stay as they are.

One change followed the freeze, for findings DR-15 and DR-16 of the design
review: the idle load of the update handshake and the hold of shifts while
the core side is busy (12.2). It touches the handshake, the schedule, the
feeder and the ring side in the top, and the table-set load select in the
tile. Both outlines stay as frozen, and both levels were built again and
signed off on them.

16. ECO flow
============

Release 1.1 is the block's first functional ECO. It changes the seed test of
6.3 from "at least the threshold" to "greater than the threshold". The change
is one compare in pass two of the tile, so the top's RTL, the ports, the ring
byte map, the tables, the schedule, the latency of 66 cycles and the 25
cycles a crossing all stay as in release 1.0.

16.1 Inputs
-----------

The ECO starts from the routed tile of release 1.0, as make builds it from the
frozen RTL and scripts, and it never writes a file of that build. Its other
inputs are the patch ``eco/seed_strict.patch`` and the release's synthesis
script and constraints. The patch holds the change to the RTL and every model,
generator, self-test, model note and testbench change that goes with it. The
cases are not in it, since the generator writes them again.

16.2 Steps
----------

The steps are listed below. Each was a make target of ``flow/eco/eco.mk`` at
commit 620a78a (release 1.1), and each redoes only what changed. Steps 1 to 6
still are.

====  ================================================================  ===============================
Step  Action                                                            Output
====  ================================================================  ===============================
1     copy every tracked file, apply the patch, generate the cases       ``build/eco/src``
2     synthesize the patched tile RTL with the release's script          ``build/eco/synth/ctp_tile.v``
3     find the smallest patch of the released routed netlist             ``build/eco/tile/edits.txt``
4     place the new cells on fillers, reroute the nets whose pins        ``5_route.odb`` of the ECO
      changed, run detailed routing, the antenna check and fill
5     extract, report and write the netlist, DEF and GDS as the          ``6_final.*`` of the ECO
      release flow does
6     write the tile's LEF and Liberty at SS, TT and FF, each corner     ``build/eco/tile``
      in a session of its own
7     merge the block's GDS again with the ECO tile, beside a copy of    ``build/eco/top``
      the released block DEF, and read that DEF into the frozen
      check's start database
====  ================================================================  ===============================

The patch search of step 3 matches registers by name between the routed
netlist and the patched netlist, and compares their next-state functions by
random simulation with ``scan_en`` at 0. For each register that differs, it
looks for a gate of the old fan-in cone where one or two input pins, tied to
one new signal, give the new function. That signal is an existing net or one
two-input gate of existing nets, and the edit with the fewest new cells is
taken. The search only proposes the edit. The ECO equivalence (15.4) and the
sign-off's equivalence checks decide. In step 4 a new cell takes the nearest run of fillers
that is wide enough, within three rows of the gate that it drives, so no
logic cell moves. The nets whose pins change lose their wires and are routed
again, incrementally, and the router may move neighbouring wires.

In release 1.1 the make variable ``RELEASE_TILE`` named the tile folder that
the block's GDS merge, the block's 1.1 configuration, the project's checks
and the hand-off take, ``build/eco/tile``. The ECO never made the block's
database again, because the block's synthesis and placement read the 1.0
tile views, which the ECO leaves in place. Step 7 and the block's 1.1
configuration belong to commit 620a78a, from which release 1.1 is signed off,
as release 1.0 is from its own commit (16.5). On the current sources the block
is laid out again on the ECO tile, ``RELEASE_TILE`` names the tile folder of
the project's checks and the tile's hand-off, and release 1.1's block is
rebuilt from its own commit as the frozen start of release 1.2 (section 17).

16.3 Frozen items
-----------------

The sign-off compares each final layout with a start, as listed below. Fillers
are not counted as cells.

============  ==========================  ============================================  =====================
Level         Start                       Kept                                          Layers kept
============  ==========================  ============================================  =====================
``ctp_tile``  released tile DEF           ports, pins, pin order, outline, clock tree,  none
                                          placement (no start cell moved or removed)
``ctp``       released block DEF, read    ports, netlist, clock tree, placement, pins,  M1 to M9, V1 to V8
              into a database of its own  pin order, outline
============  ==========================  ============================================  =====================

In release 1.1 the block's final layout was the released DEF itself, beside
its new GDS. A frozen check whose start is the final layout cannot run, and
the sign-off's OpenROAD cannot read the layout tool's databases, so OpenROAD
wrote the start database from the released DEF (step 7). The block's row of
the table and its start database belong to commit 620a78a. The tile's row
still holds, since release 1.2 keeps the ECO tile and its configuration.

16.4 Targets
------------

The ECO's targets were set before its sign-off and are goals of the 1.1
configurations, not limits. They are listed below.

===============  ====  =====  =============================================================
Figure           Tile  Block  Derivation
===============  ====  =====  =============================================================
cells added      6     0      one AND2 for each of the six seed compares (2 rows x 3
                              rings): the compare's low-bit term, e(0) or not t(0), is
                              replaced by e(0) and not t(0), which turns "at least" into
                              "greater than"
cells removed    0     0      the patch rewires input pins, and every old cell stays in use
cells resized    0     0      the compare paths have slack, so nothing is resized
cells moved      0     0      new cells take fillers, and no detailed placement runs
nets rerouted    18    0      the 13 nets whose pins change (6 new nets, the 6 low bits
                              of e at the compares and threshold bit 0), and 5 neighbours
                              that the trial incremental route moved (run 2026-12-20-eco)
===============  ====  =====  =============================================================

16.5 Release 1.0
----------------

Release 1.0 (commit a1cb5f5) took a tower whose e equals the threshold as a
seed. Its RTL, testbench, cases and model stay in the repository as they were,
and make builds its tile as the ECO's start. Its configurations judge the 1.0
rule with the 1.0 testbench, and ``make signoff`` at commit a1cb5f5 signs it
off.


17. Release 1.2
===============

Release 1.2's block configuration, ``signoff/ctp_1_2.toml``, and its
rebuild of release 1.1's block stand at commit cc7b6ba. Release 1.2
recovers power and area in the top. The top is laid out again
from release 1.1's netlist on release 1.1's ECO tile, with the clock plan of
14.10 and the hold repair and scan order of 14.12. The tile, the function
and the block's abstract stay those of release 1.1.

17.1 Inputs and limits
----------------------

The layout starts from the top's synthesized netlist, ``build/synth/ctp.v``,
made from the frozen RTL as for release 1.1, and from the ECO tile's views
and GDS in ``build/eco/tile`` (section 16). The RTL, the netlist and the tile
do not change. The top's chains are stitched again, so the function is held
by sign-off's equivalence of the final netlist with the synthesized netlist,
with its check of the netlists against the RTL, and by the scan shift
simulation through every chain (15.4). The limits are those of release 1.1
(15.2).

17.2 Release 1.1's top
----------------------

Release 1.1's routed top was measured on sign-off's netlist and parasitics,
with the ECO tile's views and the flow's constraints (``scan_en`` free), at
FF (run 2026-12-20-recovery-table). Each hold buffer is classed by the worst
hold path through it. The 3,913 hold buffers are listed below by class and
place.

=========================================  =======  =========  ======  ======  =======
Path class                                 Buffers  Endpoints  South   North   SRAM
                                                               strip   strip   columns
=========================================  =======  =========  ======  ======  =======
block inputs into the feeder               1,555    425        1,381   0       174
feeder and replay into tile pins           0        0          0       0       0
tile pins into the median, sums and merge  5        5          0       5       0
register into SRAM pin                     542      246        3       0       539
register to register inside the top        64       53         21      35      8
scan input port into its first flop        21       8          12      0       9
scan hop along a chain                     1,698    1,277      197     1,199   302
ring                                       28       9          0       0       28
total                                      3,913    2,023      1,614   1,239   1,060
=========================================  =======  =========  ======  ======  =======

The flow put 3,032 of them in after the clock tree on placed wires, 877
after global routing and 4 at placement. With sign-off's own constraints in
mode ``func`` and the buffers' delay taken off, the paths of the three large
classes had the hold slack listed below. After padding, the flow left these
paths 22 to 50 ps of hold slack at FF in the middle.

============================  ==========  =========  ==========  =========
Path class                    FF median   FF worst   SS median   SS worst
============================  ==========  =========  ==========  =========
block inputs into the feeder  -24.9 ps    -42.5 ps   -16.4 ps    -40.7 ps
register into SRAM pin        +2.3 ps     -28.6 ps
scan hop along a chain        +5.3 ps     -28.3 ps
============================  ==========  =========  ==========  =========

Every block input needed padding, while 527 of the 1,698 scan-hop buffers
sat on paths that missed hold without them. The padding that sign-off's
timing needs, counted in cells for each endpoint at the worse of FF and SS,
is listed below.

===========  ==================  ====================  ====================
Cell         Delay (FF, SS)      Cells at 0 ps margin  Cells at 3 ps margin
===========  ==================  ====================  ====================
``BUFx2``    13 ps, 22 ps        1,399                 1,632
``HB4xp67``  37 ps, 60 ps        783                   943
===========  ==================  ====================  ====================

With ``HB4xp67`` at 3 ps of margin, the 943 cells are 485 for the block
inputs, 368 for the scan hops and 77 for the SRAM pins.

The top's own power on the workload at TT, from sign-off's power by
instance, is listed below by group. It is the block's 40.819 mW less the
macros' 34.661 mW. Each SRAM counts as its view's 2.833 mW on the workload
and the 4 mW that the limits add, and each tile as its own run's 0.916 mW.

=================================  ======  ==========
Group                              Cells   Power (mW)
=================================  ======  ==========
registers and clock gates          5,614   2.963
clock buffers                      610     1.788
repair buffers                     3,982   0.643
hold buffers                       3,913   0.173
port and load buffers              939     0.131
other logic                        12,537  0.462
total                              27,595  6.158
=================================  ======  ==========

The repair buffers include those of splits, long wires and cell remapping.
The replay and feeder registers are clocked at every edge. Gating them is a
change of the RTL, which release 1.2 leaves out.

17.3 Causes and fixes
---------------------

The causes of release 1.1's hold buffers and the fixes of release 1.2 are
listed below by class.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 30

   * - Path class
     - Hold buffers in 1.1
     - Cause
     - Fix
   * - block inputs into the feeder
     - 1,555
     - The inputs' minimum delay of 0 counts from the registers' mean clock
       arrival read early, while the feeder registers capture on their late
       arrival, and no common clock path is credited between the two. Every
       input path needed padding, 24.9 ps in the middle and up to 42.5 ps at
       FF. The repair padded them with
       buffers on placed wires and left them padded past their need.
     - Hold repaired on the global routes, with the delay cells (14.12).
   * - scan hop along a chain
     - 1,698
     - The chains ran in placed order across clock gates, and 1,393 of the
       buffers sat on hops between modules, where the capture clock was 30
       to 40 ps later than the launch clock at FF for most. More than half
       of the hops needed no buffer.
     - Chains ordered by clock net, and hold repaired on the global routes
       (14.12).
   * - register into SRAM pin
     - 542
     - The SRAM holds every input 50 ps after its clock, and it was clocked
       like the registers that drive it.
     - Each SRAM clocked 60 ps ahead of the registers at SS (14.10).
   * - register to register inside the top, scan input port into its first
       flop, ring
     - 64, 21, 28
     - Padded on placed wires after the tree, to 5 ps over sign-off's hold
       uncertainty.
     - Hold repaired on the global routes, 3 ps over sign-off's hold
       uncertainty (14.11).
   * - tile pins into the median, sums and merge
     - 5
     - None. The tile registers are clocked 25 ps after the top's at FF.
     - None. The tile clock plan is kept, since closing the gap cost 1,082
       hold buffers on these paths (14.10).
   * - feeder and replay into tile pins
     - 0
     - None. The tile's input paths behind these pins are long.
     - None.

The trials of run 2026-12-20-recovery-trials, each laid out from the
released netlist on the ECO tile's views, are listed below with the hold
buffers of the top and sign-off's setup at SS and hold at FF.

=====  ==============================================================  ============  =============================
Trial  Flow                                                            Hold buffers  Sign-off
=====  ==============================================================  ============  =============================
A      tile pins 218 ps ahead of the registers, registers kept at      3,905         setup and hold passed
       433 ps at SS, hold repaired on the global routes, tower
       input delay 400 ps in the flow
B      A with the delay cells                                          2,568
F      tile clock plan of release 1.1, tower input delay 455 ps,       1,805         setup +57.3 ps, hold +4.7 ps
       SRAMs clocked early, delay cells
I      F with the chains ordered by clock net, the flow of release     828           setup +57.1 ps, hold +7.5 ps
       1.2
=====  ==============================================================  ============  =============================

Three variants were not taken: F with the repair's aim past the margin set
to zero (1,793 hold buffers at the global routes, no fewer than F), that
variant with the hold repair's wire estimates taken from the extraction
rules (1,748 at the global routes, setup +32.7 ps, and no closer agreement
with sign-off), and I with the constraints read again on the global routes
(959). Trial I's 828 hold buffers are 615 on block inputs, 104 on scan hops,
43 between registers of the top, 43 on tile pins into the median, sums and
merge, 12 on the ring, 9 on scan inputs, 1 at an SRAM pin and 1 on no path.

17.4 Frozen items
-----------------

The sign-off compares each final layout with a start, as listed below.

============  ===============================  ===================================  ===========
Level         Start                            Kept                                 Layers kept
============  ===============================  ===================================  ===========
``ctp_tile``  released tile DEF of release     as for release 1.1 (16.3)            none
              1.0
``ctp``       routed block DEF of release 1.1  ports, pins, pin order, outline      none
============  ===============================  ===================================  ===========

Release 1.1's routed block is rebuilt from its own commit, 620a78a, in
``build/release_1_1``. Make exports that commit's sources there
and builds the tile views and the block by that commit's own make, so that
no change of the flow on the current sources reaches the start. The logic,
placement and clock tree are not kept, because the top is laid out again
and its chains are stitched again. The hand-off also compares the block's
abstract and pin order with those that release 1.1's own scripts write from
that start (15.4).

17.5 Targets
------------

The targets of release 1.2 are derived from release 1.1's figures of 17.2,
as listed below. Release 1.1's cell area, skew and insertion are those of
run 2026-12-20-eco, which built the same layout. The placed cells, cell area and own power are goals of
``signoff/ctp_1_2.toml``, the hold buffer count is held by ``make
check-hold-buffers``, and insertion and skew by ``make check-clock``.

===============================  =================  =====================  ======================================================
Figure                           Release 1.1        Target                 Derivation
===============================  =================  =====================  ======================================================
hold buffers of the top          3,913              at most 1,000          sign-off's need at 3 ps of margin in delay cells, 943,
                                                                           less the 77 of the SRAM pins, which the early clock
                                                                           removes, is 866, with room for the flow's estimate
placed cells of the top          27,595             at most 24,700         27,595 - 3,913 + 1,000 = 24,682
cell area of the top             4,087.1 um2        at most 3,870 um2      4,087.1 less the hold buffers' 325, and about 100 for
                                                                           1,000 delay cells and buffers
own power on the workload at TT  6.158 mW           at most 6.03 mW        6.158 less the hold buffers' 0.173, and 0.044 for 1,000
                                                                           new hold cells at the old cells' 44 nW each
block skew and insertion, flat   70.9 ps, 480.1 ps  within 100 ps, 595 ps  the clock targets of 14.10, as before
===============================  =================  =====================  ======================================================

The figures of the final layout stand in the README and the run records.

18. Release 1.3
===============

Release 1.3 gates the clocks of the top's feeder and replay registers, which
releases 1.0 to 1.2 clocked at every edge, synthesizes the top again and
lays it out on release 1.1's ECO tile with release 1.2's flow and the
changes of 14.10 and 14.12. The function, the tile and the block's abstract
stay those of release 1.2.

18.1 Inputs and limits
----------------------

The top is synthesized from the RTL of 18.2 and laid out on the ECO tile's
views and GDS in ``build/eco/tile`` (section 16). The tile RTL and the
tile's views and configuration do not change. The limits are those of
release 1.1 (15.2), and no sign-off margin changes.

18.2 Clock gates
----------------

Release 1.2's top drew 5.964 mW of its own on the workload at TT, of which
1.818 mW went to the 1,404 feeder and replay registers that were clocked at
every edge, 1.68 mW of it at their clock pins (run
2026-12-20-gating-estimate). Each of them takes new data at 13 to 17 edges
of a crossing, so each now sits behind a clock gate that opens only then.
The gates are listed below with the registers behind them and their edges,
as in the table of section 11.

=======================  ===========================================  ==========  ========  =====
Gate                     Registers                                    Registers   Edges     Gates
=======================  ===========================================  ==========  ========  =====
feeder word              ``tw_et`` of one tile, and the halo towers   48, 66 at   0 to 12   8
                         on the gates of tiles 0 and 7                tiles 0, 7
write data               the words written beside the west or east    210         1 to 13   2
                         macro pair
replay word              ``rp_et`` of one tile                        48          26 to 38  8
halo                     the four delay stages and the exchange       90          26 to 42  2
                         outputs of one side
=======================  ===========================================  ==========  ========  =====

Each gate follows the rules of section 11. It is the kit's clock gate
behind ``ctp_clock_gate``, with its test enable on ``scan_en``, it is open
while the synchronized core reset is low, and its enable is the decode of
the crossing counters that the registers' valid flags already use. One gate
serves each tile's registers, so each gated clock net stays local. The
feeder word registers sit under their tiles, and the replay word registers
beside the macro pair that holds their tile's words (run 2026-12-20-gating). The registers with a reset (``tw_valid``, ``tw_first``,
``tw_apply``, ``rp_valid``, ``rp_first`` and the macro enables) and the
macro addresses stay on the ungated clock.

The feeder word gates open at the crossing's edge 0, at which ``in_first``
and ``in_valid`` are sampled, so their enable is the crossing start decoded
from those ports beside the input pins, or a word edge, or the reset. It
drives the eight gates on a net of its own. A word missing inside a crossing
is still taken as zero. Outside its edges each gated register keeps its last
value, which the tiles and the macros never sample (*Cliffside-CTP
interface*, section 3). The halo gate spans 17 edges, so the rule of section
11 allows a span of up to 25 edges, which still keeps the edges of two
crossings apart at every gate.

18.3 Testbench and function
---------------------------

The testbench, its cases, the model and release 1.1's patch stay locked,
except ``tb/ctp_tb.sv``, which changes in two places. The gate table gains a
row for each new gate, and the window of crossings in flight now holds a
crossing from its edge 0. Before, it held only crossings whose edge 0 lay
before the current edge, so no row could describe the feeder word gates.
Every other row asks for edges of 1 or more, so no other check changes. The
write-data and halo gates stand once on each side of the top, so each side
has a row of its own, because the table names a gate once in the top or
once for each tile.

A gate enable stuck open shows at no port, only in the probes (15.2). Each
new gate was tested once with its enable held at 1, and the probes failed in
all 11 runs naming that gate, and once with its enable held at 0, and the
testbench failed. The old window on the new RTL failed every probe run on
the feeder word gates.

18.4 Layout
-----------

The top is laid out with release 1.2's flow: the SRAMs clocked ahead, hold
repaired on the global routes, and the chains grouped by clock net (14.10
and 14.12). The tower input budget of the layout constraints stays at
455 ps, which the feeder gates' enables need. The placer puts each gate
beside its registers: the feeder word gates under their tiles in the south
strip, and the replay word, write-data and halo gates in the south strip
toward the macro pairs or beside them, since their registers take the
macros' read data or feed their write data. Two changes
came from the first layouts (run 2026-12-20-gating-trials). The top's
registers are aimed 20 ps ahead of the tiles' registers, with pads that
never pass their target (14.10), and the routed top goes through a hold
repair of its own on its extraction (14.12). The five trials are listed
below with their hold buffers on the global routes, and sign-off's setup
at SS and hold at FF where they were routed.

=====  ==================================================  =======  ======  ======
Trial  Change                                              Hold     Setup   Hold
                                                           buffers  (ps)    (ps)
=====  ==================================================  =======  ======  ======
A      release 1.2's flow                                  1,097
B      a pad never passes its target                       510      +20.7   -8.6
C      B with a margin of 25 ps on the tower inputs        2,327
D      B with the registers 20 ps ahead of the tiles'      682      +20.7   +2.5
       and the hold repair after routing
E      D with a margin of 15 ps on the tower inputs        1,102
=====  ==================================================  =======  ======  ======

Release 1.3 takes the flow of trial D, and ``make release`` built the same
layout (run 2026-12-20-gating). Its top holds 682 hold buffers on sign-off's
netlist, 172 of them placed by the repair after routing, and the new gates'
enables keep +50.1 ps of setup or more in flat timing at SS.

18.5 Frozen items
-----------------

The sign-off compares each final layout with a start, as listed below.

============  ===============================  ===================================  ===========
Level         Start                            Kept                                 Layers kept
============  ===============================  ===================================  ===========
``ctp_tile``  released tile DEF of release     as for release 1.1 (16.3)            none
              1.0
``ctp``       routed block DEF of release 1.2  ports, pins, pin order, outline      none
============  ===============================  ===================================  ===========

Release 1.2's routed block is rebuilt from its own commit, cc7b6ba, in
``build/release_1_2``. Make exports that commit's sources there and
builds the block by that commit's own make, so that no change of the flow on
the current sources reaches the start. The export cannot build release
1.1's ECO tile, whose patched sources are listed by git, so the block is
built on the tiles that make builds here, and only after make has found each
of the 39 sources and scripts that the tiles' rules read equal to that
commit's. The export's make may not remake any tile product, which a dry
run checks first. The hand-off compares the block's abstract and pin order
with those that release 1.2's own scripts write from that start (15.4).

18.6 Targets
------------

The targets of release 1.3 are listed below with their derivation. The
placed cells, cell area and own power are goals of
``signoff/ctp_1_3.toml``, the hold buffers are held by ``make
check-hold-buffers``, insertion and skew by ``make check-clock``, and the
tile models by ``make check-models``.

===============================  =================  =====================  ======================================================
Figure                           Release 1.2        Target                 Derivation
===============================  =================  =====================  ======================================================
own power on the workload at TT  5.964 mW           at most 4.70 mW        the estimate of run 2026-12-20-gating-estimate, 4.45 mW
                                                                           (4.27 to 4.51), with 0.19 mW over its high end for the
                                                                           new clock tree and hold repair
hold buffers of the top          828                at most 1,000          as for release 1.2 (17.5)
placed cells of the top          24,350             at most 24,700         as for release 1.2, with room for the 20 gates
cell area of the top             3,830.4 um2        at most 3,870 um2      as for release 1.2
block skew and insertion, flat   42.3 ps, 450.4 ps  within 100 ps, 595 ps  the clock targets of 14.10
tile models against flat timing  8.7 ps             within 10 ps           the model agreement of 15.4
===============================  =================  =====================  ======================================================

The estimate took each register's clock-pin power from release 1.2's power
report (1.197 uW a register at every edge) and scaled it by its gate's duty
on the sign-off workload, 0.246 of the edges for 13 edges a crossing and
0.321 for 17, since the workload holds 223 crossings in 11,884 edges. It
adds the new gates' own power (0.019 mW), their enable logic (up to
0.030 mW) and takes off the clock buffers that drive only gated registers
(0.291 mW). In steady traffic, one crossing every 25 edges, the same
estimate gives 5.06 mW.

The figures of the final layout stand in the README and the run records.

19. Release 1.4
===============

Release 1.4 adds groups of spare cells to the routed layouts of both levels,
so that a later change of a few gates can be made in metal and vias alone,
which sign-off judges with ``base_layers`` kept. The function, the RTL, the
testbench, the constraints, both abstracts and the pin order stay those of
release 1.3. A change that needs a register needs new placement, since no
group holds one.

19.1 Inputs and limits
----------------------

The tile's groups go onto release 1.1's routed ECO tile (section 16) and the
block's onto release 1.3's routed block (section 18), each as a scripted stage
after the level's final stage. Every layout stage of the block keeps reading
the ECO tile's views. The spare tile, in ``build/spare/tile``, goes only into
the spare block's reports and GDS merge, the project's checks and the
hand-off, through a variable of its own (``RELEASE_TILE``), so that no layout
stage of release 1.3's block runs again. The limits are those of release 1.1
(15.2), and no sign-off margin changes.

19.2 Spare groups
-----------------

Each group holds the cells below, all of the first flavour (LVT), which
also gives the ties and fillers.

===========  ============  ==================================================
Cell         In a group    For
===========  ============  ==================================================
NAND2x1      2             general logic
NOR2x1       2             general logic
INVx1        2             general logic
AND2x2       1             enables and flags
OR2x2        1             enables and flags
XOR2x2       1             compares
XNOR2x2      1             compares
AOI22x1      1             a select between two values
OAI22x1      1             a select between two values
BUFx2        1             a repeater or a hold delay
TIELOx1      1 a row       holds the inputs of its row low
===========  ============  ==================================================

The compares are the x2 cells. The x1 cells have M2 pin shapes, which clash
with the signal wires that pass over the fillers once those wires are held,
and the x2 cells have their pins on M1 alone and are 0.054 um narrower.

A group's 13 spares and its ties take about 5.1 um of row, so a group spans
two rows, or three where two don't hold it, and every cell lies within a box
of 5 um. The M1 and M2 rails run along every row edge, so each row part has
its own tie, and no tie net leaves its row. Every spare input is on its
row's tie, and every output is open. No spare is on a scan chain or a clock
net, and the cells are marked ``dont_touch``. The instances are named
``spare_gNN_CELL_N``, the ties ``spare_gNN_tie_N`` and the tie nets
``spare_gNN_low_N``, so that the pattern ``spare_g*`` names all of them.

A group holds no register. A spare flop would fail the floorplan check's scan
target (no plain flop in the tile, four in the top), would be an unclocked
endpoint, and could only be used by adding a clock sink.

19.3 Places
-----------

Each group is placed nearest a grid point on fillers of the routed layout,
and no start cell moves. Every functional standard cell must lie within
20 um of a group's centre. The stage adds a group at the farthest cell that
lies more than 19 um from every centre, until none does, which leaves 1 um
for the measurement of ``checks/spare_groups.py``.

=========  ======================================================  =============
Level      Grid points                                              Search
=========  ======================================================  =============
ctp_tile   2 columns by 6 rows over the core, 15.4 by 13.3 um      12 rows, 8 um
           apart
ctp        one under each tile in the south strip, 12 along the    30 rows, 16 um
           north strip, 3 in each SRAM column
=========  ======================================================  =============

Each SRAM column takes three points, because two groups near its ends must
reach the strips' corners and would leave about 27 um of the column between
them beyond reach. The search runs that many rows above and below
the point and that many um to each side. Where a grid group must move away from its point to find
runs of fillers under clear tracks, as in the block's south strip, which
carries the tower inputs and the repeater chains, a few cells lie beyond
the reach of the grid's groups, and the stage adds groups for them.

A group's place is found as follows, in this order.

1. Each row part takes one run of abutting fillers of 1 um or more, so that
   its tie wire passes over no functional cell.
2. Each spare and tie sits under a stretch of an M2 track that no wire takes,
   with a site to spare at each end, and that each of its input pins (the
   tie's output) reaches with a via.
3. The tracks beside the M2 wires of the nets that set the level's port arcs
   count as taken. Those nets are the ones on the four worst setup and hold
   paths of each input port and the four worst paths to each output port, in
   the mode func at SS (``flow/spare/port_nets.tcl``).
4. Two rows near the point come first, then three, then both within twice
   and four times the search.

A tie wire beside a weakly driven net of a port path adds about 0.1 to
0.3 fF and moved a port arc by up to 3.1 ps at SS in the trials (run
2026-12-20-spares-trials), which rule 3 and the blocked tracks of 19.4
prevent.

19.4 Insertion stage
--------------------

The stage (``flow/spare/spare.mk``) runs on each level's routed database.

1. ``port_nets.tcl`` lists the nets of rule 3, and ``busy_tracks.py`` reads
   the level's final DEF for the M2 stretches that wires take and the tracks
   beside the listed nets' M2 and M3 wires.
2. ``spare_groups.tcl`` places the groups, removes the fillers under them,
   and creates the tie nets.
3. In a session of its own, read from the DEF, ``hold_wires.py`` makes every
   other net special with its wires as special wiring, the tracks beside the
   listed nets are blocked, and ``route_ties.tcl`` routes only the tie nets
   on M2 and M3 (M1 for pin access). A violation that involves a tie net or
   two held wires fails the stage. Held wires beside a block break its
   spacing, which is not counted, since the blocks exist only in that
   session.
4. ``splice_ties.tcl`` writes the tie wires into the database, fills the
   gaps, and connects the supplies, and the level's final stage writes the
   database, DEF, netlist and GDS, and for the tile its LEF and its Liberty
   at SS, TT and FF, each in a session of its own.
5. ``moved_nets.py`` compares the final DEF with the start. Any start net
   whose pins or wires changed, or a tie wire outside M1 to M3, fails the
   stage.

``make spare-trial`` routes the same tie nets with the flow's router alone in
the full database, without holding any wire, for the run record.

19.5 Sign-off configurations
----------------------------

Each level has a configuration of release 1.4, ``signoff/ctp_tile_1_4.toml``
and ``signoff/ctp_1_4.toml``, whose frozen start is that level's routed
layout of the release before, which make builds with stages that release 1.4
does not change.

============  ==============================  ============================================  ===========
Level         Start                           Kept                                          Except
============  ==============================  ============================================  ===========
``ctp_tile``  release 1.1's ECO tile DEF      netlist, placement, clock tree, ports, pins,  ``spare_g*``
                                              pin order, outline
``ctp``       release 1.3's routed block DEF  as for the tile                               ``spare_g*``
============  ==============================  ============================================  ===========

The structure check reports no finding on the spares' tied inputs and open
outputs. An ``[[allow]]`` entry for ``spare_g*`` fails as matching nothing
(run 2026-12-20-spares-trials), so neither configuration lists one. The
configurations of release 1.1's tile and release 1.3's block stay on main,
where make still builds the layouts that they judge, and ``make signoff`` no
longer builds release 1.2's block.

19.6 Targets
------------

The targets of release 1.4 are listed below with their derivation. They are
goals of the 1.4 configurations, except the reach and the groups, which
``make check-spares`` holds, the flat timing, which ``make check-flat``
holds against release 1.3's figures in the run record, and the port arcs,
which ``checks/port_arcs.py --points`` compares with release 1.3's hand-off
views.

==============================  =====================  ======================  ======================================================
Figure                          Release 1.3            Target                  Derivation
==============================  =====================  ======================  ======================================================
spare and tie cells             0 / 0                  180 in the tile, 360    12 groups of 15 in the tile, and at least 24 groups
                                                       or more in the top      in the top
placed cells                    9,170 / 24,401         release 1.3's and the   the frozen netlist keeps every functional cell, so
                                                       spares and ties         this replaces the top's 1.3 ceiling of 24,700
cells moved, removed, resized   not counted            0                       the frozen placement
cell area of the top            3,771.0 um2            at most 3,870 um2       as for release 1.3 (18.6)
setup and hold, both modes      tile +44.4 / +10.6,    no worse by more than   the spares hold no path, so only the tie wires'
                                block +20.7 / +2.5,    1 ps                    coupling can move timing
                                flat +8.3 / +8.8 ps
port arcs of the tile and       the reference          within 1 ps of          as above
block models                                           release 1.3's
own power on the workload at    4.412 mW               at most 4.432 mW        release 1.3's and 0.02 mW for the spares' leakage,
TT                                                                             under the 4.70 mW of 18.6
hold buffers of the top         682                    682                     the frozen netlist
tile utilization                58.0%                  within the floorplan    the groups take 12 by 1.4 um2 of the 2,456 um2 core
                                                       check's one point
distance from a functional      no groups              at most 20 um           the reach that a change in metal can span
cell to a group's centre
==============================  =====================  ======================  ======================================================

The figures of the final layout stand in the README and the run records.

20. Release 1.5
===============

Release 1.5 changes the block's function in metal and vias alone: a crossing
whose result word 0 carries the input error flag reports no cluster
(sections 3.1 and 8). The change is made on release 1.4's routed block with
the top's spares and is judged by sign-off's frozen check with
``base_layers`` kept. The tile, its views and the block's boundary stay
those of release 1.4.

20.1 Rule
---------

In a crossing whose word 0 has bit 52 set, every cluster slot of words 1 to
3 has its valid bit (bit 24j+23) low, and keeps the ET, η and φ that it
would have held. Word 0 is unchanged, and so is every crossing without the
flag. A flagged crossing's slots are therefore not zero where a cluster was
found, which section 8 states beside its rule for empty slots.

20.2 Gate point and timing
--------------------------

The word 0 register loads the flag of crossing n at its edge 40 and holds it
until the next crossing's edge 40, which comes at edge 65 of crossing n or
later. The merge shifts one winner into the result clusters at each of edges
50 to 57, and the last cluster word leaves at edge 66, from registers that
are loaded by then. One gate at the shift input, the winner's valid bit AND
NOT the held flag, therefore serves all eight slots.

============================================  ==========================================
Event                                         Edge of crossing n
============================================  ==========================================
flag of crossing n in the word 0 register     40 to the next crossing's 40 (at least 65)
picks into the result clusters                50 to 57
result words 0 to 3                           63 to 66
============================================  ==========================================

The path through the gate is timed as a single-cycle path, as is every other
path of the block, so it needs no exception. Synthesis keeps register
polarity, so the D net of the top slot's valid register
(``u_merge.clusters[191]``) is the winner's valid bit, and the QN net of the
flag register (``u_results.summary_word[52]``) is the inverted flag. In
release 1.4's block the winner's valid path had 94.0 ps of setup slack at SS
in sign-off's own timing session and 89.0 ps in the project's (``make
gate-slack``, on sign-off's netlist and parasitics), against about 25 ps
estimated for an AND2x2 and its wires, so the gate goes there. The gate, its
wires and the larger load on the inverter before it took 42.1 ps, which
leaves 46.9 ps, twice the block's worst slack. The fallback, a gate on each
slot's valid bit between the result clusters and the send multiplexer,
would take eight gates and 26 nets and is not needed.

The RTL patch gates at the same point, in ``ctp_merge`` at the shift input,
with the flag taken from the word 0 register in ``ctp_results``, so that the
ECO netlist is proved equal to the patched RTL with matched registers.

20.3 Spares and tap
-------------------

The gate is the free AND2x2 spare nearest the valid register's D pin. The
inverted flag is on four nets: the flag register's QN net and the outputs of
the three buffers that repeat it. The QN net and two of the buffer outputs
have wires on M5 to M7, so that rerouting them would change frozen layers.
The stage taps only a net whose wiring lies on M1 to M4, which is the output
of the hold buffer on the scan hop from the flag register. In functional and
capture modes that net carries the inverted flag. In shift mode every
register takes its scan input, so the gate's output is not used.

The tap lies 184 um from the gate, in the south strip. A single buffer drove
that wire with 555 ps of slew at SS, over the limit of 320 ps, so free spare
buffers repeat it. Each next buffer is the free BUFx2 nearest the gate within
80 um of the driver before it.

========================  ============  ============  =========================================
Spare                     Group         Place (um)    Use
========================  ============  ============  =========================================
``spare_g25_AND2x2_0``    g25 (east)    359.1, 84.1   the gate, 10.7 um from the load pin
``spare_g07_BUFx2_0``     g07 (south)   333.6, 5.3    first repeater, 79.5 um from the tap
``spare_g24_BUFx2_0``     g24 (east)    357.2, 49.3   second repeater, 67.5 um from the first
========================  ============  ============  =========================================

No cell is added, so a changed path that misses timing is fixed by its route
or by the choice of spare, never by a new buffer.

20.4 Stage
----------

The stage (``flow/spare_eco/spare_eco.mk``) runs on release 1.4's routed
spare block in ``build/spare_eco/top``.

1. ``port_nets.tcl`` lists the nets on each port's worst paths, as for
   release 1.4 (19.3).
2. ``flag_gate.tcl`` finds the registers, nets and pins by query, takes the
   spares of 20.3, moves their inputs from the tie nets to the functional
   nets and their outputs to the load, and removes the wires of every net
   whose connections changed. It writes the list of those nets and of the
   used spares.
3. In a session of its own, every other net is held as special wiring, the
   tracks next to the wires of the listed nets and of every clock net are
   blocked on M2 to M4, and ``route_nets.tcl`` routes only the changed nets
   on M2 to M4, with M1 for pin access. A violation that involves a changed
   net or two held wires fails the stage. Without the clock nets' blocks,
   the flag's wire ran 22 um on the next M4 track to a clock net of the
   replay registers, which added 1.1 fF to it and took 0.9 ps from the flat
   hold slack at FF.
4. ``splice_ties.tcl`` writes the new wires into the database, and the final
   stage extracts, reports and writes the database, DEF, netlist and GDS.
5. ``moved_nets.py`` compares the final DEF with release 1.4's. A start net
   that changes and is not on the list, or a changed net's wire outside M1 to
   M4 and V1 to V3, fails the stage.

No layout stage of releases 1.3 or 1.4 runs again. ``checks/spare_groups.py
--used`` takes the list of used spares, counts them as functional cells, and
judges the rest of each group as in section 19. The hand-off writes the
block's views as before, and compares its abstract, pin order and timing
views with release 1.4's, which it writes from release 1.4's block.

20.5 Sign-off configuration and targets
---------------------------------------

``signoff/ctp_1_5.toml`` judges the block with the patched copy's RTL and
bench, the patched top synthesized again as ``files.synth``, and release
1.4's spare tile. Its ``[frozen]`` start is release 1.4's routed spare
block, with ``base_layers``, placement, clock tree, ports, pins, pin order
and outline kept and M5 to M9 with V4 to V9 frozen. The netlist and the
logic cannot be kept by a change of function. The tile keeps its release 1.4
configuration and views. The 1.3 and 1.4 block configurations stay on main
under the names ``ctp_1_3`` and ``ctp_1_4``, and release 1.1's tile
configuration under ``ctp_tile_1_1``, and ``make signoff`` judges all of
them, each block after a whole run of the tile that it holds. It therefore
builds release 1.2's block again, the frozen start of the 1.3
configuration.

The targets are goals of the 1.5 configuration, except the layers, which the
frozen check holds, the port arcs, the abstract and the pin order, which the
hand-off compares with release 1.4's, and the hold buffers, which ``make
check-hold-buffers`` counts. Every target of the requirements holds as
before.

==============================  ======================  ======================================================
Figure                          Target                  Derivation
==============================  ======================  ======================================================
cells added, removed, resized   0                       a change in metal alone, with every cell of release
or moved                                                1.4 in its place
spares used                     the gate and its        the nearest free spares (20.3), each named with the
                                repeaters               cells that its group keeps
nets rerouted                   at most 10              the valid net, the tap, the gate's output, two
                                                        repeater outputs and three tie nets make eight;
                                                        the fallback would need 26
layers changed                  M1 to M4, V1 to V3      a V4 via lands on M5, which is frozen
placed cells of the top         24,871                  release 1.4's, since no cell is added
setup and hold, block and       no worse than release   the changed paths have tens of picoseconds to
flat, both modes                1.4 by more than 1 ps   spare, so only coupling moves the worst paths
port arcs of the block models   within 1 ps of          as above
                                release 1.4's
block LEF and pin order         release 1.4's, byte     the boundary does not change
                                for byte
own power on the workload at    within 0.02 mW of       three spares switch with the flag, at most once a
TT                              4.4125 mW (1.4)         crossing
hold buffers of the top         682                     no cell is added
==============================  ======================  ======================================================

A target that three well-founded attempts miss stays in ``signoff/pending``
with its best figure, and release 1.4 then stays the signed-off release.

20.6 Patched copy and tests
---------------------------

The change is ``eco/flagged_clusters.patch``, applied after release 1.1's
patch to a copy of its own (``build/spare_eco/src``): the top's RTL, the
model and the cases that it writes, and the copy of the testbench. Release
1.1's copy stays as it is, because the 1.3 and 1.4 block configurations
judge their netlists against it.

The bench flags some crossings itself while it runs, so its expected words
clear the valid bits wherever its own flag is set, and loading a case fails
if a flagged control word expects a valid slot. The errors run has these new
steps, since case files hold no timing and no resets.

* A flagged crossing with eight clusters, flagged by its case (E3 at edge
  20) and by the bench (E3 at edge 16, E2 on word 1).
* Clean crossings with eight clusters exactly 25 edges before and after a
  flagged one, flagged from word 1 and at its last idle edge.
* A crossing whose only error is a word at an idle edge (E3 at edge 13).
* A core reset inside a flagged crossing, at its edge 16 and at its edge 52,
  each followed by a clean crossing that starts at the first accepted edge
  after the reset.

``make check-flag-mutants`` runs the errors and early-first runs on seven
mutants of the gate (removed, moved to slot 0's output, on bit 22, the flag
taken from bit 51, inverted, taken before the word 0 register, and
registered at the pick clock), each of which must fail, and on the patched
RTL, which must pass.

21. Release 1.6, the 950 ps grade
=================================

Release 1.6 is a second speed grade of release 1.5's function: both levels
are laid out again from synthesis and closed with ``clk`` at 950 ps
(1.053 GHz) at SS, so that parts of this grade run the 1.002 GHz system
clock with 5% of frequency margin at the slow corner. Every other target of
the specification holds as for release 1.5. The grade is a drop-in part with
release 1.5's outlines, pins and pin order at both levels. Release 1.5 stays
the 998 ps product, and its chain of layouts and configurations does not
change.

21.1 Inputs
-----------

Both levels are synthesized from release 1.5's patched copy
(``build/spare_eco/src``, release 1.1's and release 1.5's patches, 20.6)
with the grade's constraints, and no RTL, patch, model, case or testbench
file changes. The synthesized and final netlists are proven equal to the
patched RTL, by sign-off's equivalence and RTL checks and by ``make
eq-grade-tile`` and ``make eq-grade-top``, and the patched copy's testbench
runs on the final netlists in sign-off's gate-level check. A path that the
layout cannot close is not retimed in the RTL. After three well-founded
attempts it would stay in ``signoff/pending`` with its best figure and its
cause, and the grade would not be signed off.

21.2 First timing run
---------------------

Release 1.5's routed tile and block were timed at 950 ps with sign-off's
netlists and parasitics, flat, by tile and with the tile's views (run
2026-12-21-grade-first-timing, ``make first-timing``). The 48 ps cycle
loss leaves 155 endpoints under 0 ps in flat timing at SS, in the classes
listed below. No endpoint at a tile port, a block input or output, or
between tiles falls under 0 ps, and hold does not depend on the period.

==================  ========  ======  ======  ======  ==========================================================
Class               Failing   998 ps  950 ps  Wire    Measure
==================  ========  ======  ======  ======  ==========================================================
tile internal       88        +44.1   -3.9    32 um   threshold-voltage swap in the tile's repair, flops included
scan outputs        1         +8.4    -39.6   391 um  the last flop of each chain at a lower threshold, and the
                                                      top's repeaters on the path to the west edge
clock gate enables  6         +22.9   -25.1   499 um  the top's repair with the grade's period, upsizing and
                                                      repeaters in the north strip
top internal        60        +16.3   -31.7   48 um   the top's repair with the grade's period
==================  ========  ======  ======  ======  ==========================================================

The worst flat path runs from tile 7's scan chain into ``scan_out[38]`` in
mode ``func``. The tile's part from its mean clock arrival to the
``scan_out[3]`` pin is 188 ps, and the top's part is 772 ps: 254 ps of
repeaters over the 391 um to the west edge, the 450 ps output budget, and
67 ps by which tile 7's registers are clocked after the block's mean
arrival. The chains keep the structure of section 11 (block chain 5t+s is
chain s of tile t), and the scan outputs keep 450 ps in mode ``func`` and
4 ns in mode ``shift``, with no exception added. Flat timing runs in the
layout tool's timer, whose output checks take the reference register's
early clock arrival, so the top's part of each output is 52.3 ps more than
sign-off's timer would give (run 2026-12-21-grade-first-timing, section 4).

21.3 Constraints
----------------

The grade has its own constraint files at both levels and in both modes
(``constraints/ctp_tile_950.*`` and ``constraints/ctp_950.*``), its own
layout and hold-repair constraints, and its own design files
(``designs/ctp_tile_950.json`` and ``designs/ctp_950.json``), from which the
testbench and sign-off's power check take the 0.950 ns period. ``clk`` is
950 ps. The ring clock (20 ns), scan shift (10 ns), uncertainty (30 ps
setup, 8 ps hold), the 5% derates and every exception of release 1.5 are
unchanged. The block's port budgets stay absolute (13.3), because the
drivers and serializers outside the block do not get faster with the
grade, so its port paths lose the whole 48 ps.

The tile budgets were derived once from release 1.5's routed block, which
has the grade's outline, pins and floorplan, in the flat session at SS of
21.2 (``flow/grade/tile_budgets.py``). The top's part of an input is its late
arrival at the tile's port buffer less the mean clock arrival at that tile's
registers. The top's part of an output is the period less 30 ps and the
path's slack, less the tile's own part from its mean clock arrival to the
driver of the port net. Between neighbours the channel's part is split off
and the rest is shared evenly. Each budget is the largest top's part of one
port over the eight tiles and every bit, rounded up to 5 ps, and the tile
keeps the rest of 920 ps (950 ps less the 30 ps setup uncertainty). The
grade's own block is not used, since the tile and the top would then depend
on each other. The grade's flat timing and model agreement confirm the
split. The budgets are listed below with release 1.5's.

==============================  ====  =========  ======  ==========  ===========
Ports                           Dir   Top part   Budget  Tile part   Release 1.5
==============================  ====  =========  ======  ==========  ===========
``tw_valid``, ``tw_et``         in    177.4 ps   180 ps  740 ps      300 ps
``tw_first``                    in    150.1 ps   155 ps  765 ps      300 ps
``cfg_apply``                   in    155.9 ps   160 ps  760 ps      300 ps
``rp_valid``, ``rp_first``      in    156.8 ps   160 ps  760 ps      400 ps
``rp_et``                       in    401.3 ps   405 ps  515 ps      400 ps
``rst_n``                       in    347.4 ps   350 ps  570 ps      400 ps
``rho``                         in    570.9 ps   575 ps  345 ps      550 ps
``scan_in[4:1]``                in    647.6 ps   650 ps  270 ps      400 ps
``rgn_valid``                   out   631.5 ps   635 ps  285 ps      550 ps
``rgn_sum``                     out   423.2 ps   425 ps  495 ps      550 ps
``row_valid``                   out   363.8 ps   365 ps  555 ps      550 ps
``row_sum``                     out   256.2 ps   260 ps  660 ps      550 ps
``cl_valid``                    out   707.0 ps   710 ps  210 ps      550 ps
``cl_data``                     out   366.6 ps   370 ps  550 ps      550 ps
``ex_*``                        both  2.7 ps     465 ps  455 ps      600 ps
``scan_out[4:1]``               out   771.7 ps   775 ps  145 ps      450 ps
==============================  ====  =========  ======  ==========  ===========

``scan_en`` is held in mode ``func`` and has no timed path there, so it
keeps 400 ps, and the ring ports and both ring scan ports keep 10 ns. The
budgets are derived port by port, because the valid bits pass through the
merge's and the sums' enables in the top: one budget for all north outputs
would have given every one of them the 210 ps of ``cl_valid``.

The project's checks take the configuration names, the constraint files,
the layouts and the views as make variables, with release 1.5's as
defaults, and ``make signoff`` runs them on the grade with ``GRADE_CHECKS``
(``flow/grade/grade.mk``).

21.4 Layout
-----------

Both levels are laid out again in ``build/grade`` by make stages that save a
database each, with the floorplan, grid, clock tree, scan and repair
scripts of sections 14 and 17 and the changes below. The tile is routed,
gets its spare groups by release 1.4's stage (19.4), and its views are
written from sign-off's parasitics of the final tile, one corner a session,
from the layout constraints with ``scan_en`` free, so that one view covers
both modes. The block is then synthesized and laid out on those views and
gets its spare groups the same way.

* The tile's repair may move the scan flops to the L and SL flavours of
  their size (ASAP7's R, L and SL cells share footprints), which the
  barred-cell list otherwise forbids. The chains' last flops drive the scan
  outputs, whose budget leaves the tile 145 ps, and the flop's
  clock-to-output is most of it.
* The tile's setup repair after the tree and on the global routes stops at
  60.5% of the core as the repair counts it (cells and taps, about
  1,447 um2), while hold repair takes what it needs. The spare groups then
  add 0.6 points. In trial T4 the tile's cells filled 55.4% of its core
  (1,360.4 um2) after the first placement at 950 ps, 57.9% once routed and
  58.5% with the spares.
* The block's chains are grouped by clock net as in 18.4, and a chain that
  ends on a synchronizer's first stage takes the last flop that is no first
  stage to its end, since the ring chain ended on two first stages in the
  first trial.

The trials that decided these are recorded in run 2026-12-21-grade-trials
and listed below, with sign-off's figures at SS (setup) and FF (hold).

=====  ===============================================  =====================================  =================
Trial  Change                                           Result                                 Measure next
=====  ===============================================  =====================================  =================
T1     tile with release 1.5's budgets at 950 ps        setup +25.7 ps, hold +4.9 ps, 58.7%    derived budgets
T2     tile with the budgets of release 1.5's eight     setup -12.3 ps at ``scan_out[2]``,     budgets by port,
       port groups                                      59.5% of the core                      flop thresholds,
                                                                                               area cap
T3     T2 with an area cap on setup and hold repair     repair stopped at the cap, no layout   cap on setup
                                                                                               repair alone
T4     budgets by port, flop thresholds, cap            setup +17.4 ps, hold +7.5 ps, 58.5%    block on T4
B1     block on T1's views                              placement stopped: ring chain ends on  chain end
                                                        two synchronizer first stages
B2     B1 with the chain end moved                      -22.5 ps on the global routes, by the  route on T4
                                                        flow's estimate
B3     block on T4's views                              block +26.6 / +8.4 ps, flat +16.9 /    none
                                                        +9.6 ps, hold repair 0 cells
=====  ===============================================  =====================================  =================

21.5 Sign-off, checks and make
------------------------------

``signoff/ctp_tile_950.toml`` and ``signoff/ctp_950.toml`` include the
locked limits of their level with the grade's settings
(``signoff/ctp_tile_950.settings.toml``, ``signoff/ctp_950.settings.toml``)
and hold the grade's goals. Their ``[frozen]`` start is release 1.5's final
layout of the level, with ports, pins, pin order and outline kept. The
block's tile macro is the grade tile with its views and the report of its
whole run.

``make signoff`` and ``make release`` build the grade besides release 1.5's
chain and judge each product on its own. Release 1.5's steps give the
verdict ``(release 1.5)`` and the grade's steps, whose names begin with
``grade_`` or end with ``_950``, give ``(950 ps grade)``. A miss of the
grade stands in ``signoff/pending`` under the grade's keys (``ctp_950:``,
``ctp_tile_950:`` or ``grade_``) and leaves release 1.5's verdict alone.
The hand-off writes the grade's views into ``build/handoff_950``. CI takes
the grade tile through global placement with its equivalence and early
sign-off, and runs the early sign-off on the grade top's synthesized
netlist.

21.6 Targets
------------

The grade's targets are listed below with their derivation. The period,
slacks, cell area and power are goals of the grade's configurations, the
utilization and SLVT shares are held by the floorplan check, the hold
buffers by ``make check-hold-buffers``, insertion and skew by the clock-tree
check, the tile models by the model agreement, the spare groups by ``make
check-spares-grade`` and the pins by the hand-off.

==============================  ========================  =====================================================
Figure                          Target                    Derivation
==============================  ========================  =====================================================
``clk`` period                  at most 950 ps            the system clock of 1.002 GHz with 5% of frequency
                                                          margin at SS
setup at SS, tile, block and    at least 0 ps             as for every release
flat, both modes
hold at FF and SS, tile,        at least 0 ps             as for every release
block and flat
tile utilization, final, with   58 +/- 1%                 the floorplan check of 14.1 on the frozen outline
the spares
top cell area                   at most 4,000 um2         release 1.5's 3,814.2 um2, with room for the top's
                                                          upsizing and repeaters
SLVT share                      at most 25% a partition   the specification's bar
block power, workload at TT,    at most 42.0 mW           the SRAMs' 16 mW at any clock and release 1.5's other
at 950 ps                                                 23.06 mW scaled to 24.23 mW make 40.2 mW, with
                                                          1.8 mW for lower thresholds and larger cells
hold buffers of the top         at most 1,000             as for release 1.2 (17.5)
clock insertion and skew        350 / 595 ps, 80 /        the clock targets of 14.10
                                100 ps
tile models against flat        within 10 ps, both modes  the model agreement of 15.4
timing
spare groups                    12 a tile, at least 24    section 19
                                in the top, reach 20 um
pins                            release 1.5's pin order   a drop-in part
                                files byte for byte, LEF
                                pins equal
function                        equivalence and the       21.1
                                patched copy's testbench
                                on the final netlists
==============================  ========================  =====================================================

22. Release 1.7
===============

Release 1.7 holds the update handshake to the count of 12.2 after a core
reset near the release and after a request raised again in Released, in both
products, the 998 ps block and the 950 ps grade, which take the place of
releases 1.5 and 1.6. A shift is taken at every ring edge at which the
loader samples ``ring_done`` low, and ``ring_done`` falls at ring edge 4
after the edge that samples ``ring_update`` low. The tile and every other
block of the top keep their RTL.

22.1 Handshake registers
------------------------

The registers of the handshake that release 1.7 changes are listed below.

======================  ==============================================================
Register                Rule
======================  ==============================================================
busy flag (core side)   follows the request as the core sees it through a core reset,
                        so it never drops while the request is high
second request          takes the request from the first register only while
register                ``ring_done`` is low, holds it until the busy flag answers, and
                        so lets it go at the ring edge after ``ring_done`` rises
request history         the first request register's values at the last three ring
                        edges, three registers
``ring_done``           rises as before, and falls at an edge at which ``ring_update``
                        is low and was sampled low at the four edges before, while
                        the core side is not busy
======================  ==============================================================

The core side leaves Complete a few ``clk`` cycles after ``ring_done``
rises, so it is idle through Done and Released, a request raised again in
Released never reaches it, and a core reset there starts no load. The count
of step 4 of 12.2 comes from the ring side's own registers. The one restart
that a core reset can still cause after ``ring_done`` rises is bounded in
12.2.

22.2 Patched copy and tests
---------------------------

The change is ``eco/update_handshake.patch``, applied after release 1.1's
and release 1.5's patches to a copy of its own (``build/handshake/src``).
No model, case or testbench file changes, since the model and the cases
hold no ring timing. Release 1.5's copy stays as it is, because release
1.5's configurations and the grade tile judge their netlists against it.

The update handshake bench (``tests/handshake``, ``make check-handshake``)
drives the block's ports alone. It checks that ``ring_done`` is sampled high
at ring edge 4 after the edge that samples ``ring_update`` low and low at
edge 5, that no shift is taken while ``ring_done`` is sampled high, that
every shift at an edge at which it is sampled low is taken, and that no byte
is lost or repeated. It fills the whole ring first with bytes whose
neighbours differ, so that every accepted shift changes ``ring_dout``, and
checks every byte against a model of the ring. Each case runs against three
loaders: one that shifts from ring edge 5 after the release (integration
notes, section 9), one that shifts once it samples ``ring_done`` low, and
one that holds ``ring_shift`` high throughout. The cases are listed below
with the runs on release 1.5's RTL and on release 1.7's at 998 ps (run
2026-12-22-handshake).

==========================================  =====  ===========  ===========
Case                                        Runs   Release 1.5  Release 1.7
                                                   failures     failures
==========================================  =====  ===========  ===========
S0, no reset                                24     0            0
S1, core reset from 40 ns before to 40 ns   1,449  215          0
after the release, 0.5 ns steps, held 1 to
3 ``clk`` edges
S2, S1 with a crossing at the first         1,449  703          0
accepted edge after the reset
S3, ``ring_update`` raised again at ring    12     12           0
edge 1 to 4 of Released
S4, core reset 1 to 19 ns after ring edge   228    207          0
R+2, held 50 to 110 ``clk`` edges, with a
crossing at the first accepted edge
==========================================  =====  ===========  ===========

``make check-handshake`` runs the bench at 998 ps and at 950 ps, and ``make
check-handshake-release-1-5`` runs it on release 1.5's copy, where it
fails. In S4 ``ring_done`` rises from the loads made before the reset in
every run, as 7.1 of the interface allows.

22.3 Layout
-----------

Both products' tops are synthesized from the patched copy and laid out
again, the 998 ps block in ``build/handshake`` on release 1.4's spare tile
with the scripts of release 1.3, the grade's block in ``build/grade`` on the
grade tile. Each keeps release 1.5's outline, pins and pin order and gets
its spare groups (19.4). The tiles are not laid out again. Both blocks take
the hooks of ``flow/handshake``, and the grade's block a stage of
``flow/grade`` after detailed routing, listed below.

=====================  ================================================================
Stage                  Rule
=====================  ================================================================
placement              a box of three rows by 5.4 um at each point of the south strip's
                       spare grid and halfway between two of them is kept free of cells
                       and of M2 wires until the fill, which then takes it, so that the
                       spare groups find room within reach of the feeder's cells
placement repair       the input buffers of ``rst_n`` and ``ring_rst_n`` are marked
                       ``dont_touch``, since the setup repair removes buffers that no
                       timed path needs, and sign-off wants one at every port
placement, 998 ps      a ring byte placed in the south strip east of 280 um moves to the
                       middle of the north strip, beside the coefficient registers that
                       it feeds, before the chains are stitched
clock tree             each SRAM's clock feed buffer (14.10) stands beside the driver of
                       the tree net that feeds it, with the wire to the SRAM on its own
                       output, and climbs one buffer at a time until the SRAM leads the
                       registers by 60 ps. A feed buffer at the SRAM hangs up to 100 um
                       of wire on a net near the root and slows every branch below it.
global routing         the repair's wire estimates take the extraction rules, through a
                       hook in ``tools``, so that the hold repair sees the clock
                       arrivals that sign-off sees
detailed routing,      the routed block is extracted, the tiles' ring registers (tile
grade                  pins plus the FF view's insertion) and the top's are measured at
                       FF, and ``BUFx4`` then ``BUFx2`` pads before the root of the
                       top's ring register tree, in filler gaps and kept ``dont_touch``,
                       bring the top's registers to 20 ps after the tiles', the aim of
                       14.10, none passing it (``flow/grade/ring_balance.tcl``). The
                       placement's estimate at SS puts both sides level, while before
                       the pads the routed block clocks the top's 40.9 ps before the
                       tiles' at FF, which flat timing counts against the ring
                       outputs' hold (run 2026-12-22-ring-balance). The hold repair on
                       the extracted block follows.
=====================  ================================================================

22.4 Sign-off and targets
-------------------------

``signoff/ctp_1_7.toml`` judges the 998 ps block with the patched copy's
RTL and bench, its synthesized netlist and release 1.4's spare tile, after a
whole run of that tile. Its ``[frozen]`` start is release 1.5's final block,
with ports, pins, pin order and outline kept. The grade keeps its
configurations, whose design file names release 1.7's copy. ``make
signoff`` judges release 1.5's chain as before, release 1.7's block with the
checks of 21.5 on its own layouts, and the grade, and prints a verdict for
each. The targets of release 1.7's block are listed below. The grade keeps
those of 21.6.

==============================  ==================  ===========================================
Figure                          Target              Derivation
==============================  ==================  ===========================================
``clk`` period                  998 ps              the locked limits
setup and hold, tile, block     at least 0 ps       as for every release
and flat, both modes
top cell area                   at most 3,870 um2   as for release 1.3 (18.6)
own power on the workload at    at most 4.70 mW     as for release 1.3 (18.6)
TT
hold buffers of the top         at most 1,000       as for release 1.2 (17.5)
clock insertion and skew        350 / 595 ps, 80 /  the clock targets of 14.10
                                100 ps
spare groups                    at least 24 in the  section 19
                                top, reach 20 um
pins                            release 1.5's pin   a drop-in part
                                order byte for
                                byte, LEF pins
                                equal
function                        equivalence and     22.2
                                the patched copy's
                                testbench on the
                                final netlists
==============================  ==================  ===========================================
