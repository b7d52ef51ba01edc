.. ============================================================================
.. 2026-12-22-handshake.rst : release 1.7, update handshake repair and layouts
.. ============================================================================

========================================
Release 1.7, the update handshake repair
========================================

1. Fault
========

Releases 1.5 and 1.6 could refuse a shift at a ring edge at which the loader
samples ``ring_done`` low, in three cases on legal input. The loader is not
told, so every later byte of its next update lands one position off.

- A core reset near the release. ``ctp_handshake`` cleared ``busy`` as soon
  as the core reset was asserted, while the request was still high, and
  took the request again two edges after the reset. The ring side's
  two-flop synchronizer could sample the low pulse of a few ns at one ring
  edge, so ``ring_done`` fell an edge early, and the next sample of ``busy``
  refused the shift at the first edge with ``ring_done`` low. A reset 15.5
  to 19.5 ns after the release made ``ring_done`` fall at ring edge 3.
- ``ring_update`` raised again in Released. The second request register took
  it from the first while ``ring_done`` was high, so the core reloaded the
  same bytes as a new update, while ``ring_done``'s clear term looked only at
  registers that did not yet show that request. ``ring_done`` fell at the
  release edge and shifts were refused up to ring edge 5.
- A core reset that restarts the update, with a crossing at the first
  accepted edge. The restart was a first load, the second load waited for
  edge 50 of that crossing, and ``busy`` held ``ring_done`` past ring edge 4.

2. Repair
=========

``eco/update_handshake.patch`` changes ``ctp_handshake`` and
``ctp_ring_top`` (specification, section 22.1). ``busy`` follows the request
as the core sees it through a core reset. The second request register takes
the request only while ``ring_done`` is low, so it lets it go at the ring
edge after ``ring_done`` rises, the core side is idle through Done and
Released, and a request raised again never reaches the core. Three
registers hold the first request register's last three values, and
``ring_done`` falls once ``ring_update`` has been low at five edges and the
core side is idle, so the count of step 4 of 12.2 no longer rests on the
round trip through the core.

A first version kept the second register high through Done and made the
second load at the edge after a first load made while the core was idle.
That put ``cfg_apply`` on a word edge, which the tile port probes of
sign-off's testbench refuse (2 of 12 runs failed, ``cfg_apply inside a
crossing's words``). Letting the request go once ``ring_done`` is high
removes the restart itself instead, and the probes pass.

3. Bench
========

The update handshake bench (``tests/handshake``) was written from the
interface and the specification alone, and drives the block's ports. Its
results at 998 ps are listed below (``make check-handshake``, ``make
check-handshake-release-1-5``). The run at 950 ps gives the same counts on
release 1.7's RTL.

==========================================  =====  ===========  ===========
Case                                        Runs   Release 1.5  Release 1.7
                                                   failures     failures
==========================================  =====  ===========  ===========
S0, no reset                                24     0            0
S1, core reset at the release               1,449  215          0
S2, S1 with a crossing after the reset      1,449  703          0
S3, ``ring_update`` raised again            12     12           0
S4, long core reset after the idle load     228    207          0
==========================================  =====  ===========  ===========

Some lines of release 1.5's log::

    FAIL S3 ring_update raised again in Released: loader C, raise at edge 1: ...
    S1 core reset at the release: 1449 runs, 215 failures, 0 runs with L away from R+6
    S2 core reset at the release, crossing after it: 1449 runs, 703 failures, ...
    HANDSHAKE FAIL

On release 1.5 the bench fails in more places than the three cases need:
S1 from 20.5 to 25 ns before the release as well, about half the S2
positions, and all 12 S3 runs (``ring_done`` at ring edges 1 to 8 after the
release read 11111100 for a raise at edge 2). In S4 ``ring_done`` rose from
the loads made before the reset in all 228 runs, on both releases, which
the interface now allows (7.1).

The bench was seen to fail on a bad input of its own: with the first bit of
the request history stuck at 0, 201 of 228 S4 runs fail (``ring_done first
sampled low at L+3``). Sign-off's function checks of the new copy passed in
its whole run of ``ctp_1_7`` (bench 16 of 16, coverage 3 of 3, mutants 2 of
2). Its mutation check left five survivors, none in the new registers: two
in the median's gate enables, two in the feeder's word enables, and one in
the handshake's first load (``state == IDLE`` stuck at 1). The probes (12
runs) and the four-state reset check passed on the new copy.

4. Layout runs
==============

Both tops were laid out again from the patched copy. The runs are listed
below, with sign-off's slack, clock and electrical checks of the block
(``--only slack,clocks,electrical``) where a run reached them.

===  =================================  ================================================  =================================
Run  Change                             Result                                            Cause
===  =================================  ================================================  =================================
1    flows of release 1.3 (998 ps) and  grade: port clock 50.8 ps over the mean (limit    the SRAM feeds (below)
     the grade as they were             47.5), 26 of 527 port registers; 998 ps: 55.4
                                        ps (limit 49.9), 164 of 526; 998 ps: no room for
                                        a spare group near (320.0, 2.6)
2    ring bytes east of 280 um          no room near (256.2, 5.4)                         the bytes moved the crowding west
     mirrored west
3    ring bytes from the south strip's  998 ps: 34 groups; ``ring_rst_n`` without a       the placed setup repair removed
     east end to the north strip; SRAM  buffer; setup +20.3, hold +8.7 ps, clocks pass    the buffer
     feeds at their taps
4    reset port buffers kept            no room near (172.2, 2.3) and, grade, (69.7,      south strip full
                                        6.1)
5    repair on the global routes with   531 and 574 hold buffers at global routing; no    south strip still full
     the extraction rules' estimates    room near (171.2, 5.3) and (70.3, 6.3)
6    boxes at the strip's spare points  detailed placement stopped (DPL-0033): four tap   box over taps
     kept free until fill               cells under a box
7    boxes step past the taps           998 ps: 31 groups, setup +50.4, hold +7.7 ps;     none
                                        grade: 32 groups, +48.2, +8.3 ps; slack, clocks
                                        and electrical pass
===  =================================  ================================================  =================================

The port clock misses of run 1 came from the clock tree stage. Right after
the tree builder, the registers behind every clock gate of the grade lay
within +6.4 and -15.4 ps of the mean register arrival. Once the stock stage
had hung the SRAM feeds, the gated registers of the west half lay 35 to 52
ps after the mean: the west SRAMs took their feed from nets two and three
levels below the root, and the feed buffers at the SRAMs put up to 100 um
of wire on them. With the feed buffers beside their taps, the same
placement gave +7.1 to -15.9 ps, with the SRAMs 47 to 59 ps ahead of the
registers.

Run 7's layouts are the ones that ``make`` builds. Sign-off's lines of run
1::

    fail port_skew/func/SS/clk: 0.050776 ns (at most 0.0475), u_replay.west_delay[23]$_DFF_P_/CLK at 0.4558, mean 0.4051; 26 of 527 port registers over
    fail port_skew/func/SS/clk: 0.055449 ns (at most 0.0499), u_feeder.halo_west[12]$_DFF_P_/CLK at 0.4806, mean 0.4251; 164 of 526 port registers over

and of run 3::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

5. Grade's ring outputs in flat timing
======================================

The project's checks of both blocks passed on run 7's layouts, except the
grade's flat timing, which misses hold at FF in both modes on two ring
outputs::

    func   FF            226.5          0.0        0        -10.1        -16.8        2
    MISS flat_hold_func_ff  WNS -10.1 ps, TNS -16.8 ps, 2 endpoints
    MISS flat_hold_shift_ff  WNS -10.1 ps, TNS -16.8 ps, 2 endpoints

The worst path runs from ``u_ring.ring_byte[765]``, clocked at 176.6 ps,
through the output buffer to ``ring_dout[5]`` at 245.8 ps, against the
reference register ``u_tile3/u_ring.ring_bytes[125]`` at 251.2 ps with 8 ps
of uncertainty. Flat timing takes the reference from the mean ring clock
arrival over both levels' ring registers, which the tiles' 1,664 ring
registers set. On the mean at FF the top's 780 ring registers lie 49.5 ps
before the tiles' in the grade (204.8 against 254.3 ps) and 18.0 ps before
in the 998 ps block (270.4 against 288.4 ps), whose worst ring output keeps
+48.1 ps. The clock tree stage aims the top's ring registers 20 ps after
the tiles'. In the grade it added no pad: the placed estimate put the top's
ring registers at 364.4 ps against an aim of 386.8 ps, and a single BUFx4
before the ring register tree's root, tried in a scratch session, adds
28.5 ps, so the stage drops it. The placed estimate also put the top's ring
registers level with the tiles', where flat timing at FF puts them 49.5 ps
before, so meeting the stage's aim alone would not close the gap. Sign-off
counts the block's ring outputs from a register of the top and meets hold
at +8.3 ps.

Two attempts did not move these paths and are not kept: pads of four sizes
on the top's ring register tree after the stock stage, each of which also
passed the aim, and 30 ps of hold margin on the ring outputs in the repair
on the global routes, against the top's reference, which the paths already
met. Both items stand in ``signoff/pending``, and the grade's verdict is
open.

6. Release run
==============

``make release`` of commit 5c91344 ran from a clean clone, with the locked
files beside it and an empty HOME. It built every layout of release 1.5's
chain, release 1.7's 998 ps block and the grade in 31 minutes, passed the
feed points, both equivalence checks of release 1.5 and release 1.1's tile
configuration (SIGNOFF PASS, 29 checks), and was stopped in the 1.3 block's
sign-off run, since the sign-off runs of all nine configurations would
have outlasted the session. The same clone then ran the steps of release
1.7 and of the grade one after another with the release bars, as ``make
signoff`` lists them, and ``checks/verdicts.py`` judged each product over
them. Release 1.5's block configurations (1.3, 1.4, 1.5), its probes, reset
check, gate mutants and rule check, and the hand-offs of all three
products were not run in this release run. Release 1.5's chain passed in
run 2026-12-21-grade, and no file that its layouts or configurations read
has changed since, except for comments.

The verdicts of ``checks/verdicts.py`` over the steps run, with the
release bars::

    signoff_ctp_1_7              PASS
        SIGNOFF PASS ctp_1_7: 31 passed; not applicable: antenna, rebuilt, faults
    MAKE RELEASE PASS (release 1.7)
    grade_flat_timing            OPEN
        grade_flat_hold_func_ff  WNS -10.1 ps, TNS -16.8 ps, 2 endpoints
        grade_flat_hold_shift_ff  WNS -10.1 ps, TNS -16.8 ps, 2 endpoints
    signoff_ctp_950              PASS
        SIGNOFF PASS ctp_950: 31 passed; not applicable: antenna, rebuilt, faults
    MAKE RELEASE FAIL (950 ps grade)

The tile runs gave SIGNOFF PASS with 29 checks each (``ctp_tile``,
``ctp_tile_950``). Every figure of both products equals that of the
development tree's runs, whose layouts were built by the same make stages
(the final DEFs compare equal), and sign-off's record check passed within
its 2% at both blocks. The sign-off figures of the blocks are listed below.

=======================  ====================  ====================
Figure                   Release 1.7, 998 ps   Release 1.7, 950 ps
=======================  ====================  ====================
setup, SS, ``func``      +50.4 ps              +48.2 ps
hold, FF                 +7.7 ps               +8.3 ps
setup, SS, ``shift``     +4,515.9 ps           +4,538.1 ps
cell area                3,835.7 um2           3,774.7 um2
power, workload at TT    39.10 mW              39.71 mW
placed cells             24,815                24,377
=======================  ====================  ====================

``make check-handshake`` passed at 998 ps and at 950 ps in the same clone
(3,162 runs each, 0 failures), and so did the probes (12 runs) and the
four-state reset check. CI of commit 8d8d048 passed 23 checks in 16 min
56 s from a clean clone with an empty HOME.
