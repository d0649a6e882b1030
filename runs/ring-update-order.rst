Release 1.1: the row registers that an update commits
=====================================================

An update commits the ring master's row registers as they stand when the
frame passes the master (``doc/interface.rst``, Configuration ring). Before
this change a tile's ring node copied its ``row_x_base`` and ``row_y`` inputs,
which are the master's live committed registers, in the ``ring_clk`` edge in
which the update reached that node. Node k sees the frame k + 1 ring cycles
after the master, so a write and an update to node 0 sent within those cycles
had already changed what the later tiles took.

Failing case
------------

With both resets done and the row unconfigured, the frames below went out one
in each ring cycle, all to row 0: ``EXTENT`` and ``CTRL`` to node 15,
``ROW_X_BASE`` 16 and ``ROW_Y`` 8 to node 0, an update of node 15, then
``ROW_X_BASE`` 40 to node 0 and an update of node 0. ``u_tile_0`` and
``u_tile_1`` then read ``COMMITTED_ROW`` 0x0810 and ``u_tile_2`` to
``u_tile_7`` 0x0828, and their shadow copies took the same values. A class 0
flit from ``local_in[0]`` to (21, 8), the position of ``u_tile_5``, went east
express from ``u_tile_0`` to ``u_tile_4``, which took itself for x 44 and sent
it back west, and it never left the row.

Fix
---

The ring master now writes its row registers into data bits 15:0 of each
update that it hands to the tiles: for an update to node 15 the staged values
that it commits in the same edge, and for an update to one tile the committed
ones. The node commits the row registers from the frame. The tile's
``row_x_base`` and ``row_y`` ports stay, unread, with the input buffers that
release 1.0 placed on them, so that the tile's pins and their load on the
row's wiring do not change (``eco/rtr_tile.toml`` lists them as unread
inputs). The change is part of ``eco/patches/rtl.patch``.

Test
----

The ring run of the patched bench now ends with the failing case, with 0 to 8
idle ring cycles between the update of node 15 and the master's write and
update, each case from both resets at their minimum length. Every tile must
read 0x0810, and the flit to (21, 8) must leave on ``local_out[5]`` within 100
cycles. A short form follows: an update of node 4, a read of its
``COMMITTED_ROW`` and an update of node 15 with new row registers, back to
back, where the read must give the registers committed before it.
``+test=update_order`` runs the sequence alone.

=================================================  =====================================
RTL                                                ring run
=================================================  =====================================
release 1.0 with the reset patch only              BENCH FAIL, 48 errors: gaps 0 to 5
                                                   and the short form
release 1.1 (``eco/patches/rtl.patch``)            BENCH PASS, all twelve runs pass
=================================================  =====================================

Gaps 6 to 8 pass on the old RTL too, since the master's next commit then
comes after the update has passed ``u_tile_7``. The ring run took 2.8 s
instead of 2.1 s, and the twelve runs 26.0 s, on an idle machine.

ECO
---

Both levels change. The tile's stage (``eco/tile_eco.tcl``) moves the input
of 16 gates, one in the next-state logic of each committed row register, from
the buffered ``row_x_base`` or ``row_y`` port to the buffered
``ring_in_data`` bit, and adds no cell. The row gets a stage of its own
(``eco/row_eco.tcl``, ``make eco-row``), run like the tile's on a copy of
release 1.0's routed row, with the ECO'd tile's views:

- a decode of the incoming frame (valid, op 2, row field 0, node 1 to 8 or
  15) from the port buffers' outputs, 11 gates,
- an AO222 at the D pin of each of the 16 frame registers
  ``u_ring_master.ring_out_data[15:0]``, which keeps their release 1.0 next
  state for every other frame,
- an INVx2 beside each of the 32 row registers (staged and committed), whose
  flops give only QN,
- 62 BUFx4 in chains, one for every 100 um, on new nets that reach across
  the master's two groups of registers (at x 22 um, and x 320 to 455 um).

The first version of the row's stage tapped the inverters that already drive
the committed row registers to the tiles, put no buffers on the long nets and
read the frame ports directly. It met setup and hold but broke the slew limit
on 94 pins (worst 2.6 ns against 0.32 ns) and the port buffer rule on 12
ports. The version above passes both.

=============================  ===================  =================================
figure                         tile                 row
=============================  ===================  =================================
cells added                    71 (all from the     121 (16 AO222, 11 decode, 32
                               reset change)        inverters, 62 buffers)
cells removed, resized, moved  0, 0, 0              0, 0, 0
nets whose pins changed        175 (143 + 32)       182
nets laid again                206                  235
router violations at the end   0                    0
=============================  ===================  =================================

Among the neighbours that the router laid again are three clock nets in the
tile (``clknet_leaf_4_ring_clk``, ``clknet_leaf_94_clk`` and
``ring_clk_delay_0``) and two leaf nets of the row's ``ring_clk`` tree, found
by comparing the wiring of every net in the DEFs before and after. The
``frozen`` check keeps the trees' cells, places and sinks, and the slack
check times the new wiring.

Other places where a node takes state at its own edge were read for the same
fault: a node's staged set, its status registers and the reload request are
its own and change only by frames to that node or by its own core, and the
master answers for nodes 0 and 9 to 14 from its own registers. The row
registers were the only state that one node took from another.

Whole runs
----------

``make signoff`` from a clean checkout (``runs/release-1.1.rst``) ran both
ECO configurations whole: tile-eco-signoff-2 ends in SIGNOFF PASS and
row-eco-signoff-2 in SIGNOFF OPEN on the mutant score alone, as release
1.0's row does.

===============  ==============  ==============  ==============  ==============
level            setup before    setup after     hold before     hold after
===============  ==============  ==============  ==============  ==============
tile             +15.7 ps        +17.3 ps        +5.9 ps         +6.3 ps
row              +33.2 ps        +32.8 ps        +6.0 ps         +5.4 ps
flat (SS / FF)   +16.5 ps        +16.0 ps        +6.9 ps         +6.9 ps
===============  ==============  ==============  ==============  ==============

"Before" is release 1.0's layout in the same build. The equivalence check
proves both ECO'd netlists equal to the patched RTL, and the random-start
sweep passed 72 of 72.
