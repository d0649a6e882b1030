Design review
=============

The plan was reviewed against the requirements before design work started.
Each case below was worked through the plan step by step until it failed, and
the plan was then changed. Cases R1 to R12 came from the first reading, and S1
to S4 from a second reading of the changed plan. A case is serious when a
requirement cannot be met or data can be lost, and minor when only a margin or
the bookkeeping is affected.

The last column names the test or run that covers the case. The
results named here come from the runs in ``runs/index.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With class 1 kept inside its source row, the east express output of
       ``u_tile_7`` carries classes 0 and 2 only. That is 8 credits over a
       12-cycle loop, or 0.67 flit per cycle. Every tile has one such output,
       so no tile can reach 6.67 flits per cycle.
     - serious
     - The Valiant intermediate is drawn within eight tiles in x and one row
       in y, clipped to the wafer, so class 1 crosses the row's edges. A
       cluster may also inject class 1 with its own intermediate.
     - Permutation phase of the workload run with all three classes on the
       edge express ports: 7.00 flits per cycle on every tile at D = 5. The goal
       ``tile_throughput_share`` in the row's sign-off: 1.00 (row-signoff-1
       to row-signoff-4).
   * - R2
     - North, south and local inputs saw classes 0 and 2 only, and the edge
       inputs never saw class 1. 34 of the row's 168 input VCs stayed empty,
       so the power window was lighter than the peak workload and the IR
       check ran at too little power.
     - serious
     - As for R1. Class 1 runs x then y to an intermediate that may lie in a
       neighbouring row, and a cluster may inject class 1.
     - The workload run checks from the per-VC write counters that each input
       VC of each tile was written in the power window: all 168 were.
   * - R3
     - A flit that waited for a credit had to pass RC and VA again once it
       arrived. A head's entry was then held 10 cycles on a mesh link and 14
       on an express link, and two VCs of four entries carried 0.8 flit per
       cycle.
     - serious
     - SA reads the live credit counter. RC and VA of new heads read it in
       the next cycle and the cycle after. The head loops are 8 and 12
       cycles.
     - Directed run with single-flit packets on two VCs of a mesh port and
       three VCs of an express port, each at one flit per cycle (``loops``
       run, passes).
       Model of the tile's credit pipeline (``make model``, no error).
   * - R4
     - A first synthesis 5% over the estimate makes depth 3 the nearest
       count. A tile then moves at most 5.25 flits per cycle, and a fixed goal
       of 6.93 could never pass, although the requirements accept a
       proportionally lower throughput below four entries.
     - serious
     - The locked goal is ``tile_throughput_share``, the measured flits per
       cycle over 7 x min(D, 4) / 4, at least 0.99, with D printed by the
       testbench. The depth is chosen from the placed count.
     - The goal in each sign-off run of the row: 1.00 at D = 5, passes
       (row-signoff-1).
   * - R5
     - A ring reset alone returned the update toggle to 0. The core saw an
       edge and copied the reset values, and tile 3 took itself for (3, 0)
       and misrouted. A core reset alone copied the ring-side set at its own
       reset exit without a synchronizer, and a write in that cycle could be
       torn.
     - serious
     - A committed set on the ring side that only an update changes. The ring
       reset reaches the core through a synchronizer and re-arms the toggle
       detector while asserted. After its own reset the core sends a reload
       request that the ring side answers with an update.
     - Reset runs with a ring reset alone in mid-traffic (no packet
       misrouted) and with a core reset alone followed by traffic that needs
       the reloaded set (``core_reset``, ``ring_reset`` and the two sweep runs
       pass). Sign-off crossing check (passes on the tile).
   * - R6
     - One die's routers reset while a neighbouring die runs on. The
       neighbour holds credits for flits that were dropped and then receives
       four more, so its counter reaches 5 on a four-entry VC or wraps, and a
       half-sent packet holds its output VC permanently.
     - serious
     - The core reset covers the whole wafer within a release skew of 16
       cycles and lasts at least 16 cycles. Initial credits wait 64 cycles.
       Counters saturate at D, and an extra credit sets a sticky error bit.
     - Reset runs in which the neighbour models leave reset at the worst
       skew, in both orders, and the error bits stay clear (``core_reset`` run,
       passes).
   * - R7
     - With 335 ps of input and output delay on both sides, each copy of the
       row may use 587 ps inside. An output path of 500 ps in one copy and an
       input path of 500 ps in the next make 1,000 ps against 922 ps. North
       and south links came to 984 ps the same way.
     - serious
     - An output to a copy of the row takes 952 - 30 ps less the neighbour's
       input delay, which is 587 ps east and west and 492 ps north and south.
       The two halves then fit one cycle.
     - Constraint checks of ``rtr_row`` (early sign-off passes). Sign-off
       slack of the routed row: +33.2 ps setup and +6.0 ps hold
       (row-signoff-4, release 1.0).
   * - R8
     - Three of a tile's outputs are inside the row, and a packet's path
       cannot be told from its head at the row's ports. A neighbour model
       that returns credits early shortens the express loop from 12 to 7
       cycles and reads full rate where a real neighbour gives 0.67.
     - serious
     - Per-output flit counters in each tile, snapshotted at the start and
       end of the window and read over the ring. Neighbour models return
       credits through a full receiving pipeline.
     - The workload run, and a bench run that measures each loop alone with
       receivers that free every entry on a head's timing (``loops`` run:
       mesh 8 and express 12 cycles in release 1.0, failing at 9 and 13 with
       one more register in the credit return).
   * - R9
     - A first synthesis 5% over the estimate makes the row 1,122 um wide.
       Rounded to the bump period and kept at 11:1, it becomes 109 um high,
       and the copy above sits 9 um off the bump grid, in placements that the
       eight IR runs do not cover.
     - serious
     - The row's width is a multiple of 100 um, and its pitch in y on the die
       is a multiple of 100 um too (an integration note). Channels may be
       narrower than 10 um to hold the width.
     - Floorplan check of row width, channel width, tile aspect and
       utilization (``make project-checks``, passes).
   * - R10
     - With one VDD bump per 5,000 um² through thin M9, a hand estimate put
       the row's drop at about 1.2% at an assumed 0.75 W/mm², over a 1.0%
       share, while the tile used far less than its 1.4%.
     - serious
     - The split is 0.8% for the tile and 1.6% for the row at measured power,
       2.4% in all, which is 3% at 1.25 times the power. It is reviewed after
       the first grid trial with the total held.
     - Sign-off IR check at both levels: the tile passes at 0.24%
       (tile-signoff-8), the row at 1.52% (row-signoff-4; it read 2.04%
       before the M9 straps were extended). The per-placement check
       (``make ir-placements``) reads at most 2.20% of 3% at 1.25 times the
       power (``u_tile_4``, VSS), from the voltage files of row-signoff-4 and
       tile-signoff-8.
   * - R11
     - The size check allows 1.5 times the locked cell count, so the real
       ceiling is three times the estimate.
     - minor
     - None. The locked count is twice the estimate on purpose, because
       synthesis settings alone move the count by half. The README reports
       the count against the estimate.
     - Sign-off size check (tile: 36,045 of 82,000 planned cells, row about
       5,400 of 32,000, both pass) and the README's table of targets.
   * - R12
     - The segment from ``u_tile_3`` or ``u_tile_4`` to the row's edge stage
       is about 420 um, three times an internal segment, and the tile is
       hardened once for both.
     - minor
     - These segments are budgeted at 420 um with repeaters in the channels.
       The tile's express port budgets are set for that case, and its hold
       budget for the 6 um case next to the edge.
     - Flat timing across the hierarchy at the slow and fast corners
       (``make flat-timing``). On the final row the 414 um segment out of
       ``u_tile_3`` reads +34.3 ps of setup at SS, the one out of ``u_tile_4``
       +63.8 ps, and the 6 um ones keep +46.3 ps of hold at FF. Outside the
       tile the long segments take 489 to 581 ps at SS, about 120 to 140 ps
       per 100 um, far more than the 70 ps that the budgets first assumed,
       so the tile's express outputs now take 520 ps outside.
   * - S1
     - Initial credits waited only for the fixed wait. With tile A configured
       and its neighbour B not, B returned credits, A sent into B, and B
       dropped the flits because it had no valid configuration. Their
       credits never came back, and A's VC stayed blocked.
     - serious
     - Initial credits need both the fixed wait and a valid shadow
       configuration. An unconfigured tile returns no credits, so nothing is
       sent into it.
     - Bench run with an unconfigured tile or row that returns no credits
       and is configured later (``core_reset`` run, passes).
   * - S2
     - The choice between minimal and Valiant was frozen when a head
       arrived. A head queued behind another packet was routed on credits
       that were many cycles old, against the requirement that a credit
       steers the choice in the next cycle.
     - serious
     - RC runs per VC in each cycle for the oldest head without an output
       VC, from the live credit counters.
     - Pipeline model of the tile (``make model``, no error). Credit probes of
       the adaptive choice in the ``modes`` run (pass).
   * - S3
     - The core and ring domains captured on the same scan clock edge
       through trees that are not balanced against each other, and no hold
       check covered the paths between them.
     - serious
     - Separately enabled scan clocks at the clock muxes
       (``scan_clk_en[1:0]``). One domain is pulsed per capture.
     - Shift-mode timing of the tile (passes). The scan shift simulation
       (``make scan-shift``) pulses each domain alone with the other's enable
       low and checks that every flop of the other domain holds its value.
   * - S4
     - Nothing made the east and west pins of abutting rows meet, so two
       copies placed side by side left their links open.
     - serious
     - Each connecting pin pair is on the same layer, with the same width and
       at the same y, and both pins reach the outline. North and south pairs
       likewise match in x.
     - Floorplan check that places two copies side by side and one above the
       other (``make project-checks``, passes).
   * - C1
     - A later change of the floorplan. Holding each input buffer and output
       register in a strip along its own edge, as the plan draws it, closed
       the strips to clock and repair buffers. At a 62% start every variant
       overflowed global routing (up to 50% of the die) or failed
       legalisation.
     - minor
     - The strips are left empty and the placer places the buffers freely.
       The tile keeps its outline and routes cleanly. The deviation stays
       open in ``signoff/pending``.
     - Tile layout to GDS with 0 router violations and setup met at SS
       (``runs/tile-edge-strips.rst``).

Release 1.1 reset change
------------------------

The change drops the core's shadow copy when the synchronized ring reset is
seen while the 64-cycle start-up wait after a core reset runs. It was read
against the requirements, the reset and configuration sections of the
specification, the interface and the integration notes, and the release 1.0
RTL of the reset synchronizers, ``rtr_tile``, ``config_sync``,
``ring_node``, ``input_port`` and ``status_counters``. We worked through
power-up in each release order at the minimum and at longer lengths, each
reset alone in mid-traffic, each reset in each cycle of an update, a status
command and a reload, and both together. We also ran the row's RTL, with and
without the change, in two-state simulation from random initial values in a
small harness that is not part of the repository (36 seeds and 12 ring clock
phases for each case), the frozen ``core_reset``, ``ring_reset``,
``sweep_ring`` and ``sweep_core`` runs on the changed RTL (all pass), and the
four-state reset check on both RTLs with probes on the configuration state.
Gate-level runs, metastability and clock-tree delays were not simulated and
enter only the bounds below. The ECO scripts and the sign-off configurations
were not reviewed.

The change rests on one bound, which holds. The ring reset passes four
``ring_clk`` flops (two in the row's synchronizer, one for distribution, one
on entry to the tile) and then two ``clk`` flops in ``config_sync``. The copy
is dropped at most 4 x 8 ns + 4 x 0.952 ns = 35.8 ns after ``ring_rst_n`` falls
at the pin, counting one core period for the crossing path. The core reset
passes four ``clk`` flops and the wait counts 64 more, so the last cycle that
can drop a copy comes at least 67 x 0.952 ns = 63.8 ns after ``rst_n`` rises.
Whenever the resets overlap at the pins, the drop therefore comes at least
28 ns (29 core cycles) before the wait ends. It also comes before any credit
is returned, because credits need the end of the wait. With the ring reset
asserted 50 ps before ``rst_n`` rises, the simulated margin was 30.5 to
38.1 ns. Release 1.0 came up with random configured tiles in 40 of 432 starts
with the core released first, and the change in none. Ring first, equal
release, a 200 ns ring reset and a 100 ns core reset gave no failure with the
change. Release 1.0 failed only where the core left reset before the ring
reset had reached the ring nodes. A second core reset in the wait restarts the wait, and the bound
then holds from the last release. The status handshake is not changed, and
either reset re-arms it as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The requirement cannot be met as written by any design. A ring reset
       asserted just before ``rst_n`` rises must leave the row unconfigured,
       and one asserted just after it is a ring reset alone, which keeps the
       reloaded set in release 1.0. Both reach the core within the same
       synchronizer uncertainty. In ``sweep_core``, ``rst_n`` rises at about
       6,907.2 ns and ``ring_rst_n`` falls at 6,908.0 ns without overlap, and
       0 of 8 tiles keep the reloaded set with the change. With the change a
       ring reset asserted d after ``rst_n`` rises drops the copy for d up to
       28 ns and never from 39 ns (63.8 - 35.8 and 64.7 - 25.9 ns). Between
       the two, each tile takes either outcome, because each has its own
       synchronizer and clock arrival. The harness dropped every copy up to
       31 ns and kept every copy from 39 ns.
     - serious
     - None in the RTL. The smallest requirement that can be met is that a
       ring reset asserted before ``rst_n`` is released, or less than 3 ring
       cycles (24 ns) after it, leaves the row unconfigured, and one asserted
       5 ring cycles (40 ns) or more after it is a ring reset alone. Between
       them each tile comes up either way. Any design has such a band of at
       least one ring cycle and two core cycles, and it must lie after the
       release. The specification and interface state the band with one
       more ring cycle for metastability, as 20 ns and 40 ns.
     - A directed run that starts the ring reset in each ring cycle from two
       before ``rst_n`` falls to six after it rises, and checks every tile's
       shadow status for none below 24 ns and the reloaded set from 40 ns.
       This goes beyond the planned random-start options.
   * - E2
     - The bound needs the resets to overlap at the pins. At power-up with
       ``ring_rst_n`` first asserted 50 ns after ``rst_n`` rises, the core
       reloads a random committed set before the ring reset reaches it, and
       36 of 432 random starts came up with configured tiles. Removing the
       die's reset order without a replacement allows that case.
     - serious
     - The integration notes replace the order with the smallest
       requirement: at power-up ``ring_rst_n`` is asserted before ``rst_n``
       is released, or at most 24 ns after it (20 ns in the notes, with one
       more ring cycle for metastability).
     - Random-start runs whose options also move the assertion of the ring
       reset, up to the release of ``rst_n``, since that is where the margin
       is smallest. A release offset alone does not reach it.
   * - E3
     - The four-state check cannot see the cause on RTL. With every flop
       unknown, ``shadow_load`` is unknown for 11 core cycles after the
       tiles leave reset (19.5 to 29.0 ns), but an ``if`` on an unknown
       condition keeps the old value. Release 1.0 then shows every shadow
       copy known and zero, and the check passes on it.
     - serious
     - The check runs on the synthesized tile, where the unknown select
       makes the copy unknown until a drop clears it, or it treats a cycle
       with an unknown load condition as an unknown copy until the shadow
       is next cleared. Not done for release 1.1: the row
       ``four-state-random-start`` of ``signoff/pending`` lists it.
     - The random-start runs of the bench and ``make eco-random-start``,
       which fail on release 1.0 (``runs/random-start.rst``). The four-state
       check with that rule was not written.
   * - E4
     - The frozen checks accept the old outcomes. The reload sweep of
       ``sweep_core`` allows the reloaded set or none, a both-resets update
       allows the old set, the new one or none, and credits are allowed
       after both resets if enable was set before. These runs pass on the
       changed RTL but would pass without the drop too.
     - minor
     - The patched bench expects no valid copy and no credit after every
       overlapping pair of resets.
     - ``sweep_core`` and ``sweep_ring`` with those expectations, seen to
       fail on release 1.0 at ring resets one and two ring cycles after
       ``rst_n`` falls.
   * - E5
     - At power-up the ring input can carry random frames from an upstream
       row whose ring reset does not overlap this row's. Once this row's
       ring side is released, a random write of ``CTRL`` with enable set and
       a random update to node 15 would configure its tiles with a random
       set, after the wait, with credits returned.
     - minor
     - None in the row. The integration notes ask that the ring resets of
       all rows of one chain overlap at power-up, which one controller per
       chain gives.
     - None in the row's bench, whose ring input is idle at reset. The
       die's reset scheme carries it.
   * - E6
     - The documents state the old outcomes. The interface gives "either"
       for both resets, the ring reset alone keeps the copy without
       exception, ``shadow_valid`` means a valid copy since the core reset,
       and the reset cases expect the reloaded set after a ring reset in the
       cycle of ``rst_n``.
     - minor
     - The specification, interface and integration notes give release
       1.1's outcome, the band of E1, the power-up rule of E2 and release
       1.0's difference in a sentence.
     - Document review against the patched bench.
