Interface of the router row
===========================

This page specifies what can be seen at the ports of ``rtr_row`` and in its
configuration and status registers. A testbench and a reference model are
written from it alone. Figures that depend on the sizing parameter are given
for ``BUFFER_DEPTH`` (D), which lives in ``rtl/rtr_pkg.sv`` and can also be read
back over the ring.

Overview
--------

The row holds eight router tiles, ``u_tile_0`` at the west end to ``u_tile_7``
at the east end. Tile k sits at the global position (x, y) with
x = ``row_x_base`` + k and y = ``row_y``, both taken from the row registers.
x grows to the east and y to the north. Each tile has seven ports, numbered as
below inside the tile and in every per-port register.

====  ===============  =============================================
port  name             joins
====  ===============  =============================================
0     north            tile at (x, y+1), in the row above
1     south            tile at (x, y-1), in the row below
2     east             tile at (x+1, y)
3     west             tile at (x-1, y)
4     east express     tile at (x+4, y), through two register stages
5     west express     tile at (x-4, y), through two register stages
6     local            the compute-core cluster of this tile
====  ===============  =============================================

Links
-----

Every link is a credit-based valid link. A link named ``P_in`` carries flits
into the row and credits out of it. A link named ``P_out`` carries flits out
and credits in.

==================  =====  =====================================================
signal              width  meaning
==================  =====  =====================================================
``P_valid``         1      a flit is transferred in this cycle
``P_flit``          72     the flit, qualified by ``P_valid``
``P_credit``        3      one bit for each VC, high for one cycle for each
                           entry that the receiver has freed
==================  =====  =====================================================

The cluster on a local port follows the same protocol as a tile. It must
accept every flit on ``local_out`` and return its credit whatever its own
injection is doing, because the deadlock argument counts on the local output
to drain.

Between flits, every flit output of the row keeps the last flit sent on it,
and in test mode every flop of the row changes only on a rising edge of
``scan_clk``. A core reset is the exception. While it flushes the pipeline,
four to six cycles after ``rst_n`` falls, a mesh or local flit output can
change once and an express flit output up to three times, to flits that are
never sent, with valid low. An express output's edge stage passes on the
flits in flight behind it.

A sender may send a flit on VC c only while it holds a credit for c, and
spends one credit for each flit. A receiver has D entries for each VC. It
returns one credit pulse for each entry that it frees, at most one pulse on
each credit bit in a cycle. A sender's counter never exceeds D. A credit that
would take a counter above D is dropped and sets the sticky error bit of that
output VC (status address ``0x20``).

The row's ports are listed below. Buses of several links are packed with link
i in bits ``[72*i+71 : 72*i]`` of a flit bus, bit i of a valid bus, and bits
``[3*i+2 : 3*i]`` of a credit bus. The direction is that of the flit.

===========================  =====  =========================================  ===
port group                   edge   joins                                      i
===========================  =====  =========================================  ===
``west_in_*``                west   eastbound mesh into ``u_tile_0``           -
``west_out_*``               west   westbound mesh out of ``u_tile_0``         -
``west_express_in_*[3:0]``   west   eastbound express into ``u_tile_i``        0-3
``west_express_out_*[3:0]``  west   westbound express out of ``u_tile_i``      0-3
``east_in_*``                east   westbound mesh into ``u_tile_7``           -
``east_out_*``               east   eastbound mesh out of ``u_tile_7``         -
``east_express_in_*[3:0]``   east   westbound express into ``u_tile_(4+i)``    0-3
``east_express_out_*[3:0]``  east   eastbound express out of ``u_tile_(4+i)``  0-3
``north_in_*[7:0]``          north  southbound mesh into ``u_tile_i``          0-7
``north_out_*[7:0]``         north  northbound mesh out of ``u_tile_i``        0-7
``south_in_*[7:0]``          south  northbound mesh into ``u_tile_i``          0-7
``south_out_*[7:0]``         south  southbound mesh out of ``u_tile_i``        0-7
``local_in_*[7:0]``          south  injection from cluster i                   0-7
``local_out_*[7:0]``         south  ejection to cluster i                      0-7
===========================  =====  =========================================  ===

An east or west link of the row joins the abutting copy of the row, so
``east_out_*`` of one copy drives ``west_in_*`` of the copy to its east, and
``east_express_out_*[i]`` drives ``west_express_in_*[i]`` there. Express
links have one register stage at each row edge that they cross, in flits and
credits alike, so every express link has exactly two stages in each direction.
Mesh links have none.

Other ports:

=======================  =====  =========  ===============================================
port                     width  clock      meaning
=======================  =====  =========  ===============================================
``clk``                  1      -          core clock, 952 ps
``ring_clk``             1      -          configuration ring clock, 8 ns
``scan_clk``             1      -          scan clock, 10 ns, used when ``test_mode`` is 1
``rst_n``                1      async      core reset, active low
``ring_rst_n``           1      async      ring reset, active low
``test_mode``            1      static     1 selects ``scan_clk`` for every flop
``scan_en``              1      scan_clk   1 shifts the scan chains
``scan_clk_en[1:0]``     2      static     in test mode, bit 0 passes ``scan_clk`` to the
                                           core domain and bit 1 to the ring domain
``scan_in[7:0]``         8      scan_clk   scan chain inputs, west edge
``scan_out[7:0]``        8      scan_clk   scan chain outputs, east edge
``ring_in_valid``        1      ring_clk   a ring frame arrives
``ring_in_data[51:0]``   52     ring_clk   the frame
``ring_out_valid``       1      ring_clk   a ring frame leaves
``ring_out_data[51:0]``  52     ring_clk   the frame
=======================  =====  =========  ===============================================

In functional mode ``test_mode``, ``scan_en`` and ``scan_clk_en`` are 0.

Flits
-----

==========  =============================================================
bits        field
==========  =============================================================
63:0        data
65:64       VC class (0, 1 or 2; 3 is never sent)
67:66       flit type: 0 head, 1 body, 2 tail, 3 single (head and tail)
71:68       user bits, carried unchanged
==========  =============================================================

A packet is a head followed by zero or more bodies and a tail, or one single
flit. Its flits travel in one VC, in order, and no flit of another packet
enters that VC between them. Flits of packets in different VCs interleave on a
link in any order.

A head or single flit carries the route in its data:

======  ====================================================================
bits    field
======  ====================================================================
7:0     destination x
15:8    destination y
23:16   intermediate x (class 1 and 2 packets that took a Valiant path)
31:24   intermediate y
32      left source row: set once the packet has left the row it was
        injected in
63:33   payload
======  ====================================================================

A router rewrites only these fields when it forwards a flit: the VC class of
every flit, and in a head the intermediate and the left-source-row bit. Every
other bit leaves the row as it entered. Only a Valiant choice writes the
intermediate. A packet that enters through a row port other than
``local_in`` must have the left-source-row bit set.

Routing
-------

The route of a packet toward a target (tx, ty) from the tile at (x, y) is
dimension ordered, with dx = tx - x and dy = ty - y:

=========================  ===============
condition                  output
=========================  ===============
dx >= 4                    east express
1 <= dx <= 3               east
dx <= -4                   west express
-3 <= dx <= -1             west
dx = 0, dy > 0             north
dx = 0, dy < 0             south
dx = 0, dy = 0             arrived
=========================  ===============

The classes are used as follows. A class never falls along a path.

=====  ==========================  ============================================
class  target                      on arrival at the target
=====  ==========================  ============================================
0      destination                 leaves on the local port in class 0
1      intermediate                becomes class 2, then routes to the
                                   destination (or leaves on the local port if
                                   the intermediate is the destination)
2      destination                 leaves on the local port in class 2
=====  ==========================  ============================================

A cluster may inject class 0, class 1 with its own intermediate, or class 2
with an intermediate field that the routers ignore. Class 2 packets from one
local input to one destination take one fixed path and arrive in the order in
which they were injected. No other order between packets is kept.

Minimal and Valiant choice
~~~~~~~~~~~~~~~~~~~~~~~~~~

At every tile where a class 0 head has not yet left its source row and has not
arrived, the router chooses between the minimal output and a Valiant output.
The Valiant candidate is an intermediate drawn at random with

- mid_x = x + rx clipped to [0, ``wafer_x_max``];
- mid_y = y + ry clipped to [0, ``wafer_y_max``].

Before clipping, rx is uniform from -8 to 7, and ry is 0 in half of the draws
and -1 or +1 in a quarter each.

The candidate is discarded, and the minimal output taken, where the
intermediate equals the current tile or the destination. Otherwise the Valiant
output is the route toward the intermediate, and the packet takes it in class
1 with the intermediate written into its head.

The choice depends on the routing mode (``CTRL.mode``):

=====  =============  ===================================================
mode   name           choice
=====  =============  ===================================================
0, 3   adaptive       Valiant when occ_min + penalty > occ_val + bias
1      minimal        always minimal
2      Valiant        Valiant whenever a candidate exists
=====  =============  ===================================================

occ_min is D less the credits held for class 0 at the minimal output, and
occ_val is D less the credits held for class 1 at the Valiant output. bias is
``ADAPT.valiant_bias``. penalty is ``ADAPT.row_penalty`` when the minimal
output is east or east express and the row summary counts at least
``ADAPT.row_threshold`` tiles congested eastbound, likewise for west, and 0
otherwise.

A head keeps re-evaluating the choice, with a new candidate, in every cycle
until it is granted an output VC. A credit that reaches the tile in cycle k is
used by the choice in cycle k+1, and VC allocation in cycle k+2 takes the
route registered from that choice (it reads no credit itself).

The row summary counts the tiles whose free class 0 credits at east and east
express together are fewer than D (congested eastbound), and likewise west.
It reaches every tile's pins 3 cycles after the credit counters that it is
computed from, and steers the choice one cycle later.

The left-source-row bit is set in a head that leaves the row: through any
north or south output, the east output of ``u_tile_7``, the west output of
``u_tile_0``, the east express outputs of ``u_tile_4`` to ``u_tile_7`` and the
west express outputs of ``u_tile_0`` to ``u_tile_3``.

Latency and throughput
----------------------

A head that arrives at a tile's input port in cycle 0, with no other traffic,
leaves the tile's output port in cycle 6. A flit that leaves a tile on an
express output in cycle t arrives at the tile four positions away in cycle
t + 2. Mesh links add no cycle.

A credit pulse is on a tile's ``P_in_credit`` 4 cycles after the head that it
frees arrived, 2 after a body flit, and the next flit into that entry can
arrive 4 cycles after the pulse on a mesh link and 8 on an express link. An
express edge stage of the row adds a cycle each way. An entry that holds a
head is thus reused every 8 cycles on a mesh or local link and every 12 on an
express link. At D = 4 a mesh or local link carries one flit per cycle with
two VCs in use, and an express link with all three. A VC can send the head of
a packet two cycles after the tail of the packet before it. A tile forwards
at least 7 x min(D, 4) / 4 flits per cycle with traffic that keeps every port
busy.

Where several input VCs compete for one output VC or one output port, each
output VC and each output port grants in round-robin order. Which one wins in
a given cycle is free, but while a requester keeps requesting, no other
requester is granted twice before it. At an output port, a flit from input
port A waits from the earliest cycle in which it could leave without
contention, for as long as its packet holds the output VC, that VC has a
credit and A has no flit ready for another output. While it waits, no other
input port sends two flits through that output before A sends one. For
example, when the south, west and local inputs of ``u_tile_0`` stream packets
in classes 0, 1 and 2 to its north output, ``north_out_*[0]`` carries their
flits in turn. The bound
holds for every ``rr_arbiter``, in switch allocation (one per output port and
one among the VCs of each input port) and in VC allocation (one per output
VC). In switch allocation a requester is a bit of the arbiter's ``request``,
and a grant counts only in a cycle in which ``advance`` is high. In VC
allocation a requester is an input VC whose route names that output VC, also
while the output VC is held and its arbiter sees no request.

Resets and start-up
-------------------

``rst_n`` and ``ring_rst_n`` are synchronized inside the row. Their minimum
lengths are:

==============  ==========================  ===============================
reset           minimum asserted length     clears
==============  ==========================  ===============================
``rst_n``       16 ``clk`` cycles           every core register, credits,
                                            buffers, live counters, shadow
                                            copy (not the snapshots)
``ring_rst_n``  4 ``ring_clk`` cycles       ring nodes, ring master, staged
                                            and committed registers
==============  ==========================  ===============================

Both clocks must run while a reset is asserted. The core reset is applied to
the whole network of the wafer at once: the rows' ``rst_n`` may be released up
to 16 ``clk`` cycles apart, and no part of the network may be reset alone.

While the core is in reset, no port accepts a flit and every credit counter
is zero. After ``rst_n`` is released, a tile returns D credits for each VC of
each input port once two conditions hold: 64 ``clk`` cycles have passed since
it left reset, and its shadow configuration is valid (bit 0 of status address
``0x21``). The credits come as D pulses on each credit bit, all three together
until the first flit into the port is forwarded. A tile leaves reset 4 ``clk``
cycles after ``rst_n`` is first sampled high. A sender must not send before it
holds credits. Once returned, the initial credits are not withdrawn until the
next core reset, and a later copy with ``CTRL.enable`` clear does not stop the
ports.

A ring reset alone clears the ring side, including the committed set, and
drops any frame in flight. The core keeps routing on its shadow copy, and does
not copy the reset values. A core reset alone clears the core, which then asks
the ring side to reload it (one or two requests, each answered by an
update), so that the core runs again on the committed set
that was in place before the reset. Frames that reach a node while its ring
side is in reset are dropped, and every frame that arrives 4 or more
``ring_clk`` cycles after ``ring_rst_n`` is first sampled high is handled.

When the two resets overlap, each asserted for at least its minimum length
and released in either order at any offset, every tile comes back
unconfigured from any start state. No port accepts a flit, no credit is
returned, and the shadow status (status address ``0x21``) reads valid 0,
mode 0 and initial credits 0. The first update with ``CTRL.enable`` set then
configures the tile as after a core reset alone.

A tile cannot see the pins, so it takes a ring reset as part of the same reset
when it reaches the core before the 64-cycle wait after a core reset has run
out. Measured from the rise of ``rst_n`` to the fall of ``ring_rst_n`` at the
pins, a ring reset asserted up to 20 ns after the release still counts as both
resets together and leaves every tile unconfigured. One asserted 40 ns or more
after it is a ring reset alone, and each tile keeps the set that it reloaded
after the core reset. In between, each tile comes back in one of those two
states. After any ring reset, software writes and updates every node before it
relies on the configuration.

Release 1.0 differs in this case only: a tile could come back on the set that
was committed before the resets, which at power-up is random.

Configuration ring
------------------

The ring runs on ``ring_clk`` from ``ring_in_*`` through the ring master and
the eight tiles' nodes, west to east, to ``ring_out_*``. A frame is one beat,
at most one a cycle, and every node registers it, so a frame takes 9
``ring_clk`` cycles through the row. There is no back-pressure.

=======  ======  =============================================================
bits     field   meaning
=======  ======  =============================================================
51:50    op      0 read, 1 write, 2 update, 3 response
49:44    row     rows still to pass: 0 is the row that receives it; 63 is
                 reserved inside a row
43:40    node    0 the ring master, 1 to 8 ``u_tile_0`` to ``u_tile_7``,
                 15 every node (write and update only)
39:32    addr    register address
31:0     data    write data, or read data in a response
=======  ======  =============================================================

The ring master forwards responses unchanged. It forwards a request with
row > 0 with its row decremented. It takes a request with row = 0 itself:

- node 0: it performs the read, write or update on its own registers and
  sends a response;
- node 1 to 8: the addressed tile performs it and turns the frame into a
  response;
- node 15: every tile performs a write, every node including the ring master
  performs an update, and ``u_tile_7`` sends the response; a read to node 15
  is answered by the ring master. A broadcast write leaves the row registers
  alone, because their addresses overlap the tile registers.
- node 9 to 14: the ring master sends a response with data 0.

A response that the ring master sends for node 9 to 14, or for a broadcast
read, keeps the request's node field. A broadcast read returns the ring
master's register at that address.

A response carries op 3, row 0, the responding node (15 for a broadcast),
the address and the data: the register's value for a read, its new value for
a write, and 0 for an update.

Each node keeps a staged set that writes change, and a committed set that only
an update changes. An update copies staged to committed. At a tile it also
copies in the ring master's committed row registers as they stand when the
frame passes the master (for an update to node 15, those that it commits
there), so a frame sent after it cannot change what the tile commits. The
core's shadow copy is then loaded from the tile's committed set within 4
``ring_clk`` cycles.

Tile registers
~~~~~~~~~~~~~~

=======  ================  ==========================================  =======
address  name              fields                                       reset
=======  ================  ==========================================  =======
0x00     CTRL              [0] enable, [2:1] mode                       0
0x01     ADAPT             [3:0] valiant_bias, [7:4] row_threshold,      0x241
                           [11:8] row_penalty
0x02     EXTENT            [7:0] wafer_x_max, [15:8] wafer_y_max         0xffff
0x03     SEED              [15:0] random seed (a 0 reads back as 0       0x0001
                           and is used as 1), used from the first
                           valid copy after a core reset
0x08     COMMITTED_CTRL    committed copy of CTRL, read only             0
0x09     COMMITTED_ADAPT   committed copy of ADAPT, read only            0x241
0x0a     COMMITTED_EXTENT  committed copy of EXTENT, read only           0xffff
0x0b     COMMITTED_SEED    committed copy of SEED, read only             0x0001
0x0c     COMMITTED_ROW     [7:0] row_x_base, [15:8] row_y, read only     0
0x10     STATUS_CMD        [7:0] status address, [9:8] status op,        0
                           reads the last accepted command
0x11     STATUS_DATA       [31:0] result of the last status read,        0
                           read only
0x12     STATUS_STATE      [0] busy, [1] done, read only                 0
=======  ================  ==========================================  =======

Reads of 0x00 to 0x03 return the staged values. Addresses not in the table
read 0, and writes to read-only or unused addresses change nothing. Bits
outside the fields are not stored and read 0.

A write to STATUS_CMD starts a status command in the core, unless one is busy,
in which case the write is ignored. busy is set at once, and done is set with
busy cleared within 8 ``ring_clk`` cycles. done is cleared by the next
accepted command. A command that is busy when the core is reset completes
during the reset with STATUS_DATA undefined, so busy never stays set. A
command written while the core is in reset completes the same way and has no
effect in the core. With no command busy, a core reset leaves STATUS_DATA as it
is, because it is a ring-side register. A ring reset clears STATUS_STATE, and
a command that it cuts off never sets done afterwards, though the core may
still carry it out. The status ops are 0 read (STATUS_DATA takes the value at
the status address), 1 snapshot and 2 clear errors. Op 3 does nothing and
completes like the others.

Row registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ==============================  =====
address  name                fields                          reset
=======  ==================  ==============================  =====
0x00     ROW_X_BASE          [7:0] x of ``u_tile_0``         0
0x01     ROW_Y               [7:0] y of the row              0
0x02     ROW_ID              [7:0] a tag for software        0
0x08     COMMITTED_X_BASE    committed copy, read only       0
0x09     COMMITTED_Y         committed copy, read only       0
0x0a     COMMITTED_ID        committed copy, read only       0
=======  ==================  ==============================  =====

ROW_X_BASE + 7 and ROW_Y must not exceed EXTENT's ``wafer_x_max`` and
``wafer_y_max``.

Status (core side)
~~~~~~~~~~~~~~~~~~

These are read with a status read. A snapshot copies every live counter into
its snapshot register in one ``clk`` cycle. Live counters count from the end
of the core reset and wrap.

===========  ======================================================  =======
address      value
===========  ======================================================  =======
0x00-0x06    snapshot of flits sent on output port p (32 bits)
0x07         snapshot of ``clk`` cycles since the end of reset
             (a snapshot n cycles after the tile leaves reset
             reads n + 2)
0x08-0x1c    snapshot of flits written into input VC (3 p + c),
             in bits 15:0
0x20         [20:0] sticky credit error of output VC (3 p + c);
             cleared by the clear errors op and by core reset
0x21         [0] shadow valid, set by a copy with
             ``CTRL.enable`` set and cleared only by a core
             reset or both resets together, [2:1] mode,
             [3] initial credits returned, [15:8] tile x and
             [23:16] tile y from the shadow copy (the tile
             index and 0 while it is clear)
0x22         [2:0] tile index, [15:8] D
===========  ======================================================  =======

Other status addresses read 0. Snapshot registers are undefined until the
first snapshot after power-up, and neither reset changes them.

Requests that meet
------------------

=======================================================  ================================
case                                                     outcome
=======================================================  ================================
two input VCs request one output VC                      round robin, bound above
two input ports request one output port                  round robin, bound above
two VCs of one input port are ready                      round robin, bound above
a write and an update to one node in consecutive frames  the write lands first, since
                                                         frames are handled in ring order
a status command while one is busy                       the new command is ignored
an update while a status command is busy                 both complete, independently
a snapshot in the cycle a flit leaves                    the flit is counted in the
                                                         snapshot
a snapshot in the cycle a flit arrives at an input       the flit is counted in the
                                                         next snapshot
a clear errors op in the cycle of a new credit error     the new error stays set
=======================================================  ================================
