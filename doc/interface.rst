.. ============================================================================
.. interface.rst : Cliffside-CTP ports, ring registers and handshake
.. ============================================================================

=======================
Cliffside-CTP interface
=======================

1. Design
=========

Cliffside-CTP takes the towers of one bunch crossing as 13 words at its south
edge and returns four result words at its north edge, at the same latency for
every crossing. Its gains, thresholds and coefficients are loaded through a
ring of byte registers that enters and leaves at the west edge on its own
clock, ``ring_clk``, and an update handshake hands them to the core. Inside,
the eight tiles (``ctp_tile``) sit in one row, and their ports form the second
interface that the top is built and verified against.

Formats, arithmetic and the schedule are those of the specification,
*Cliffside-CTP cluster and sum processor*. A reference such as "section
12.2" is to the specification, and a bare number such as 5.3 is to a section
of this document. Edges are counted as in section 2, and a pin value "at an
edge" is the value that the receiving register samples at that edge.

2. Block ports
==============

2.1 Port list
-------------

The block ports are listed below. The edges column names the section that
gives the edges at which a port is sampled or driven. The delay budgets of
the ports are those of section 13.3, and the values of the outputs in reset
those of section 11. Inputs are not reset.

===============  ===  ====  ============  =============  ===========
Port             Dir  Bits  Clock         Side           Edges
===============  ===  ====  ============  =============  ===========
``clk``          in   1     ``clk``       south, middle  section 11
``rst_n``        in   1     asynchronous  south, middle  section 11
``in_valid``     in   1     ``clk``       south          section 3.1
``in_first``     in   1     ``clk``       south          section 3.1
``in_tower``     in   384   ``clk``       south          section 3.1
``in_halo``      in   36    ``clk``       south          section 3.1
``res_valid``    out  1     ``clk``       north, middle  section 8
``res_first``    out  1     ``clk``       north, middle  section 8
``res_data``     out  64    ``clk``       north, middle  section 8
``ring_clk``     in   1     ``ring_clk``  west           section 11
``ring_rst_n``   in   1     asynchronous  west           section 11
``ring_shift``   in   1     ``ring_clk``  west           5.1
``ring_update``  in   1     ``ring_clk``  west           5.1
``ring_din``     in   8     ``ring_clk``  west           5.1
``ring_dout``    out  8     ``ring_clk``  west           4.2
``ring_done``    out  1     ``ring_clk``  west           5.1
``scan_en``      in   1     static        west           section 11
``scan_in``      in   48    shift         west           section 11
``scan_out``     out  48    shift         west           section 11
===============  ===  ====  ============  =============  ===========

The bits of ``in_tower`` that hold rings 3t to 3t+2 lie under tile t. Each
reset is asserted asynchronously and released through a synchronizer in its
own domain. The scan ports carry data in mode ``shift`` only, with the chain
numbering and clock domains of section 11. The effect of ``rst_n`` on
``ring_done`` is given in 7.1.

2.2 Input and result words
--------------------------

A crossing is taken as section 3.1 gives, and the outcome of every other use
of ``in_valid`` and ``in_first`` is listed in 6.1. The result of a crossing
comes at the edges of section 8, in the layout given there. ``res_valid`` is
low at every other edge. Two results never overlap, because crossings start at
least 25 edges apart and a result lasts four edges.

3. Tile ports
=============

The tile ports are listed below. The timing column names the row of the tile
timing table (section 9) that gives the port's edge, counted from the edge T
at which the tile samples a ``tw_*`` word or U for a ``rp_*`` word. The
delay budgets of the tile pins are those of section 13.3. For an input, the
last column is the value that the top drives while its logic is in reset.

================  ===  =====  ============  =====  ==============================================  ============
Port              Dir  Bits   Clock         Side   Timing                                          Reset value
================  ===  =====  ============  =====  ==============================================  ============
``clk``           in   1      ``clk``       south
``rst_n``         in   1      ``clk``       south  synchronous core reset, active low
``ring_clk``      in   1      ``ring_clk``  south
``ring_shift``    in   1      ``ring_clk``  south  the block's accepted shift                      low
``cfg_apply``     in   1      ``clk``       south  with ``tw_first``, or alone (section 13.2)      low
``scan_en``       in   1      static        south
``scan_in``       in   5      shift         south
``scan_out``      out  5      shift         south                                                  last register of the chain
``tw_valid``      in   1      ``clk``       south  ``tw_*`` word sampled (T)                       low
``tw_first``      in   1      ``clk``       south  ``tw_*`` word sampled (T)                       low
``tw_et``         in   48     ``clk``       south  ``tw_*`` word sampled (T)                       none
``rp_valid``      in   1      ``clk``       south  ``rp_*`` word sampled (U)                       low
``rp_first``      in   1      ``clk``       south  ``rp_*`` word sampled (U)                       low
``rp_et``         in   48     ``clk``       south  ``rp_*`` word sampled (U)                       none
``rgn_valid``     out  1      ``clk``       north  ``rgn_valid`` after word 12                     low
``rgn_sum``       out  78     ``clk``       north  with ``rgn_valid``                              none
``rho``           in   9      ``clk``       north  ``rho`` held for the crossing                   none
``row_valid``     out  1      ``clk``       north  ``row_valid`` and ``row_sum`` for it            low
``row_sum``       out  22     ``clk``       north  ``row_valid`` and ``row_sum`` for it            none
``cl_valid``      out  1      ``clk``       north  ``cl_valid`` after word 12                      low
``cl_data``       out  21K    ``clk``       north  with ``cl_valid``                               none
``ex_w_in``       in   18     ``clk``       west   ``ex_*_out`` for it, and ``ex_*_in`` taken      none
``ex_w_out``      out  18     ``clk``       west   ``ex_*_out`` for it, and ``ex_*_in`` taken      none
``ex_e_in``       in   18     ``clk``       east   ``ex_*_out`` for it, and ``ex_*_in`` taken      none
``ex_e_out``      out  18     ``clk``       east   ``ex_*_out`` for it, and ``ex_*_in`` taken      none
``ring_din``      in   8      ``ring_clk``  west   a byte with each accepted shift                 none
``ring_dout``     out  8      ``ring_clk``  east   the tile's last ring byte                       none
================  ===  =====  ============  =====  ==============================================  ============

The flags of every tile are high at the edges of a crossing listed below and
low at every other edge. The edges are counted from the crossing's edge 0 at
the block, so T is k+1 and U is 27+k for word k. The flags are therefore low
in a crossing's idle slot, while no crossing is in flight, and from the
second edge of a core reset until the first crossing after it. A crossing
that a core reset drops raises no flag after the reset's first edge.

=============  ========  ============================================
Port           Edges     Row of the tile timing table
=============  ========  ============================================
``tw_valid``   1 to 13   ``tw_*`` word sampled (T)
``tw_first``   1         ``tw_*`` word sampled (T), word 0
``row_valid``  5 to 17   ``row_valid`` and ``row_sum`` for it (T+4)
``rgn_valid``  18        ``rgn_valid`` after word 12 (T+5)
``rp_valid``   27 to 39  ``rp_*`` word sampled (U)
``rp_first``   27        ``rp_*`` word sampled (U), word 0
``cl_valid``   49        ``cl_valid`` after word 12 (U(12)+10)
=============  ========  ============================================

``row_valid`` is therefore high once for each of the 13 words, and the low
row of word 0 and the high row of word 12 are halo rows, which the sums leave
out (section 7.2), so their part of ``row_sum`` is free. ``rho`` holds one
value from edge 29 to edge 41 of each crossing. Tile 0's ``ex_w_in`` and tile
7's ``ex_e_in`` carry rings -1 and 24, less ρ, from the top (section 6.1).
Tile 0's ``ex_w_out`` and tile 7's ``ex_e_out`` are not used.

``tw_et``, ``rp_et``, tile 0's ``ex_w_in`` and tile 7's ``ex_e_in`` are
defined only at the edges at which the tile takes them. Their registers in
the top are behind clock gates (section 11) and load only at the edges of a
crossing in flight, so between crossings each keeps its last word. A
``tw_et`` word is zero where its input word was missing, as before.

``cfg_apply`` is the same at every tile and is high only at the loads of
5.1, one edge after the core makes them. A load at the start of crossing n
comes at its edge 1, with ``tw_first``, and writes set n mod 2. An idle load
comes with ``tw_valid`` low, one edge after an edge at which no crossing was
between its edges 1 and 49, and writes both sets. ``cfg_apply`` is never
high with ``tw_valid`` alone or while no update is in progress. It is also
never high while the core side is in Complete and sees the request, apart
from the loads that follow a core reset in that state (7.1).

``scan_in[0]`` and ``scan_out[0]`` belong to the tile's chain on ``ring_clk``,
and the others to its chains on ``clk``. The tile's ``ring_din`` feeds the
first of its 26 bytes in the byte map of section 12.1, and its ``ring_dout``
shows the last one. Each tile's ``ring_din`` is its west neighbour's
``ring_dout``, and tile 0's is the block's ``ring_din``. The tile's
``ring_shift`` is high only at the ring edges at which the block accepts a
shift (5.2), so never while the block's ``ring_shift`` or ``ring_rst_n`` is
low or ``ring_done`` is high. ``ring_dout`` changes only after a ring edge at
which ``ring_shift`` is high.

``rst_n`` at the tile is low from the first ``clk`` edge after the block's
``rst_n`` falls until edge 1 after the reset ends (section 11), so for at
least two edges. It is sampled like any other input. The tile takes a word
at any edge at which it samples ``rst_n`` high, so after a core reset its
first ``tw_first`` comes one edge after the block's first accepted
``in_first``.

4. Configuration ring registers
===============================

4.1 Bytes in shift order
------------------------

The ring moves one place at each ``ring_clk`` edge at which a shift is
accepted (5.2), and holds at every other edge, so a loader may pause at any
byte. Byte i of an update, counting from i = 0 for the first byte sent, ends
at position 303 - i of the byte map (section 12.1). The coefficients are
therefore sent first, starting with bits 11:8 of Cy(23), and the gains of
tile 0 last, ending with the gain of ring 0 for bin 0.

The byte registers keep their value through either reset (section 11). Unused
bits are stored and shifted like the others, and they take no part in the
tables.

A tile's threshold (positions 26t + 24 and 26t + 25) is a strict bound, so a
tower is a seed only when its e is above it (section 6.3). A threshold of 511
turns the clusters of that tile off, and a threshold of 0 leaves only the
neighbour tests. Release 1.0 also took a tower whose e equals the threshold.

4.2 Read-back at ring_dout
--------------------------

``ring_dout`` shows position 303 and changes only after an accepted shift.
At the j-th accepted shift of an update (j = 1 for the first) the loader
samples the byte that was sent as byte j - 1 of the previous update. An
update therefore returns the previous contents at ``ring_dout`` in the order
in which they were sent, and as many accepted shifts again return the
update's own bytes. Its value after power-up is given in section 11.

5. Update handshake
===================

5.1 Sequence
------------

An update passes through the steps below. Ring edges are rising edges of
``ring_clk``, and the request is the first of the two registers that sample
``ring_update`` (section 12.2), the one that stops the shifts.

1. With ``ring_update`` and ``ring_done`` low, the loader sends the 304 bytes
   on ``ring_din`` with ``ring_shift`` high, in the order of 4.1.
2. The loader raises ``ring_update``. The first ring edge at which it is high
   registers the request (edge R). A shift at edge R is still accepted and
   its byte belongs to the update. No shift is accepted after edge R until
   step 7. The second register takes the request at the next ring edge and
   passes it to the core's synchronizer. It holds the request until the core
   side's busy flag answers it, so the core sees a request however short, and
   lets it go at the ring edge after ``ring_done`` rises.
3. The core accepts the request at the start of a crossing n, in the window
   of 5.3, or at once where no crossing is in flight (an idle load).
4. At the start of crossing n every tile loads set n mod 2 from its ring
   bytes, and the top loads the coefficients. At the start of crossing n+1
   every tile loads the other set. Where no crossing is in flight, the core
   makes the loads that it still owes in one idle load of both sets and the
   coefficients (specification, section 12.2).
5. ``ring_done`` rises after the second load, where the request has stayed
   high since the core took it. The loader first samples ``ring_done`` high at
   the fourth to sixth ring edge after the second load, at ring edge R+5 with
   the input idle. The second register then lets the request go, and the core
   side returns to Idle.
6. The loader lowers ``ring_update`` once it samples ``ring_done`` high.
7. Counting the ring edge that samples ``ring_update`` low as edge 0,
   ``ring_done`` falls at ring edge 4 (specification, section 12.2, step 4).
   The first shift of the next update is accepted at the first ring edge at
   which ``ring_done`` is low, ring edge 5.

With the input idle, the loader samples ``ring_done`` high at ring edge R+5
(step 5), so an update completes without traffic. Because the core sees the request only through the
second register, every load copies bytes that have settled since the last
accepted shift, also where ``ring_update`` is raised together with the last
shift (section 12.2).

5.2 States
----------

The handshake as seen at the ring pins has the four states below. The request
column is the first request register. A shift is accepted at a ring edge when
``ring_shift`` is high there, the state before that edge is Idle, the second
request register is low, and the core side's busy flag, synchronized into
``ring_clk``, is low. The core side is busy in Waiting, First and Complete,
and in Idle until it sees the request low. In normal operation the flag is
low whenever the ring side is Idle. It holds shifts off only after a ring
reset or an early fall of ``ring_update``, until the core has made the load
that it owes. The second request register falls at the ring edge after
``ring_done`` rises, so the core side is back in Idle through Done and
Released.

===========  ========  =============  ========  =========================================================
State        Request   ``ring_done``  Shift     Left when
===========  ========  =============  ========  =========================================================
Idle         low       low            accepted  a ring edge samples ``ring_update`` high (to Requested)
Requested    high      low            ignored   the core has made both loads for an unbroken request (to Done)
Done         high      high           ignored   a ring edge samples ``ring_update`` low (to Released)
Released     low       high           ignored   ``ring_update`` is low at a ring edge and at the four before it (to Idle)
===========  ========  =============  ========  =========================================================

A ring reset returns the ring side to Idle from any state (7.2).

The core side has the states below. A core reset returns it to Idle from any
state (7.1).

========  ===========================  ==============================================================
State     Holds                        Left when
========  ===========================  ==============================================================
Idle      no request                   the request is seen (to Waiting)
Waiting   request seen, no set loaded  a crossing n starts (to First, loading set n mod 2 and the
                                       coefficients), the core is idle (to Complete, loading both sets
                                       and the coefficients), or the request is seen low (to Idle)
First     set n mod 2 loaded           crossing n+1 starts, loading the other set, or the core is idle,
                                       loading both sets and the coefficients (either way to Complete
                                       where the request has been seen high throughout First, else to
                                       Idle)
Complete  both sets loaded             the request is seen low (to Idle)
========  ===========================  ==============================================================

``ring_done`` rises when the ring side sees the core side in Complete while
the first request register is high. A core side that saw the request low
during First returns to Idle at the second load without raising
``ring_done``, and a request that is high again is then a new update
(section 12.2). A core reset while the ring side is in Done or Released
leaves ``ring_done`` high, and it falls as in step 7 of 5.1 (7.1).

5.3 Acceptance window
---------------------

With traffic, the core takes a request at the first or the second crossing
of the window that section 12.2 gives (step 3). Call them n0 and n0+1. Every
crossing before the accepted one runs on the old tables, and the accepted
crossing and every later one on the new tables. The switch is therefore
monotonic and falls on one of two known crossings. Crossing n-1, whose pass
two runs during pass one of crossing n, keeps its own set, which is not
written before crossing n+1 starts.

The core is idle at a ``clk`` edge when no crossing is between its edges 1
and 49. At such an edge without a start, a request that the core has seen is
taken by an idle load, and every crossing that starts later runs on the new
tables. A crossing that starts at that edge takes the request by step 3 of
5.1 instead, and runs on the new tables too. Where the traffic stops after the
first load, the idle load at edge 50 of crossing n completes the update. A
crossing that starts while the request is still in the synchronizer runs on
the old tables, and the core is then not idle until its edge 50, so the
window rule above holds.

6. Where requests meet
======================

6.1 Input word
--------------

Below, a word edge is edge 1 to 12 of the crossing in progress and an idle
edge is edge 13 to 24 (section 3.1). A crossing is in progress from its edge 0
to its edge 24. An error flag goes into result word 0 of the crossing in
progress. The outcome of each case is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``in_valid`` low at a word edge
     - E1, flagged. The word is all zero in both passes.
   * - ``in_first`` with ``in_valid`` at a word edge
     - E2, flagged. The word is used as the word of that edge, the crossing
       keeps its edge 0, and no crossing starts.
   * - ``in_valid`` high at an idle edge, with or without ``in_first``
     - E3, flagged. The word reaches neither the tiles nor a bank, and no
       crossing starts.
   * - ``in_valid`` low at an idle edge
     - The normal idle slot.
   * - ``in_first`` without ``in_valid``
     - No effect. At a word edge the missing word is E1.
   * - ``in_valid`` without ``in_first``, no crossing in progress
     - Ignored, with no flag.
   * - ``in_first`` with ``in_valid``, no crossing in progress
     - A crossing starts, with this word as word 0.
   * - ``in_first`` less than 25 edges after the edge 0 of the crossing in
       progress
     - E2 or E3 as above. The words that follow it fill the remaining word
       edges of the running crossing, count as E3 at its idle edges, and are
       ignored without a flag after them. The crossing that the source meant to
       start is lost and gives no result.
   * - ``in_first`` in a core reset, or before the first accepted edge (7.3)
     - Ignored together with the words that follow it, with no flag and no
       result.

A flagged crossing (E1, E2 or E3) reports every cluster slot with its valid
bit low, while its other fields and word 0 are those of an unflagged
crossing (specification, section 8). The crossing before and the crossing
after, even 25 edges away, keep their clusters.

6.2 Replay banks
----------------

Each crossing writes its words into bank (crossing count mod 2) and reads
them back for pass two on the schedule of section 9. A read and a write never
meet on one macro at one edge. This matters because each macro has a single
port with no write mask (section 10), so one edge cannot serve both.

They never meet because consecutive crossings use different banks, so
crossing n+1 writes the other bank while crossing n reads its own. The next
crossing to use the bank of crossing n is n+2, which starts at least two
crossing intervals after n and writes only after crossing n's last read
(section 9). A crossing reads only the addresses that it has written itself,
so the banks need no reset and never return the words of an earlier crossing.
After a core reset the crossing count starts again at 0, and the reads of the
crossings in flight stop with them, so the first crossing after the reset
meets no read in either bank.

6.3 Table sets, coefficients and ρ
----------------------------------

A table set is written at the start of a crossing of its parity, or by an
idle load, and is read by both passes of crossings of that parity. Set n mod
2 is written again at the start of crossing n+2 or by an idle load, in either
case after the last use by crossing n, and an assertion in the tile holds that
order (section 12.2). The write at the start of crossing n comes before its
first use, so every word of crossing n sees the loaded set.

The coefficients are held once, in the top. They are loaded at the start of
the accepted crossing n, or by an idle load, and are used by pass one only,
which for crossing n-1 ends before crossing n can start (section 12.2).

ρ of a crossing is held at the tiles over the edges that section 9 gives.
That hold is shorter than the least distance between two crossings, so the
holds of two crossings never meet.

6.4 Ring and handshake
----------------------

The outcome of each case on the ring is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ring_shift`` in Requested, Done or Released
     - Ignored. No byte moves and ``ring_dout`` holds.
   * - ``ring_shift`` and ``ring_update`` first high at one ring edge
     - The shift is accepted and the request is registered at that edge. The
       update carries the byte of that shift, and the core still copies settled
       bytes (5.1).
   * - ``ring_update`` raised at a ring edge after the last shift
     - The normal sequence of 5.1.
   * - ``ring_update`` lowered in Requested
     - Not allowed (section 12.2). The outcome is that of a ring reset in
       Requested (7.2). Shifts are accepted again once the core side is no
       longer busy.
   * - ``ring_update`` lowered in Requested and raised again
     - The core makes the loads of the update it has taken without raising
       ``ring_done``, on the same bytes. The request that is high again is a
       new update, which loads both sets (section 12.2).
   * - ``ring_update`` raised with the input idle
     - The core makes an idle load of both sets and the coefficients, and
       the loader first samples ``ring_done`` high at ring edge R+5 (5.1,
       step 5).
   * - ``ring_update`` raised again in Released
     - No shift can be accepted in between, so the ring holds the same bytes.
       The request does not reach the core, which makes no load.
       ``ring_done`` stays high while ``ring_update`` is high, and falls as in
       step 7 of 5.1, counted from the edge that samples ``ring_update`` low
       again.
   * - ``ring_shift`` or ``ring_update`` in a ring reset or before the first
       accepted edge (7.3)
     - Ignored.
   * - A core reset during an update
     - As listed in 7.1.
   * - A ring reset during an update
     - As listed in 7.2.

7. Resets
=========

7.1 Core reset alone
--------------------

A core reset alone has the effect of section 11. In mid-traffic it shows at
the ports as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or state
     - Outcome
   * - ``in_*``
     - No word is taken from the first ``clk`` edge after ``rst_n`` falls until
       the first accepted edge (7.3). The later words of a crossing cut by the
       reset are ignored without a flag.
   * - ``res_*``
     - As section 11 gives. A result word may still be sampled at the first
       ``clk`` edge after ``rst_n`` falls, and a result cut there is discarded
       by the receiver.
   * - Crossing count
     - Starts at 0 with the first crossing after the reset.
   * - Replay banks
     - Keep their contents, which no later crossing reads before writing them
       (6.2).
   * - Table sets, coefficients
     - Kept, so the crossings after the reset run on the tables loaded before
       it.
   * - Ring pins
     - Not affected. Shifts and requests are taken as the handshake allows.

An update in progress at a core reset ends as listed below, by the state of
the ring side at the reset. Section 12.2 gives the rule.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Outcome
   * - Idle
     - No update is in progress.
   * - Requested
     - The request is still high. The core is idle after the reset, so the
       update starts again at once, by an idle load at edge 2 after the reset,
       or by the first load where a crossing starts at that edge. The
       crossings in flight at the reset are dropped, and every crossing after
       the reset runs on the new tables. ``ring_done`` rises after the second
       load after the reset. Where the reset comes after the second load,
       ``ring_done`` may rise from the loads made before the reset, which
       hold the same bytes.
   * - Done
     - ``ring_done`` stays high, and falls as in step 7 of 5.1. The core side
       sees the request low from a few ``clk`` cycles after the ring edge that
       follows the rise of ``ring_done``, so it makes no load after the reset.
       A reset that ends before then loads the sets again from the same
       bytes, and the core side is idle again within 55 ``clk`` cycles of
       that ring edge, before ``ring_done`` can fall (specification, section
       12.2).
   * - Released
     - The core side is Idle, and ``ring_done`` falls as in step 7 of 5.1.

7.2 Ring reset alone
--------------------

A ring reset alone has the effect of section 11. Processing goes on, and
every result is the same as without the reset. In mid-traffic the reset shows
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or state
     - Outcome
   * - ``ring_shift``, ``ring_update``
     - Ignored from the fall of ``ring_rst_n`` until the first accepted edge
       (7.3).
   * - Ring bytes, ``ring_dout``
     - Unchanged. The next accepted shifts return the bytes held (4.2).
       Where the core owes a load, shifts stay ignored until it is made.
   * - ``ring_done``
     - Low, and it stays low until an update requested after the reset is
       complete.
   * - Requested, not accepted
     - The update is abandoned and no set is loaded.
   * - Requested, accepted by the core
     - The core makes both loads (section 12.2) without raising ``ring_done``,
       the second at the next crossing start or idle load, within 50 ``clk``
       edges. No shift is accepted before it, so both sets hold the update's
       bytes. The loader repeats the update, since ``ring_done`` did not
       rise.
   * - Done or Released
     - The tables are complete. The core side returns to Idle when it sees the
       request low.
   * - New request after the reset
     - A new update. The core accepts it only after any earlier update is
       complete, and it loads both sets itself.

After a ring reset the first shift is accepted at ring edge 2 where the core
side is not busy, and at ring edge 5 at the latest (specification, section
11). A core reset that comes while the core still owes the second load of an
update whose request is already low drops that load, and the sets can then
differ until the loader repeats the update (section 12.2).

7.3 First transfers after a reset
---------------------------------

The first transfer that each port takes after a reset ends is listed below.
"No break" means that the port works through the other domain's reset as
without it.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Port
     - After ``rst_n`` ends
     - After ``ring_rst_n`` ends
   * - ``in_first``, with its word
     - The first accepted edge of section 11
     - No break
   * - ``res_*``
     - Word 0 of the first crossing started after the reset, at the edges of
       section 8
     - No break
   * - ``tw_*`` at a tile
     - One edge after the first accepted ``in_first``
     - No break
   * - ``rp_*`` at a tile
     - On the schedule of that crossing (section 9)
     - No break
   * - ``ring_shift``, with ``ring_din``
     - No break
     - The first accepted edge of section 11, edge 2 or, where the core
       still owes a load, at the latest edge 5
   * - ``ring_update``
     - No break
     - The first accepted edge of section 11
   * - ``ring_dout``
     - No break
     - Changes first after the first accepted shift
   * - ``ring_done``
     - As listed in 7.1
     - Low until a later update is complete
