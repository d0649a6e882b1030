Integration notes
=================

The router row ``rtr_row`` is a hard block that die integration places 40
times on each die. Copies abut east to west and form the east-west links of
the wafer's network without any wire between them. The rows above and below
are joined over the north and south links, and each tile's local port goes to
its compute-core cluster. This page lists what the die must provide and what
it may rely on. The ports and registers are specified in *Interface of the
router row*, and the derivations behind the figures here are in *Specification
of the router row*.

Outline and abutment
--------------------

The row is 1,100 x 100 um (110,000 um2), and its outline is fixed. It holds
eight copies of the tile, each 120.258 x 86.670 um, at a pitch of 130.032 um
from x = 34.56 um, all at y = 6.48 um, so that the channels between the tiles
are 9.774 um wide. The tile's outline was set at the RTL freeze for 62%
starting utilization at 1.4:1, and the tile's floorplan refuses a netlist
that would start above 65% in it.

- The row is placed in orientation R0 only, because its east and west pins
  pair by position and a mirrored copy would not meet its neighbours.
- Abutting copies sit at a pitch in x equal to the row's width.
- The row pitch in y on the die must be a multiple of 100 um, so that every
  row sees the bumps at the same offsets as the IR results assume.
- Nothing of the die routes over the row. The row uses M1 to M7 for signals
  and M8 and M9 for power alone.

Every pin that meets a pin of the abutting copy is on the same layer, with the
same width and at the same y, and reaches the outline. North and south pins
that meet the rows above and below are likewise matched in x.

=============================  ==============================  ==========
pin on the east or north edge  meets, in the next copy         matched in
=============================  ==============================  ==========
``east_out_*``                 ``west_in_*``                   y
``east_in_*``                  ``west_out_*``                  y
``east_express_out_*[i]``      ``west_express_in_*[i]``        y
``east_express_in_*[i]``       ``west_express_out_*[i]``       y
``ring_out_*``                 ``ring_in_*``                   y
``scan_out[i]``                ``scan_in[i]``                  y
``north_out_*[i]``             ``south_in_*[i]`` (row above)   x
``north_in_*[i]``              ``south_out_*[i]`` (row above)  x
=============================  ==============================  ==========

Where a row port faces the edge of the network, its inputs must be tied off
(``*_in_valid`` and ``*_out_credit`` low). Routing never sends toward such a
port as long as ``EXTENT`` holds the wafer's true extent.

Bumps and power
---------------

The row assumes the package's bump array at 50 um pitch over the whole block,
with VDD and VSS alternating in a checkerboard and a 16 um pad on M9 at each
bump. In row coordinates the bumps sit at (25 + 50i, 25 + 50j) um, and VDD is
at i + j even, so the row's lower left corner must lie 25 um west and 25 um
south of a VDD bump. The checkerboard repeats every 100 um, which is why the
width and the pitch in y are multiples of 100 um.

Static IR drop is limited to 3% per rail at 1.25 times the peak workload's
power, in each of the eight tile placements, at the row's own bumps.
``make ir-placements`` takes each placement's drop at the tile's supply
terminal from the row's sign-off analysis, adds the tile's own worst drop from
the tile's sign-off analysis, and scales both by 1.25. At the power of the
peak workload in release 1.0 (130.8 mW at TT for the row, of which 108.4 mW
in the eight tiles at 13.56 mW each), every placement passes
(``runs/release-1.0.rst``, ``runs/ir-placements.rst``):

========  ===========  ===========
tile      VDD drop     VSS rise
========  ===========  ===========
u_tile_0  1.91%        2.01%
u_tile_1  1.92%        2.05%
u_tile_2  2.02%        2.12%
u_tile_3  2.05%        2.14%
u_tile_4  2.06%        2.16%
u_tile_5  2.09%        2.16%
u_tile_6  2.05%        2.13%
u_tile_7  2.04%        2.09%
========  ===========  ===========

The row's analysis draws each tile's whole current at the middle of its pin
straps, so these figures are pessimistic. The router's own analysis, which
spreads the current along the straps, reads the worst placement at 1.03%
(``make ir-placements-router``).

Port budgets
------------

All delays count from the mean arrival of ``clk`` at the row's registers in
func mode. The budgets assume a ``BUFx2_ASAP7_75t_L`` driving each input and
the load given on each output. The hold budget is 0 on every port except the
east, west and scan ports, where it is -10 ps: the row holds its east, west
and scan outputs at least 10 ps past the reference edge, and takes inputs that
change up to 10 ps before it.

=================================  ===========  ============  =======
ports                              input delay  output delay  load
=================================  ===========  ============  =======
``west_*``, ``east_*``             335 ps       587 ps        4 fF
``north_*``, ``south_*``           430 ps       492 ps        8 fF
``local_*``                        475 ps       475 ps        8 fF
``ring_in_*``, ``ring_out_*``      4 ns         4 ns          4 fF
=================================  ===========  ============  =======

In shift mode every data port takes 4 ns of input delay and 6 ns of output
delay from the mean arrival of ``scan_clk``, with the same drivers and
loads, and ``scan_in`` and ``scan_out`` are the only ports that carry data.

For the east, west, north and south links the neighbour is another copy of the
row, and the two copies fit one cycle between them by construction. The die's
only part in that is the clock. The 30 ps setup and 8 ps hold uncertainty must
cover the jitter and the skew of ``clk`` between neighbouring rows.

A cluster's register-to-pin path into ``local_in_*`` must arrive within 475
ps, and its path from ``local_out_*`` to its own register may take up to 475
ps. A cluster must accept ``local_out`` flits and return their credits
whatever the state of its own injection, because the network's freedom from
deadlock rests on the local outputs draining.

Clocks and resets
-----------------

=============  ==========  ==========================================
port           period      notes
=============  ==========  ==========================================
``clk``        952 ps      core clock, middle of the north edge
``ring_clk``   8 ns        configuration ring, asynchronous to clk
``scan_clk``   10 ns       shift and capture in test mode
=============  ==========  ==========================================

The three clocks are asynchronous to each other. The row builds its own trees
from its pins. ``make clock-report`` measures the insertion delay of ``clk``
on the routed row at each corner, with the early and late derates of the
SDC, and matches the latest arrival at the row's registers with the
``max_clock_tree_path`` of the row's Liberty view (within 5 ps at every
corner). The registers inside the tiles see the arrival at the tile's
``clk`` pin plus the tile's own tree.

======  ===================  ===================  ===================  ==========================
corner  row registers (ps)   tile registers (ps)  Liberty view (ps)    port registers, skew (ps)
======  ===================  ===================  ===================  ==========================
SS      532.5 to 633.6       541.8 to 669.7       556.8 to 629.7       574.5 to 626.9, 52.4
TT      407.3 to 484.3       414.2 to 509.2       426.1 to 479.3       442.0 to 477.2, 35.2
FF      334.2 to 397.1       340.6 to 418.4       349.8 to 394.4       363.9 to 392.6, 28.7
======  ===================  ===================  ===================  ==========================

The first three columns give the earliest and latest arrival with the
derates. The view's earliest arrival lies 16 to 24 ps above the earliest
that the clock report finds at the row's registers, and the cause of that is
not known. The last column gives the midway arrival at the registers next to
the data ports (the first register after an input and the last before an
output, inside the tiles for the mesh and local ports), and their spread. The
figures come from the layouts of release 1.0.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins, and
the row synchronizes them. Both clocks must run while a reset is asserted.

===============  =======================  =====================================
reset            minimum asserted length  scope
===============  =======================  =====================================
``rst_n``        16 ``clk`` cycles        the whole network of the wafer at once
``ring_rst_n``   4 ``ring_clk`` cycles    may be applied to one row alone
===============  =======================  =====================================

The core reset must reach every row of the wafer's network within 16 ``clk``
cycles, both when it is asserted and when it is released. No part of the
network may be reset alone, because a neighbour that kept running would hold
stale credits. A tile leaves reset 4 ``clk`` cycles after ``rst_n`` is first
sampled high, and returns its initial credits only once 64 ``clk`` cycles
have passed and its configuration is valid, so a row that is not configured
yet never opens its ports.

At power-up the flops start in any state. The two resets only need to
overlap: each is asserted for at least its minimum length, ``ring_rst_n`` is
asserted before ``rst_n`` is released or at most 20 ns after it, and they may
be released in either order and at any offset. Every tile then comes up unconfigured and returns
no credit until software configures it as below. A ring reset that starts
later than that may not clear a random committed set in time
(``doc/specification.rst``, Resets and start-up). The ring resets of all rows in one ring chain must overlap as well, so
that no row upstream sends random frames into a row whose ring side has
already left its reset.
The sign-off's testbench starts ten of its twelve runs from random flop
states with both resets at exactly their minimum lengths, in both release
orders, and every full sign-off also sweeps 36 random starts in each order
(``runs/random-start.rst``). Release 1.0 asked the die to hold ``rst_n`` low
until ``ring_rst_n`` had been released; release 1.1 does not.

Configuration bring-up
----------------------

The configuration is written over the ring, which runs from ``ring_in`` on the
west edge through the ring master and the eight tiles to ``ring_out`` on the
east edge. Abutting rows chain their rings, and the die connects the ends of
each chain to its ring controller. A frame takes 9 ``ring_clk`` cycles through
a row, and there is no back-pressure. A frame's row field counts the rows
still to pass, so a chain can hold up to 63 rows.

1. Start ``clk`` and ``ring_clk``, hold both resets for at least their
   minimum lengths, and release them.
2. Write the tile registers, to each tile or to all nodes of a row at once
   (node 15): ``EXTENT`` with the wafer's extent, ``ADAPT`` if the reset
   value does not suit, ``SEED``, and last ``CTRL`` with enable set and the
   routing mode. We suggest a different seed per tile, so that neighbouring
   tiles do not draw the same intermediates.
3. In each row, write ``ROW_X_BASE``, ``ROW_Y`` and ``ROW_ID`` to the ring
   master (node 0). This must come after any write to node 15, because a
   write to node 15 reaches the ring master too, and its row registers share
   the addresses ``0x00`` to ``0x02`` with the tile's ``CTRL``, ``ADAPT``
   and ``EXTENT``.
4. Send an update to node 15 of each row. It passes the ring master first,
   so the tiles take the new row registers with their own. The response
   comes from ``u_tile_7``.
5. Wait until each tile has returned its initial credits. A tile does so
   once 64 ``clk`` cycles have passed since reset and its configuration is
   valid. This can be checked with a status read of address ``0x21`` (bit
   3), by writing ``STATUS_CMD``, polling ``STATUS_STATE`` until done is set
   and reading ``STATUS_DATA``.
6. Start traffic. A cluster sends only while it holds credits on
   ``local_in_credit``.

Rows can be configured one at a time. A row that is not configured yet returns
no credits, so its configured neighbours send nothing into it.

Test mode and scan
------------------

=====================  ==========  =====  ============  ================
port                   functional  shift  capture       edge
=====================  ==========  =====  ============  ================
``test_mode``          0           1      1             north, centre
``scan_en``            0           1      0             north, centre
``scan_clk_en[1:0]``   0           3      1 or 2        north, centre
``scan_in[7:0]``       -           data   -             west
``scan_out[7:0]``      -           data   -             east
=====================  ==========  =====  ============  ================

In test mode ``scan_clk`` clocks both domains through the row's clock muxes.
Bit 0 of ``scan_clk_en`` passes it to the core domain and bit 1 to the ring
domain. For a capture only one bit is set, so that a path between the domains
is never launched and captured by the same pulse. The controls are static in
each mode.

The row has eight chains, 103,411 flops in all. Chain i runs from
``scan_in[i]`` on the west edge through the row's own flops at the west end,
the eight tiles from ``u_tile_0`` to ``u_tile_7`` and the row's flops at the
east end, to ``scan_out[i]``. The chains of abutting rows can be joined
directly or brought out to the die's test logic. The kit's scan flops have
only an inverted output, so a chain with an odd number of inverting stages
inverts. ``make scan-shift`` traces each chain in the routed netlists and
shifts it in the simulator. The hand-off gives the order of every chain, one
flop a line, in ``rtr_row_scan_chains.txt``.

=====  ============  ===========
chain  length        inverts
=====  ============  ===========
0      12,917        yes
1      12,922        no
2      12,918        no
3      12,923        yes
4      12,918        no
5      12,921        yes
6      12,919        yes
7      12,973        yes
=====  ============  ===========

A test starts in shift mode (``test_mode`` 1, ``scan_en`` 1,
``scan_clk_en`` 3) and loads the chains. It then drops ``scan_en`` and sets
one bit of ``scan_clk_en`` for the capture pulses, so that only one domain
captures, sets ``scan_en`` and both bits again and unloads. ``scan_clk`` runs
at 10 ns.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from the final layouts into
``build/handoff/``, one folder for each level, and adds ``SHA256SUMS``. The
views are build outputs and are not committed. Every flow stage before it is
skipped when its stamp matches the sources, so the target normally only copies,
resolves the SDC and runs the checks below.

=====================================  =====  =============================================
file                                   level  made by
=====================================  =====  =============================================
``rtr_tile.gds``                       tile   ``make tile-final``, GDS merge after the
                                              final stage
``rtr_row.gds``                        row    ``make row-final``, GDS merge after the final
                                              stage, with the tile's GDS merged in
``rtr_tile.lef``                       tile   ``make tile-abstract``, from the final
                                              database
``rtr_row.lef``                        row    ``make row-abstract``, from the final
                                              database
``rtr_tile_{ss,tt,ff}.lib``            tile   ``make tile-abstract``, one session for each
                                              corner, final database and SPEF
``rtr_row_{ss,tt,ff}.lib``             row    ``make row-abstract``, as for the tile, with
                                              the tile's views at the same corner
``rtr_tile.v``, ``rtr_row.v``          both   ``make tile-final`` and ``make row-final``,
                                              netlist of the final stage
``rtr_tile_{ss,tt,ff}.spef``,          both   extraction in the final stage, one copy for
``rtr_row_{ss,tt,ff}.spef``                   each corner
``rtr_tile_{func,shift}.sdc``,         both   ``make handoff``, the files in ``sdc/`` with
``rtr_row_{func,shift}.sdc``                  the clock arrival resolved on the final
                                              layout
``rtr_row_scan_chains.txt``            row    ``make handoff``, the order of each scan
                                              chain traced in both final netlists
``SHA256SUMS``                         both   ``make handoff``
=====================================  =====  =============================================

The tile's GDS cell is merged into the row's GDS, so ``rtr_row.gds`` stands
alone. The row's LEF carries ``VDD`` and ``VSS`` as pins on M9 at the bump
pads, drawn as the three 2 um straps of each pad that the power grid places.

The platform has one RC rule set for ASAP7, so an extraction for each corner
would give the same parasitics three times. We therefore take the final stage's
extraction, which also timed the Liberty views, and copy it for each corner.

The SDC files in ``sdc/`` take their port delays from the mean clock arrival,
which the sign-off helper computes in the session. For the hand-off, each use
is evaluated once on the final layout with its SPEF at SS, TT and FF. The copy
names the reference register (the one nearest the mean at every corner) and
gives the mean arrival in a comment. The line that sourced the helper becomes
``set_propagated_clock [all_clocks]``, which the helper did on a built tree.
The means of the last layouts were these.

===========  ==========  ======  ======  ======
level, mode  clock       SS      TT      FF
===========  ==========  ======  ======  ======
tile, func   clk         261 ps  192 ps  153 ps
tile, func   ring_clk    267 ps  197 ps  156 ps
tile, shift  scan_clk    261 ps  193 ps  153 ps
row, func    clk         583 ps  447 ps  367 ps
row, func    ring_clk    566 ps  425 ps  343 ps
row, shift   scan_clk    636 ps  483 ps  393 ps
===========  ==========  ======  ======  ======

The Liberty views are timed with propagated clocks, so the clock pins carry
the insertion delay as clock tree path arcs. For ``clk`` at a 20 ps input slew
the rising edge reads as follows.

=====  ================  ================
view   tile (min/max)    row (min/max)
=====  ================  ================
SS     232/281 ps        558/631 ps
TT     174/208 ps        428/481 ps
FF     140/168 ps        351/396 ps
=====  ================  ================

Timed in OpenSTA from the hand-off files alone (netlist, SPEF and SDC, with
the tile's Liberty in the row), func mode reads close to sign-off. The small
differences come from the sign-off run's own extraction and from its choice of
reference register, which it makes for each corner on its own.

=============  ===================  =================
level, corner  setup (sign-off)     hold (sign-off)
=============  ===================  =================
tile, SS       13.6 ps (15.7 ps)    22.2 ps (22.9 ps)
tile, FF       114.7 ps (115.1 ps)  7.0 ps (6.3 ps)
row, SS        34.1 ps (33.2 ps)    33.0 ps (32.4 ps)
row, FF        192.8 ps (194.8 ps)  10.0 ps (6.0 ps)
=============  ===================  =================

``make handoff`` fails unless every view passes these checks:

- the row's GDS holds eight copies of ``rtr_tile``, equal to the tile's own
  cell and of its LEF size, and neither GDS refers to a cell it lacks;
- every signal pin of both LEFs reaches the outline, and each east or north
  pin meets its partner on the west or south edge on the same layer, at the
  same position and width;
- each of the row's 44 bumps is covered by its own supply pin on M9;
- every Liberty view has clock tree path arcs on ``clk``;
- each hand-off SDC reads in OpenSTA on its level's netlist without the helper,
  with no warning and no error.

What is not signed off
----------------------

Release 1.0 signs the tile off (SIGNOFF PASS). The row's whole run passes
every check but the mutant score, 25 of 30 against 26, so the row is not
signed off (``runs/release-1.0.rst``). Three of its five survivors lie in
logic that the uniform port design carries but no legal packet reaches: the
Valiant choice on the north and south inputs and the class 1 VC arbiter of
the local output, 805 cells a tile in all (``doc/specification.rst``, Known
redundancies). The other open items stand in ``signoff/pending`` with their
figures. These matter to integration:

- During a core reset a flit output can change with valid low, once on a
  mesh or local port and up to three times on an express port
  (``doc/interface.rst``), so a receiver must qualify flits by valid.
- The IR figures above draw each tile's current at one point, and the die's
  own grid and package are not included.
- The long express segments take about 120 to 140 ps per 100 um at SS, not
  the 70 ps that the budgets first assumed.
