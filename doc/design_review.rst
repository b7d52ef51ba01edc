.. ============================================================================
.. design_review.rst : review of the plan and its coverage
.. ============================================================================

===========================
Cliffside-CTP design review
===========================

1. Review
=========

The plan was reviewed before design work, from the requirements and the plan
alone. Concrete cases were worked through it in three readings: ordinary
operation, limits and mode changes, and the budgets across boundaries and
corners. Only faults that a failing case shows were kept. Every fix marked as
adopted is part of the specification, and a later change to the architecture
is reviewed in the same way and added to the table.

A second review of the plan, after the first signed-off layouts, worked six
more cases through it. The four that hold for the plan are DR-14 to DR-17,
and the one on the last shift meets DR-12 again. The sixth assumed that the
450 ps output budget counts from the clock edge at the block's pin. It counts
from the mean clock arrival at the block's registers (specification, section
13.3), as the sign-off configuration judges it, and the block's timing model
carries the clock tree's delay to the chip. On the layout of run
2026-12-20-handshake, the worst result output has 200.5 ps of setup slack at
SS.

The ECO plan of release 1.1 was read against the requirements before the
ECO was built. Its five findings are DR-18 to DR-22, each covered by a run or
check of the ECO.

The recovery plan of release 1.2, which lays the top out again on release
1.1's tile (specification, section 17), was read in the same way against the
requirements and the measured classes of release 1.1's hold buffers. Its
findings are DR-23 to DR-28, each covered by a check of ``make release`` or a
run.

The gating plan of release 1.3, which gates the clocks of the top's feeder
and replay registers (specification, section 18), was read against the
requirements before its first layout. Its findings are DR-29 to DR-32. The
first layouts added DR-33 and DR-34.

The spare-cell plan of release 1.4 (specification, section 19) was read
against the requirements before its first trial. Its findings are DR-35 to
DR-39. The trials added DR-40 to DR-42.

The plan of release 1.5, a change of function in metal alone on release
1.4's spares (specification, section 20), was read against the requirements
before its stage was written. Its findings are DR-43 to DR-47. The trials of
the stage added DR-48 to DR-50.

The plan of release 1.6, the 950 ps grade (specification, section 21), was
read against the requirements before its first layout. Its findings are
DR-51 to DR-55. The trials added DR-56 to DR-58.

2. Findings
===========

The findings are listed below with the failing case, the severity, the fix or
the reason for none, and the test or run that covers each. Testbench runs are
named by their plusargs, and sections are those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With one table copy per tile, an update accepted at the start of
       crossing n+1 reloaded the copy when pass one of n+1 ended, while
       crossing n still recalibrated its last replay words and tested its
       last seeds. Crossing n mixed two thresholds or two gain tables and
       matched neither.
     - high
     - Adopted. Two table sets per tile, selected by crossing parity. An
       update loads one set at its first crossing and the other at the next,
       and a set is rewritten only after its crossing's last use, which an
       assertion holds (sections 4.1 and 12.2).
     - ``test=update_traffic``, an update in sustained traffic checked
       crossing by crossing against the model with one table set per
       crossing, and the tile's order assertion.
   * - DR-2
     - The last shift at ring edge E and ``ring_update`` launched from the
       same edge, with no input delay. Two ``clk`` synchronizer stages see
       the request about 2 ns after E, and a copy 3 ns after E takes bits
       still on ring-to-table paths of up to 5 ns.
     - medium
     - Adopted. ``ring_update`` is registered on ``ring_clk`` and cleared by
       the ring reset before it is synchronized, so the request reaches the
       core at least one ring cycle after the last shift. Shifts are ignored
       while the request or ``ring_done`` is high (section 12.2).
     - ``test=update_late``, with ``ring_update`` raised in the ring cycle
       after the last shift, and the 5 ns bound on the ring-to-table paths
       in the constraints, checked by sign-off timing.
   * - DR-3
     - One scan chain per tile. The tile's ``ring_clk`` flops (208) and its
       ``clk`` flops cannot share a chain without mixing domains, and the
       ``clk`` flops alone exceed 1,000 a chain.
     - medium
     - Adopted. Five chains per tile, chain 0 on ``ring_clk`` and the rest on
       ``clk``, and 48 at the block (sections 11 and 13).
     - The scan shift simulation through every chain, and the floorplan and
       scan target check (chain count and length).
   * - DR-4
     - ``rst_n`` held low for 20 cycles with the ring idle. The clock gates of
       the table sets and of valid-gated pipeline registers stayed closed, so
       the synchronous reset never reached those registers, and valid flags
       could stay unknown after power-up in a four-state simulation.
     - medium
     - Adopted. Every clock gate enable includes the synchronized core reset,
       and the table sets hold their value with their own load enable
       (section 11).
     - The four-state simulation, in which no control output is unknown after
       reset, and the core-reset run (``test=core_reset``).
   * - DR-5
     - ``rst_n`` pulsed in mid-traffic with the configuration loaded. Every
       gain, threshold and coefficient became 0, and every later result went
       out valid, empty and without an error flag until a reload.
     - medium
     - Adopted. The table sets and coefficients have no reset and change only
       through the handshake. An update in progress at a core reset starts
       again when the reset ends (sections 11 and 12.2).
     - The core-reset run (``test=core_reset``), which checks the crossings
       after the reset against the tables loaded before it, and
       ``test=update_reset``, an update pending across a core reset.
   * - DR-6
     - A merge tree of one level a cycle needs 11 compare-exchange levels of
       23-bit keys in three cycles, at about 300 ps each at the slow corner.
       A parallel rank merge that is fast enough needs about 13,500 cells,
       which with the top's registers exceeds the top's cell estimate.
     - medium
     - Adopted. The merge selects one winner a cycle from the heads of the
       eight sorted tile lists, comparing all 28 pairs of heads at once, and
       the schedule keeps the latency within its bound (sections 7.1
       and 9).
     - Placed timing of the merge at the slow corner, in its run record, and
       the directed tie and saturation cases (``test=directed``).
   * - DR-7
     - A sustained run in which the first crossing takes 58 cycles and the
       rest 59 prints one latency figure, so the spread across runs is 0 and
       the goals pass.
     - medium
     - Adopted. Each run prints its largest latency and its largest less its
       smallest. The goals hold the largest to the bound and both spreads to
       0, and the testbench fails any crossing whose latency differs from L
       (section 8).
     - The sustained run (``test=workload``) and the goals check of sign-off.
   * - DR-8
     - The limits hold no insertion delay or skew, so a tile with 420 ps of
       insertion and 110 ps of skew passes sign-off against targets of 350 ps
       and 80 ps.
     - high as reported
     - No limit. The sign-off command's clock figures count the registers of
       one level only and cannot state the block-wide figures. The project's
       own clock script measures insertion and skew in each level and across
       the block on flat timing, and each miss stands in the pending list
       with its figure until it is met.
     - The clock script in ``make signoff``, from the first full pass.
   * - DR-9
     - The tile's cell limit is twice its estimate, so with the sign-off size
       ratio a tile may synthesize to 66,000 cells and pass.
     - medium as reported
     - No change to the limit, which is a ceiling for the spread that
       synthesis settings alone cause. The planned size is held by setting
       ``CLUSTERS_PER_TILE`` from the first synthesis to come nearest the
       tile's estimate, and the README reports the measured cells of each
       level against the estimates.
     - The cell count in the run records, from the first synthesis on.
   * - DR-10
     - The plan sorted each cycle's six candidates (two rows of three rings)
       into K with a pipelined six-input network ahead of the one-cycle
       merge. Two seeds are never neighbours, because each would have to be
       greater than the other, so a cycle holds at most one seed in local
       rings 0 and 1 and at most one in ring 2. Four of the six network
       inputs never carry a cluster, and the network spends cells and
       pipeline stages on them. A pre-selection that relies on this drops a
       cluster if a plateau or tie ever gives two neighbouring seeds, such as
       equal towers side by side across rings 0 and 1.
     - low
     - Adopted. The network is replaced by a pre-selection. Each cycle the
       tile takes the one seed of rings 0 and 1 and the one of ring 2, forms
       their 3 x 3 sums, orders the pair and merges it into the running list
       (section 6.4). The tie rules of section 6.3 keep plateaus to one seed.
     - The tile's assertion ``seeds_apart``, which fails any cycle with more
       than these two seeds, and the directed plateau and tie cases
       (``test=directed``).
   * - DR-11
     - A tile synthesizes to 7,850 cells at K = 6 against its estimate of
       22,000, about a third, and K barely moves the count (7,380 at K = 3,
       7,415 at K = 4). No accepted K brings the tile near its estimate, and
       the planned tile of 42 x 108 um would be mostly empty.
     - medium
     - No padding, since no logic is added to reach a size. K = 6 comes nearest
       and is used. The estimate assumed the sorting network of DR-10 and wider
       pass-two datapaths. The tile's outline is derived from the final cells
       of the routed tile at 58% utilization (section 14.1), and the README
       reports the measured cells of each level against the estimates.
     - The cell count in each run record, from the run of the first synthesis
       on (7,936 cells at K = 6 with the project's synthesis script).
   * - DR-12
     - The DR-2 fix registered ``ring_update`` once. Where ``ring_update``
       rises at the ring edge of the last shift, that register and the last
       byte change at the same edge, so the request enters the ``clk``
       synchronizer together with the last shift. A copy about 3 ns later
       takes bits still on ring-to-table paths of up to 5 ns.
     - medium
     - Adopted. ``ring_update`` is registered twice on ``ring_clk``. The
       first register stops the shifts, and only the second is synchronized
       into ``clk``, so the request reaches the core at least one ring cycle
       after the last accepted shift, also when it rises with that shift
       (section 12.2).
     - ``test=update_late``, which raises ``ring_update`` in the ring cycle
       after the last shift and together with it, and the 5 ns bound on the
       ring-to-table paths in the constraints, checked by sign-off timing.
       The four-state testbench asserts that every table and coefficient
       load comes at least one ring cycle after the last accepted shift (at
       least 22.0 ns in its run). It failed at 2.1 ns with the core fed from
       the first request register in a scratch copy.
   * - DR-13
     - The core's ``busy`` and ``complete`` flags toward the ring side were
       decoded from the handshake state and the synchronized request, so
       logic stood ahead of the ring side's synchronizer. That logic can
       glitch while its inputs change, as synthesis and layout build it, and
       the synchronizer can capture the glitch as a false flag for a ring
       cycle, which moves the rise or fall of ``ring_done``. The crossing
       check of sign-off reported it on the placed top.
     - medium
     - Adopted. Both flags are registered on ``clk`` and leave the core from
       flops, and the sign-off configuration names those two registers as the
       crossing's source (section 15.2).
     - The crossing check of sign-off, on the placed top and in every full
       run, and every testbench run after the change.
   * - DR-14
     - The table sets and coefficients have no reset and their gates open
       during a core reset. Tables A are in use, the loader has shifted 100
       of the 304 bytes of tables B, and ``rst_n`` is asserted alone while
       bytes still move. A set whose register takes the ring bytes whenever
       its gate is open copies the half-shifted ring, and every later
       crossing runs on wrong gains and thresholds. After a completed update
       the ring holds the tables' own bytes, so an ordinary reset test passes.
     - high
     - Already in the specification with DR-4: each set and the coefficients
       take the ring bytes only with their own load select, which a reset
       never asserts, and their gates open for a reset only to hold the value
       (section 11).
     - ``test=core_reset``, with a core reset while the loader shifts another
       configuration into a partly shifted ring, checked crossing by crossing
       on both table sets.
   * - DR-15
     - An update is taken by crossing n, which loads set n mod 2. Traffic
       pauses, and ``ring_rst_n`` clears the request before crossing n+1. Shifts
       are accepted again at ring edge 2, so the loader shifts new bytes, and
       the second load copies a partly shifted ring into the other set. Even
       and odd crossings then run on different tables until another update.
     - high
     - Adopted. The core side's busy flag, synchronized into ``ring_clk``,
       holds every shift off until the core has made the load that it owes.
       A core that has taken a request always makes both loads, on the same
       bytes (section 12.2). The test of a ``ring_update`` held for only two
       ring edges then let one shift in before the flag had crossed, so the
       second request register also holds the request until the flag answers
       it.
     - ``test=ring_reset``, with a ring reset between the two loads, with the
       input idle and with traffic, shifts offered from ring edge 2, the first
       accepted shift at ring edge 5 at the latest, and both parities checked
       against the update's tables. Also an early fall of ``ring_update``.
   * - DR-16
     - After power-up the loader shifts the ring, raises ``ring_update`` and
       waits for ``ring_done`` before it starts the tower stream. Both loads
       wait for a crossing start, so ``ring_done`` never rises and the loader
       waits forever. A change of tables while the input is stopped hangs in
       the same way.
     - high
     - Adopted. When no crossing is between its edges 1 and 49, the core makes
       the loads that it owes at once, as one idle load of both sets and the
       coefficients, and ``ring_done`` rises about four ring cycles after the
       request. A crossing that starts at that edge makes the normal first
       load instead (section 12.2).
     - ``test=update_idle``: the first update with no traffic, an update with
       the input stopped, traffic that stops after the first load, and
       crossings that start near the idle load, checked for a monotonic
       switch on both parities.
   * - DR-17
     - No condition sets the input error flag. With ``in_valid`` low for word
       5, a feeder that counts valid words takes word 6 as word 5, and word 12
       never arrives. With ``in_first`` at edges 0, 13 and 26, the third
       crossing can overwrite the first one's bank while it is replayed.
       Feeder, tile and model can each choose differently.
     - medium
     - Already in the specification. Word k is taken at edge k after the
       accepted ``in_first``, a missing word counts as zero and an ``in_first``
       within 24 edges of the last accepted one starts nothing, each with the
       crossing's error flag (section 3.1). The model implements the same
       rules.
     - ``test=errors``, with directed crossings for a missing word 5 and for
       ``in_first`` at edges 0, 13 and 26, checked against the model, and its
       random errors.
   * - DR-18
     - The ECO writes the new tile's views over those of release 1.0. The
       block's synthesis reads the tile's slow view and its placement the
       abstract, so make synthesizes and lays out the block again. Its
       released database is lost, and the block no longer matches the one
       that the ECO claims to keep.
     - high
     - Adopted. The ECO writes only below ``build/eco``, and in release 1.1
       (commit 620a78a) the make variable ``RELEASE_TILE`` selected the tile
       folder for the block's GDS merge, its 1.1 configuration, the project's
       checks and the hand-off (section 16.2).
     - Run 2026-12-20-eco: the block's frozen check keeps ports, netlist,
       clock tree, placement, pins, pin order, outline and every routing
       layer of the released block, with 0 changes, and no block layout
       step ran after the ECO.
   * - DR-19
     - The sign-off command runs the testbench from the project root, where
       ``tests/cases`` holds the cases of release 1.0. A 1.1 testbench that
       reads them, or a 1.1 design description that names the tile RTL in
       ``rtl/``, judges the old rule, and a run can pass on the wrong rule.
     - high
     - Adopted. The 1.1 testbench takes its case folder only from
       ``+cases=`` and fails without it, and both 1.1 design descriptions
       name the patched copy's RTL, testbench, model and cases (section
       15.2).
     - ``make check-rule``: the directed run of the 1.0 testbench fails on
       the 1.1 RTL, and ``test=thresholds`` of the 1.1 testbench fails on the
       1.0 RTL, while each passes on its own RTL.
   * - DR-20
     - A target for nets rerouted taken from the patch's cone counts only the
       nets whose pins change (13). The router also moves neighbouring wires,
       so the ECO fails its own target although the layout is right. A target
       for cells moved that assumes a legalization of the new cells fails in
       the same way.
     - medium
     - Adopted. Nets rerouted comes from a trial incremental route (18), and
       no detailed placement runs: new cells take fillers, so no cell moves
       (section 16.4).
     - Run 2026-12-20-eco: the tile's frozen figures and goals, 6 cells
       added, 0 removed, resized or moved, 18 nets rerouted.
   * - DR-21
     - CI runs coverage and mutants on the release 1.0 configurations only.
       The 1.1 RTL, testbench and cases are then judged for coverage and
       mutants only by a whole sign-off, and a weak 1.1 test lands unseen.
     - medium
     - Adopted. CI runs lock, design, bench, coverage and mutants for both
       1.1 configurations on the patched copy, with the copy's model
       self-tests (section 15.3).
     - ``make ci``, steps ``function_tile_eco`` and ``function_top_eco``,
       which passed with the other twelve steps in clean clones of commits
       2484f27 and 8424435.
   * - DR-22
     - The block's database does not change in the ECO. A frozen check whose
       start is the final layout itself compares a file with itself and
       cannot run.
     - low
     - Adopted in release 1.1 (commit 620a78a). The final layout was a copy of
       the released block DEF beside the GDS merged with the ECO tile, and the
       start was that DEF read into a database of its own by OpenROAD, since
       the sign-off cannot read the layout tool's databases (section 16.3).
     - Run 2026-12-20-eco: a trial with a copy of the DEF as the start ended
       with "frozen.start is the final layout itself", and the block's frozen
       check then ran on the start database and passed, 0 changes in 24
       items.
   * - DR-23
     - Release 1.1's routed block is the start of release 1.2's frozen
       check. Built by the make of the current sources, it is laid out by
       the changed top flow, so the check compares release 1.2 with itself
       and passes whatever moved. The top's own layout rules also read the
       release 1.0 tile, so the 1.2 block would be merged with the 1.0
       tile's GDS while its sign-off names the ECO tile.
     - high
     - Adopted. The start is rebuilt from release 1.1's own commit
       (620a78a) in ``build/release_1_1`` by that commit's make.
       The block's layout, GDS merge and views take the ECO tile in
       ``build/eco/tile`` (sections 17.1 and 17.4).
     - The frozen check of the block's 1.2 configuration in ``make
       release``, and the hand-off's comparison of the block's abstract and
       pin order with release 1.1's (``make check-abstract``).
   * - DR-24
     - A frozen check that keeps the block's netlist, as release 1.1's did,
       cannot pass on a top whose chains are stitched again after placement
       and whose hold and repair buffers are put in again.
     - medium
     - Adopted. Only the ports, pins, pin order and outline are kept. The
       function is held by sign-off's equivalence of the final netlist with
       the synthesized netlist and its check against the RTL, and by the
       scan shift simulation through every chain (section 17.4).
     - The sign-off equivalence and RTL checks of the block's 1.2
       configuration and ``make check-scan``, both in ``make release``.
   * - DR-25
     - Targets that do not follow from the measured classes can sit above
       what the fixes give, so a layout that leaves one cause in place still
       passes. Trial F of run 2026-12-20-recovery-trials, with the SRAMs
       clocked early and the repair on the global routes but the chains in
       placed order, had 1,805 hold buffers, 946 of them on scan hops, and
       would pass a bound of 1,950, about half of release 1.1's count.
     - medium
     - Adopted. The targets are derived from the class table of run
       2026-12-20-recovery-table (section 17.5): at most 1,000 hold buffers,
       24,700 placed cells, 3,870 um2 of cell area and 6.03 mW of the top's
       own power.
     - The goals of the block's 1.2 configuration and ``make
       check-hold-buffers``, both in ``make release``.
   * - DR-26
     - The flow's hold uncertainty is cut from 13 to 11 ps on the top's own
       agreement with sign-off. The paths into tile pins are timed at the
       top on the tile's views, and in release 1.1 the tile registers were
       clocked about 25 ps after the top's at FF. The ring and scan inputs
       of tile 0 had met hold in the flow and missed it at sign-off at FF by
       up to 16.8 ps (run 2026-12-20-freeze), so a cut that reached them
       would fail flat hold at FF.
     - high
     - Adopted. The ring and scan inputs into tile pins keep their minimum
       input delay 25 ps below sign-off's, the tile clock plan of release
       1.1 is kept, and flat hold at FF was judged on the routed trial whose
       flow release 1.2 takes: +3.6 ps on trial I of run
       2026-12-20-recovery-trials (sections 14.10 and 14.11).
     - ``make check-flat`` in ``make release``.
   * - DR-27
     - Moving the top's register clock, later for example to meet the tower
       inputs' hold without padding, moves every arc of the block's models
       by as much. A chip closed on release 1.1 is timed with those arcs,
       and the abstract check passes, since the LEF does not change.
     - high
     - Adopted. The register tree and its padding stay as in release 1.1,
       so the registers' arrival is set by the same plan, and only clocks
       inside the block move: the SRAMs' in release 1.2, and the tile pins'
       in trial A alone (DR-28). The fix is partial. In run
       2026-12-20-recovery the feeder and results registers were reached
       9.2 and 14.2 ps earlier at SS than in release 1.1, and the ring
       registers 37.5 ps later, since the ring's tree came out deeper on the
       new placement. The tower inputs' hold arcs rose by up to 66.7 ps at
       SS where their padding was cut. A chip closed on release 1.1 must
       time its interface again with release 1.2's models.
     - The comparison of every port arc of the block's models with release
       1.1's at SS, TT and FF in *Cliffside-CTP integration notes*, section
       5.5, and ``make check-block-models``, which holds the models to the
       routed block.
   * - DR-28
     - Closing the clock gap between the tile registers and the top's,
       45 ps at SS in release 1.1 (run 2026-12-20-recovery-table), puts the
       tile registers ahead of the top's at FF. The tile outputs into the
       median, sums and merge then need hold padding. In trial A of run
       2026-12-20-recovery-trials, with the tile pins 218 ps ahead of the
       registers, they took 1,082 hold buffers against 5 in release 1.1,
       and the top had 3,905 in all.
     - medium
     - Adopted. The tile clock plan of release 1.1 is kept, with the tile
       pins at 245 ps and the tower input budget of the layout constraints
       (sections 14.10 and 14.11). In release 1.1 no hold buffer sat on the
       paths from the feeder and the replay into tile pins, whose tile-side
       paths are long.
     - Trials A and F of run 2026-12-20-recovery-trials, and ``make
       check-hold-buffers`` in ``make release``.
   * - DR-29
     - The testbench's window of crossings in flight kept only crossings
       whose edge 0 lay before the current edge. No gate table row could
       then describe the feeder word gates, which open at a crossing's
       edge 0, so a stuck-open feeder enable would go unseen.
     - high
     - Adopted. The window holds a crossing from its edge 0, and the gate
       table gains a row for each new gate. Every other row asks for edges
       of 1 or more, so no other check changes (section 18.3).
     - ``make check-probes`` and ``check-probes-eco`` on every run. A
       feeder enable held open fails all 11 runs (``u_feeder.g_tile[0].
       u_word_gate open at edge 24``), and so does the old window on the
       new RTL.
   * - DR-30
     - A new synthesis and layout cannot keep the block's port arcs close to
       release 1.2's, and the feeder enables add setup endpoints behind
       ``in_valid`` and ``in_first``. A chip closed on release 1.2 would
       time its interface with stale models while the abstract check passes.
     - high
     - Adopted. The contract is the port budgets of section 13.3 in every
       mode and corner. The integration notes list every arc's move from
       release 1.2 and say that the block's models must be taken again.
     - Sign-off's port budgets at SS, TT and FF in ``make release``, and
       the arc table of *Cliffside-CTP integration notes*, section 5.6.
   * - DR-31
     - The feeder enables reach their gates about 140 ps later than the
       feeder's data reach its flops, because the gate's clock comes early
       and its enable pin has about 71 ps of setup at SS. Hold padding on a
       trunk shared with them would fail them.
     - medium
     - Adopted. The start is decoded beside the input pins and drives the
       eight enables on a net of its own, and the tower input budget of the
       layout constraints stays at 455 ps. Hold padding goes on the paths
       into the flops (section 18.4).
     - Flat timing at SS in ``make check-flat``, which lists every gate
       enable's slack, and the run records: +85.4 to +142.3 ps at SS at
       sign-off in trial B of run 2026-12-20-gating-trials, and +50.1 to
       +107.1 ps in flat timing at SS in run 2026-12-20-gating.
   * - DR-32
     - The halo gate spans 17 edges against the rule of 13 of section 11,
       and a power target taken from release 1.1's figures, without the
       gates' own power and the workload's duty, was not derived.
     - medium
     - Adopted. The rule becomes at most 25 edges, which still keeps the
       edges of two crossings apart at every gate. The power target of 4.70
       mW comes from the estimate of run 2026-12-20-gating-estimate, with
       the gates' own power and the workload's duty (section 18.6).
     - The probes on the halo gates in every run, and the power goal of the
       block's 1.3 configuration.
   * - DR-33
     - With the top's registers padded even with the tiles' registers, as
       release 1.2's plan did, the routed tree of the top's registers came
       out 30 to 70 ps later than its placed estimate, against 26 to 28 ps
       for the tile pins, and the pad's 37 ps step overshot. The tile outputs
       into the median, merge and sums then took 549 hold buffers in trial
       A and 981 in trial C of run 2026-12-20-gating-trials.
     - high
     - Adopted. A pad never passes its target, a fine step follows the
       coarse one, and the top's registers are aimed 20 ps at SS ahead of
       the tiles' registers (section 14.10).
     - ``make check-hold-buffers`` and flat hold at FF in ``make release``.
   * - DR-34
     - Behind their word gates, the feeder registers sit later against the
       mean clock arrival once extracted than on the global routes. The
       tower inputs' hold read 15.6 ps worse at sign-off in the middle, and
       176 of them missed by up to 12.3 ps at FF in trial B. A flat margin
       on the tower inputs in the flow cost 600 more hold buffers in trial
       E and 1,200 in trial C.
     - high
     - Adopted. After detailed routing the top is extracted and timed at
       FF and SS, and each hold miss gets delay cells next to its pin, with
       incremental routing (section 14.12).
     - Sign-off's hold at SS, TT and FF and ``make check-hold-buffers`` in
       ``make release``.
   * - DR-35
     - One tie cannot reach the inputs in its group's other row, because the
       M1 and M2 rails lie along every row edge.
     - medium
     - Adopted. Each row part has its own tie, and no tie net leaves its row
       (section 19.2).
     - Sign-off's routing, DRC and LVS checks at both 1.4 levels, and the
       tie check of ``make check-spares``.
   * - DR-36
     - A spare register fails the floorplan check's scan target, is an
       unclocked endpoint, and could be used later only by adding a clock
       sink.
     - medium
     - Adopted. No group holds a register, and a change that needs one needs
       placement (section 19).
     - The floorplan checks of both 1.4 layouts (``make check-pins``,
       ``check-floorplan-top``).
   * - DR-37
     - The top's count goes over release 1.3's ceiling of 24,700 placed
       cells.
     - low
     - Adopted. The ceiling is replaced by release 1.3's count and the
       spares and ties exactly, and the frozen netlist keeps every functional
       cell (section 19.6).
     - The goals and frozen checks of the block's 1.4 configuration.
   * - DR-38
     - The incremental router moves neighbouring nets, so a zero count of
       moved nets and a sub-picosecond bound do not follow.
     - high
     - Adopted. The tie nets are routed in a session where every other net
       is held as special wiring, and the stage fails on any start net whose
       wires change (section 19.4).
     - The trial's record (run 2026-12-20-spares-trials), the frozen
       figures, and the model arc comparison.
   * - DR-39
     - One make variable feeds both the top's layout stages and its GDS
       merge, so the spare tile would lay the top out again.
     - high
     - Adopted. The top's layout stages keep reading the ECO tile through
       ``TOP_TILE``, and the spare tile reaches only the spare block's
       reports and merge, the checks and the hand-off (section 19.1).
     - ``make -n`` in the run record, and the block's 1.4 frozen check.
   * - DR-40
     - The x1 XOR and XNOR cells have M2 pin shapes, which clash with held M2
       wires over the fillers: the held route of the tile stopped with nine
       violations and a pin without access.
     - medium
     - Adopted. The compares are the x2 cells, whose pins are on M1 alone
       (section 19.2).
     - The held route's violation count in each stage, and sign-off's
       routing and DRC checks.
   * - DR-41
     - A tie wire that runs beside a weakly driven net of a port path, or
       over a functional cell, adds 0.1 to 0.3 fF to it. The trials moved
       the tile's output arcs by up to 3.1 ps at SS.
     - high
     - Adopted. Each row part sits on one filler run, and the tracks beside
       the M2 and M3 wires of the nets on each port's worst paths are taken
       for placement and blocked for the tie route (sections 19.3 and 19.4).
     - ``checks/port_arcs.py --points`` against release 1.3's views in the
       run record, and sign-off's slack at both levels.
   * - DR-42
     - Sign-off's structure check reports no finding on the spares' tied
       inputs and open outputs, so an ``[[allow]]`` entry for them fails as
       matching nothing.
     - low
     - Adopted. Neither 1.4 configuration lists one (section 19.5).
     - The structure check at both 1.4 levels.
   * - DR-43
     - The bench flags some crossings itself while it runs (an early
       ``in_first`` in the early-first run is an E2 that no case file holds),
       so expected cluster words taken from the cases alone are wrong for
       those crossings, and the case files cannot hold a pair of crossings
       25 edges apart or a reset.
     - high
     - Adopted. The patched copy's bench clears the valid bits of its
       expected words wherever its own flag is set, checks that no flagged
       case expects a valid slot, and has new steps in its errors run for
       the timing and reset cases (section 20.6).
     - The 1.5 copy's bench on the RTL (sign-off's bench of the 1.5
       configuration) and on the ECO netlist (its gate-level runs), and
       ``make check-flag-mutants``.
   * - DR-44
     - The spare group check fails on any used spare.
     - medium
     - Adopted. ``checks/spare_groups.py --used`` counts the listed spares as
       functional cells and judges the rest of each group (section 20.4).
     - ``make check-spares`` on the 1.5 block with the stage's list, and its
       failure on a used spare left off the list (run 2026-12-21-flag).
   * - DR-45
     - The fallback's eight gates, each with its nets, cannot meet a bound
       of 10 rerouted nets.
     - medium
     - Adopted. The gate point is the shift input, which had 94.0 ps of
       setup slack at SS in release 1.4 in sign-off's session (89.0 ps in
       the project's), and the bound of 10 is that point's (section 20.2).
     - The frozen figures of the 1.5 configuration (``nets_rerouted``)
       against its goal.
   * - DR-46
     - Patching release 1.1's copy would break the 1.3 and 1.4 block
       configurations, which judge their netlists against it.
     - high
     - Adopted. Release 1.5's patch is applied after release 1.1's to a
       copy of its own, ``build/spare_eco/src`` (section 20.6).
     - ``make signoff`` judging the 1.3, 1.4 and 1.5 configurations in one
       run.
   * - DR-47
     - A V4 via lands on M5, so V4 cannot change while M5 is frozen.
     - medium
     - Adopted. The changed nets are routed on M2 to M4 with M1 for pin
       access and V1 to V3 alone, and the configuration freezes M5 to M9 and
       V4 to V9 (section 20.5).
     - The frozen layer check of the 1.5 configuration, and the stage's own
       comparison of the changed nets' layers.
   * - DR-48
     - Three of the four nets of the inverted flag have wires on M5 to M7,
       so tapping any of them reroutes frozen layers: the first stage took
       the nearest one and failed the frozen check on M5, M6, M7, V4, V5 and
       V6.
     - high
     - Adopted. The stage taps only a net whose wiring lies on M1 to M4,
       which is the scan hop's hold buffer output, and fails if none does
       (section 20.3).
     - The frozen check of the 1.5 configuration, and run 2026-12-21-flag.
   * - DR-49
     - The only tap lies 184 um from the gate. Driven by one buffer, the new
       wire had 555 ps of slew at SS, over the limit of 320 ps.
     - high
     - Adopted. Two free spare buffers repeat the flag, each within 80 um of
       the driver before it, and no cell is added (section 20.3).
     - Sign-off's electrical check of the 1.5 configuration, and run
       2026-12-21-flag.
   * - DR-50
     - The changed wires were kept off the tracks beside the port-path nets
       on M2 and M3 only. The flag's wire ran 22 um on the M4 track next to a
       clock net of the replay registers, added 1.1 fF to it, and took 0.9 ps
       from the flat hold slack at FF (+8.8 to +7.9 ps), at the edge of the
       1 ps bound.
     - medium
     - Adopted. The route blocks the tracks next to the wires of every clock
       net and of the port-path nets on M2 to M4 (section 20.4).
     - Flat timing of the 1.5 block in ``make signoff``, and run
       2026-12-21-flag.
   * - DR-51
     - Port paths that are mostly wire lose the whole 48 ps: the scan output
       path from tile 7 (-39.6 ps at 950 ps with release 1.5's layout) and
       the clock gate enables (-25.1 ps).
     - high
     - Adopted. The tile's last chain flops may take a lower threshold, and
       the top's repair runs with the grade's period (section 21.4).
     - The first timing run (run 2026-12-21-grade-first-timing) and the
       grade's flat timing in ``make signoff``.
   * - DR-52
     - The tile has about 7 um2 of room at 58.7% of its core with its
       spares, against the floorplan check's 59%.
     - high
     - Adopted. The tile closes by threshold voltage, and its setup repair
       stops at an area cap (section 21.4).
     - The floorplan check on the grade tile (``grade_pin_match`` in ``make
       signoff``).
   * - DR-53
     - The grade would be measured at 998 ps through the patched copy's
       design files and the checks' fixed constraint files.
     - high
     - Adopted. The grade has design files and constraint files of its own,
       and the checks take them as variables (section 21.3).
     - The grade's sign-off power figure and its flat timing at 950 ps.
   * - DR-54
     - Tile budgets derived from the grade's own top have no build order,
       since the top is laid out on the tile's views.
     - medium
     - Adopted. The budgets are derived once from release 1.5's routed
       block (section 21.3).
     - The grade's flat timing and model agreement.
   * - DR-55
     - A grade outside CI and ``make signoff`` would not be judged on
       landing.
     - medium
     - Adopted. Both judge the grade from its first landing, with a verdict
       of its own (section 21.5).
     - CI and ``make signoff`` on the first landing of the grade.
   * - DR-56
     - One budget for each of release 1.5's port groups gives every north
       output the 210 ps of ``cl_valid``, whose top part runs through the
       merge's enables. The tile's repair then added 153 buffers and grew the
       tile to 59.5% of its core.
     - high
     - Adopted. The budgets are derived port by port (section 21.3).
     - The floorplan check on the grade tile, and trials T2 and T4 (run
       2026-12-21-grade-trials).
   * - DR-57
     - Scan flops are barred cells, so repair could not lower the threshold
       of a chain's last flop, and the 145 ps left to the tile at
       ``scan_out`` failed by 12.3 ps with a regular-threshold flop.
     - high
     - Adopted. The tile's repair hooks release the L and SL flavours of the
       scan flops (section 21.4).
     - The grade tile's sign-off setup figure, and trial T4 (run
       2026-12-21-grade-trials).
   * - DR-58
     - A chain can end on a run of two synchronizer first stages, where
       release 1.3's fix swaps only the last two flops and stops.
     - medium
     - Adopted. The last flop that is no first stage moves to the chain's
       end (section 21.4).
     - Sign-off's crossings check of the grade block, and trial B1 (run
       2026-12-21-grade-trials).
