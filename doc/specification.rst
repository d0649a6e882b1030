Specification of the router row
===============================

Lopburi-RTR is one row of the on-wafer network of an AI processor. The row
holds eight identical seven-port router tiles in a line from west to east, and
a small top level that joins them. Each tile serves one compute-core cluster.
A die carries 40 copies of the row. Copies abut east to west, and the rows
above and below are reached over the north and south links. The design is in
ASAP7 at 1.05 GHz (a period of 952 ps) at the SS corner, 0.63 V and 100 C. The
tile is hardened once and placed eight times.

What can be seen at the row's ports and registers is specified in *Interface
of the router row* (``doc/interface.rst``). This page explains how the row is
built, and why its sizes and margins are what they are. Which tool runs each
step of the flow is listed in ``tools/README.rst``.

The sizes and margins below were derived from the estimates before the first
synthesis. A figure from a run is given with the name of the run that made it
(see ``runs/``).

The RTL is frozen at commit ``9415996`` (the ring frame type in the package).
A later change to ``rtl/`` needs a reason from a report, a review case or a
failing test, named in its commit message. The round-robin assertions in
``rr_arbiter`` and ``vc_allocator`` came later and leave the synthesized
netlist unchanged.

Levels and names
----------------

======  ============  =========================================  ===============  ============  ===========
level   module        instances                                  estimated cells  placed cells  cells limit
======  ============  =========================================  ===============  ============  ===========
tile    ``rtr_tile``  ``u_tile_0`` to ``u_tile_7``, west to      41,000           50,198        82,000
                      east, all in orientation R0
row     ``rtr_row``   the top                                    16,000 (own)     37,990 (own)  32,000
======  ============  =========================================  ===============  ============  ===========

The estimates gave the row about 344,000 cells as placed. As built it has
439,574, eight tiles of 50,198 and 37,990 of the top's own (tile-signoff-8,
row-signoff-4). Synthesis came in under the estimates, at 35,878 and 5,394
cells, and the layout added hold, port and repair buffers, the clock trees
and the scan cells (``runs/cell-growth.rst``). The limits apply to the
synthesized cells other than buffers and ties. Recovering area and power from
the added cells is a later change, and timing is not traded for it. Each level
has a sign-off configuration (``signoff/rtr_tile.toml``,
``signoff/rtr_row.toml``) that includes its locked limits file. The modes are
``func`` and ``shift``, and the corners are the kit's SS, TT and FF.

Besides the tiles, the top contains:

- the express stages (``express_stage``), one register stage of valid, flit
  and credit for one link, two on each express link inside the row and one at
  each row edge for a link that leaves the row;
- the ring master (``ring_master``) at the west end;
- the row congestion summary (``congestion_summary``);
- the reset synchronizers (``sync_cell``) and one registered distribution
  stage for each reset;
- one clock mux (``clock_mux``) for ``clk`` and one for ``ring_clk`` at the
  root of each tree;
- the ``tile_index`` tie-offs.

The tile
--------

A tile has seven ports, numbered 0 to 6 in the order north, south, east, west,
east express, west express and local. Each input port has three virtual
channels (VCs), one per class, and each VC is a FIFO of ``BUFFER_DEPTH`` (D)
72-bit flop entries. D is planned at 4 and accepted from 2 to 6.

========================  =======================  ====================================================
unit                      module                   contents
========================  =======================  ====================================================
input port (7)            ``input_port``           VC buffers, per-VC state, a write clock gate per entry
route computation         ``route_compute``        minimal or Valiant choice and output class, per VC
VC allocator              ``vc_allocator``         21 output-VC arbiters, each over the 21 input VCs
switch allocator          ``switch_allocator``     3:1 arbiter per input, then 7:1 arbiter per output
crossbar                  ``crossbar``             7x7 by 72 bits, ST register
output port (7)           ``output_port``          LT register, credit counters, output VC state
congestion                ``congestion_estimate``  per-direction congestion out, row summary in
ring node                 ``ring_node``            staged and committed registers, ``ring_clk`` domain
configuration crossing    ``config_sync``          the core's shadow copy, status handshake
status                    ``status_counters``      live counters, snapshots, sticky credit errors
random source             ``lfsr``                 Valiant intermediate
wrappers                  ``clock_gate``,          ICG, synchronizer flops, clock select
                          ``sync_cell``,
                          ``clock_mux``
========================  =======================  ====================================================

Pipeline
~~~~~~~~

A head flit passes six stages, one per cycle.

=====  =========================================================  ==========================
stage  work                                                       registered at the end
=====  =========================================================  ==========================
BW     flit from the link written into its VC's buffer entry      buffer entry
RC     route of the VC's oldest head without an output VC         output port, output class,
                                                                  intermediate, left-row bit
VA     VC allocation, one round-robin arbiter per output VC       output VC grant
SA     switch allocation, input first, then per output            switch grant, credit to
                                                                  upstream
ST     buffer read and 7x7 crossbar, head fields rewritten        crossbar register
LT     crossbar register to the output register at the edge       output register
=====  =========================================================  ==========================

A head that is valid at an input port in cycle 0 is written at the end of
cycle 0, routed in cycle 1, allocated in cycles 2 and 3, and crosses the tile
in cycles 4 and 5. It is on the output port in cycle 6, which is the
requirement's limit of six cycles. A body or tail flit follows its head in the
same VC and skips RC and VA.

ST and LT each take a full cycle because the crossbar's wires cross half a
tile in each of them. The output register is the LT register, and a tile's
outputs leave straight from a flop at its edge.

Credit loop
~~~~~~~~~~~

Each output VC has a credit counter. It starts at 0 in reset, counts up on
each credit pulse from downstream (``P_out_credit``), down on each SA grant,
and saturates at D. A credit that arrives at D is dropped and sets the sticky
error bit of that output VC.

The SA grant also loads the credit register toward upstream (``P_in_credit``),
and the upstream counter takes the credit at the next edge. SA reads the live
counter, so a flit that is already past VA can use a credit in the cycle after
it arrives. RC and VA of a new head read it in the next cycle and the cycle
after, as the requirements ask.

As an example, take single-flit packets from tile A into its east neighbour B
on a mesh link, and follow one buffer entry of B.

=====  =================================================  ================================================
cycle  tile B (receiver)                                  tile A (sender)
=====  =================================================  ================================================
0      flit F1 arrives and is written (BW)
1      RC for F1
2      VA for F1
3      SA grants F1 and loads the credit register
4      ST of F1, credit pulse on ``west_in_credit``       counter takes the credit at the end of the cycle
5      LT of F1                                           SA grants F2, which waited past VA
6      F1 leaves B                                        ST of F2
7                                                         LT of F2
8      F2 arrives and is written into the entry of F1     F2 on ``east_out``
=====  =================================================  ================================================

The entry is reused every 8 cycles. A body flit is granted by SA in the cycle
after it is written, and its entry is reused after 6 cycles. On an express
link the credit and the next flit each pass two express stages, which
stretches the loop to 12 cycles (the credit reaches A in cycle 6, A's SA
grants in cycle 7, and the flit arrives in cycle 12).

A VC of D entries therefore carries at most D/8 flits per cycle on a mesh or
local link and D/12 on an express link. At D = 4 that is 0.5 and 0.33. Two VCs
therefore keep a mesh or local port busy, while an express port needs all
three. Below 4 entries a port's throughput falls in proportion.

==  ===============  ===================  =======================
D   mesh VC (D/8)    express VC (D/12)    tile, 7 x min(D, 4) / 4
==  ===============  ===================  =======================
2   0.25             0.17                 3.5
3   0.375            0.25                 5.25
4   0.5              0.33                 7
6   0.75             0.5                  7
==  ===============  ===================  =======================

The last column is the figure that the throughput goal divides by. A mesh port
with all three VCs busy can do better than 2 x D/8 below 4 entries, so the
goal is a floor and not a prediction.

Had a flit waiting for a credit gone back through RC and VA, the loop would
have been 10 cycles on a mesh link and 14 on an express link, and two VCs of
four entries would have carried only 0.8 flit per cycle.

Route computation per VC
~~~~~~~~~~~~~~~~~~~~~~~~

RC works per input VC. In each cycle it takes the VC's oldest head that has no
output VC yet, and computes its route from the flit (destination,
intermediate, left-row bit and class), the tile's position, a random Valiant
candidate, the live credit counters and the row summary. The result is
registered, and VA uses the result of the cycle before. The choice between the
minimal and the Valiant path is therefore made again each cycle from current
credits, for as long as the head waits. A head written in cycle w is routed in
cycle w+1, whether its VC was empty or not.

After VA grants a head, that head drops out of RC, and the next head in the
queue is routed in the following cycle. VA grants an input VC only when it
holds no output VC, that is, once its previous packet's tail has passed SA.
The result that VA granted on stays with the output VC, and ST writes its
class, intermediate and left-row bit into the head.

For example, let a VC hold single-flit packets P and Q, with P granted by VA
in cycle g. P passes SA in cycle g+1, and in the same cycle RC routes Q. Q is
granted by VA in cycle g+2 and by SA in cycle g+3, two cycles after P. With a
longer P the route of Q is ready long before P's tail passes SA in cycle t,
and Q passes VA in t+1 and SA in t+2. A VC thus sends the head of its next
packet two cycles after the previous tail, and the other VCs of the port fill
the cycle in between.

Allocation
~~~~~~~~~~

VA has one round-robin arbiter per output VC (21 in all), each over the 21
input VCs. An input VC requests at most one output VC, and an output VC is
held from its VA grant until the packet's tail passes SA.

SA is separable and input first. Each input port picks, round robin, one of
its VCs that holds an output VC, has a flit at the head of its queue and sees
a credit above zero at its output VC. Each output port then picks, round
robin, one of the inputs that chose it. Arbitration is local to each output,
so inputs that want different outputs never compete. This is the per-target
arbitration of a crossbar described in *AMBA AHB, Module 13: The Bus Matrix
Concept*, sections 1 and 4. The credit-based flow control and the virtual
channels follow *Chapter 6: On-Chip Interconnect*, section 6.7.

Every arbiter carries an assertion of the round-robin bound given in
``doc/interface.rst`` (``rr_bound``), so every testbench run checks it, and
synthesis removes it with its registers. A VA arbiter sees no request while
its output VC is held, so ``vc_allocator`` checks its arbiters on the requests
before that mask. The checker skips cycles without a grant or a change of
requests, which keeps the 168 VA copies of the row cheap to simulate. The
testbench also checks the bound at the ports, at the north output of
``u_tile_0`` and at output VC 15 of ``u_tile_3`` and ``u_tile_0``.

The protocol models (``doc/model.rst``) settled a few points that the plan
left open, and the RTL follows them:

- A tail and the next head of one VC pass SA in cycles s and s+2, with
  nothing from that VC in s+1.
- In the cycle of a VA grant, RC still routes the head being granted, and the
  result is dropped. The class written into the head comes from the held
  output VC, not from the route register.
- An output VC freed by a tail in cycle s can be granted again in s+1 at the
  earliest. There is no bypass from SA to VA.
- VA does not read credits. Only RC and SA do.
- A credit pulse and an SA decrement at the same edge both count. A pulse
  never meets a counter already at D in a correct network, so the RTL flags a
  pulse at D as an error without looking at the decrement.

Known redundancies
~~~~~~~~~~~~~~~~~~

All seven input ports share one design, and every output VC has its own VA
arbiter. Two parts of that uniform design are present in every tile although
no legal packet ever uses them:

- The Valiant candidate and the Valiant side of RC on the north and south
  inputs. A packet arrives there from another row, so its left-source-row bit
  is set, and RC offers a Valiant path only to a class 0 head that is still in
  its source row.
- The VA arbiter for class 1 on the local output (output VC 19). A class 1
  head becomes class 2 at its intermediate, so no class 1 head ever requests
  the local output.

===============================================  =====  =====
unit                                             flops  cells
===============================================  =====  =====
north input, Valiant candidate and choice        24     330
south input, Valiant candidate and choice        24     332
local output, class 1 VA arbiter                 14     143
total                                            62     805
===============================================  =====  =====

The 805 cells are 2.2% of the 35,878 cells in the tile's synthesized netlist
(D = 5). Only flops keep their hierarchical names in that netlist, so we
counted each unit from its named flops (``g_input[0].u_candidate``,
``g_input[1].u_candidate`` and ``u_vc_allocator.g_output_vc[19].u_arbiter``).
A gate is counted when it lies in the fan-out of those flops but not in the
fan-out of the same unit on another input or output VC, or when every load of
its output is a cell already counted. Gates that the unit shares with other
logic, such as the OR of VA grants for one input VC, are left out, so the
figures are a lower bound.

The logic is kept. Mutations inside it cannot change any port or register
that the interface defines, so the mutant check leaves them as survivors
(``runs/bench-mutants.rst``). The Valiant logic of the inputs that face the
row's ends (the west input of ``u_tile_0``, the west express inputs of
``u_tile_0`` to ``u_tile_3`` and their mirrors at the east end) is idle only
in those placements.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The tile's ports besides its seven links are listed below. The links
(``P_in_valid``, ``P_in_flit``, ``P_in_credit``, ``P_out_valid``,
``P_out_flit`` and ``P_out_credit`` for each port P) are those of the row, as
specified in *Interface of the router row*.

==================  =====  ===  ========  ==============================================
port                width  dir  domain    meaning
==================  =====  ===  ========  ==============================================
``clk``             1      in   -         core clock, muxed in the row
``ring_clk``        1      in   -         ring clock, muxed in the row
``core_rst``        1      in   clk       synchronous reset, active high, registered in
                                          the row and again on entry
``ring_rst``        1      in   ring_clk  the same for the ring domain
``scan_en``         1      in   static    shift enable, also the ICG test enable
``scan_in``         8      in   scan      chain inputs, west edge
``scan_out``        8      out  scan      chain outputs, east edge, tied low in RTL
``tile_index``      3      in   static    tied in the row, 0 to 7
``congestion_out``  2      out  clk       registered, [0] congested eastbound, [1]
                                          westbound
``row_congestion``  8      in   clk       tiles congested eastbound [3:0] and
                                          westbound [7:4]
``ring_in_valid``   1      in   ring_clk  ring frame from the west
``ring_in_data``    52     in   ring_clk
``ring_out_valid``  1      out  ring_clk  ring frame to the east
``ring_out_data``   52     out  ring_clk
``row_x_base``      8      in   ring_clk  ring master's committed row registers,
                                          not read (an update carries them)
``row_y``           8      in   ring_clk
==================  =====  ===  ========  ==============================================

The configuration crossing inside the tile joins ``ring_node`` (ring domain),
``config_sync`` (core domain) and ``status_counters`` (core domain).

========================  ===============  ===============  ==================================================
signal                    from             to               rule
========================  ===============  ===============  ==================================================
``committed``             ring_node        config_sync      stable except at an update
``update_toggle``         ring_node        config_sync      flips at each update, synchronized in the core
``reload_toggle``         config_sync      ring_node        low during a core reset, high after it
``status_toggle``         ring_node        config_sync      flips when a status command starts
``status_op``, ``_addr``  ring_node        config_sync      held stable while the command is busy
``status_ack_toggle``     config_sync      ring_node        flips when the result is held
``status_rdata``          config_sync      ring_node        held register, qualified by the acknowledge
``shadow``                config_sync      core logic       the core's copy of the configuration
``shadow_valid``          config_sync      core logic       a copy with enable set was loaded since reset
                                                            or since the last dropped copy
``status_cmd_*``          config_sync      status_counters  one-cycle pulse with op and address
``status_value``          status_counters  config_sync      value at ``status_cmd_addr``, combinational
``credits_released``      input ports      status_counters  initial credits returned, sticky until reset
``flit_sent``             output ports     status_counters  one bit per output port
``vc_written``            input ports      status_counters  one bit per input VC (3p + c)
``credit_overflow``       output ports     status_counters  one pulse per output VC (3p + c)
========================  ===============  ===============  ==================================================

The wrappers are the only places where RTL instantiates kit cells.

===============  ====================================================  =========================================
wrapper          ports                                                 contents
===============  ====================================================  =========================================
``clock_gate``   ``clk``, ``enable``, ``test_enable``, ``gated_clk``   ``ICGx1_ASAP7_75t_L``, test enable on
                                                                       ``scan_en``
``sync_cell``    ``clk``, ``d``, ``q``                                 two flops
``clock_mux``    ``functional_clk``, ``scan_clk``, ``test_mode``,      ``scan_clk`` through an ICG in test
                 ``scan_clk_enable``, ``clk_out``                      mode, else ``functional_clk``
===============  ====================================================  =========================================

Routing and deadlock freedom
----------------------------

All three classes route in dimension order, x first and then y, and take the
express link while the remaining x distance is 4 or more. The route table and
the class rules are given in *Interface of the router row*. As an example, a
packet from x = 10 to x = 17 in the same row takes the east express link
to x = 14 and then three east mesh hops, four hops in all.

A class 0 head compares, at each hop in its source row, the minimal output
with a Valiant output toward a random intermediate within eight tiles in x and
one row in y, clipped to the wafer. If it takes the Valiant output it becomes
class 1, and at the intermediate it becomes class 2. Because the intermediate
can lie beyond the row's edges and in the rows above and below, class 1
reaches all inputs and outputs of all tiles, which the peak workload needs.

The argument for freedom from routing deadlock is the usual one for
dimension-ordered routing with ordered classes. Order the output VCs of the
network by class first, then x before y, then by position along the direction
of travel. A packet waits only for a VC that comes later in this order:

- its class never falls;
- within a class it finishes x before it starts y;
- in x it moves in one direction only, and a mesh hop and an express hop both
  move it further that way, and likewise in y.

A wait for a later VC can never close a cycle, so the network has no routing
deadlock, provided that the local outputs drain. The cluster must accept
``local_out`` flits and return their credits whatever the state of its own
injection, or a dependency through the cluster could close the cycle. Why a
mesh needs such an argument is set out in *First Principles of Hardware
Protocols*, Part 8, *Shared Media and Topologies*, in the part on what a
shared topology needs.

Class 2 packets that a cluster injects take one fixed path, and those between
one source and one destination arrive in order. No other order between packets
is kept.

Congestion summary
~~~~~~~~~~~~~~~~~~

Each tile registers two bits. ``congestion_out[0]`` is set when the free class
0 credits at the east and east express outputs together are fewer than D, and
``congestion_out[1]`` likewise for west. The summary in the top counts the set
bits of the eight tiles in two register stages and returns both counts to all
tiles on ``row_congestion``. A count reaches the tiles 3 cycles after the
credit counters it was computed from, and RC uses it one cycle later.

In adaptive mode RC takes the Valiant path when occ_min + penalty exceeds
occ_val + bias, with the terms as defined in *Interface of the router row*.
With the reset value of ``ADAPT`` (bias 1, threshold 4, penalty 2) and D = 4,
a head whose minimal output is east with two class 0 credits free
(occ_min = 2) and whose candidate output has three class 1 credits free
(occ_val = 1) stays minimal (2 is not above 2). If five tiles of the row
report congestion eastbound, the penalty applies and the head goes Valiant (4
is above 2).

Configuration and status crossing
---------------------------------

The configuration lives on the ring side as a committed set that only an
update command changes. The ring master writes its row registers into data
bits 15:0 of each update that it passes to the tiles, for an update to node
15 the values that it commits in the same edge. A tile's node commits them
from the frame, so every tile takes the row registers as they stood when the
frame passed the master, however many ring cycles later the frame reaches it.
An update flips ``update_toggle``. The core brings the
toggle through a two-flop synchronizer, and on a change it copies the
committed set into its shadow copy. This is a qualified crossing. The
committed bits change in the same ``ring_clk`` edge as the toggle, and the
crossing paths are bounded by a maximum delay of one core period (952 ps), so
the data is settled before the synchronized toggle can be seen two core edges
later. The copy ends within about four core cycles (under 4 ns), and two
updates are at least one ring cycle (8 ns) apart. A copy therefore cannot be
torn by the next update.

The ring reset reaches the core through a synchronizer too. While it is
asserted, the core re-arms its toggle detector without copying. A status
command works the other way round. A write to ``STATUS_CMD`` flips
``status_toggle`` with the op and address held stable. The core synchronizes
the toggle, gives ``status_counters`` a one-cycle command, holds the result in
``status_rdata`` and flips ``status_ack_toggle``. The ring side synchronizes
the acknowledge, takes the held result and sets done, within the 8
``ring_clk`` cycles given in the interface.

Resets and start-up
-------------------

``rst_n`` and ``ring_rst_n`` are synchronized once in the top by a two-flop
synchronizer, registered once more for distribution, and registered again on
entry to each tile. All tiles therefore leave reset in the same cycle, 4
``clk`` cycles after ``rst_n`` is first sampled high. Every reset is
synchronous, because no ASAP7 scan flop has an asynchronous reset. Both clocks
must therefore run while a reset is asserted.

===============  =====================  ======================================================
reset            minimum length         reason
===============  =====================  ======================================================
``rst_n``        16 ``clk`` cycles      equal to the wafer's release skew, so that all rows
                                        are in reset together at one instant
``ring_rst_n``   4 ``ring_clk`` cycles  two synchronizer cycles and one of sampling
                                        uncertainty leave at least one full cycle of reset
                                        in the ring registers
===============  =====================  ======================================================

The core reset is applied to the whole network of the wafer at once, and the
rows may release it up to 16 ``clk`` cycles apart. A link partner that kept
running through a neighbour's reset would hold stale credits and half-sent
packets. With a minimum length of 16 cycles and the same skew on assertion,
the last row to enter reset does so before the first one leaves it, so no row
comes out of reset while a neighbour still runs on old credits. Inside the
row, a 16-cycle pulse gives the core registers at least 15 cycles of reset
after the 4-cycle distribution. The ring reset lasts at least three ring
cycles at the ring registers, which is more than 20 core cycles, so
``config_sync`` sees it through its own synchronizer with a wide margin.

While the core is in reset, no port accepts a flit and the credit counters are
0. Each input port returns its initial credits, D pulses on all three credit
bits, only when two conditions hold:

- ``INITIAL_CREDIT_WAIT`` (64) ``clk`` cycles have passed since the tile left
  reset;
- the shadow configuration is valid (a copy with ``CTRL.enable`` set).

The wait exceeds the 16-cycle skew by 48 cycles, so a neighbour that left
reset later is out of reset before the first credit reaches it. The second
condition keeps a configured tile from sending into a neighbour that has not
been configured yet. Such a neighbour returns no credits, and nothing is sent
or lost. ``credits_released`` stays set until the next core reset, and a later
copy with enable clear does not stop the ports.

Each reset can also come alone.

- A ring reset alone clears the ring side, including the committed set, and
  drops any frame in flight. The core keeps routing on its shadow copy and
  does not copy the reset values.
- A core reset alone clears the core. ``reload_toggle`` is low while the core
  is in reset and high after it, the ring side answers each change with an
  update, and the core copies
  the committed set that was in place before the reset. The initial credits
  then follow as above.
- After both resets, in either order, the committed set holds its reset values
  with enable clear. The ports stay closed until software configures the row
  and sends an update.

When the two resets overlap at the pins, the core may leave its reset before
the ring reset has reached the ring node. Its reload request is then answered
from a committed set that the ring reset has not cleared yet, which at
power-up holds random values. The core cannot tell such a copy from a good one
by its contents, so it goes by time instead. While the start-up wait after a
core reset is still running (``startup_wait``, high until ``wait_count``
reaches 64), a synchronized ring reset drops the shadow copy
(``drop_copy`` in ``config_sync``): the shadow goes to zero and
``shadow_valid`` to 0, exactly as in a core reset. A tile therefore comes up
unconfigured after any two overlapping resets, whatever state it started
from. Release 1.0 lacked this rule and could come back on the random set
(``runs/random-start.rst``).

The rule needs the ring reset to reach the core before the wait runs out. Let
``ring_rst_n`` fall at time T and ``rst_n`` rise at R, with T no later than R
since the two overlap. The ring reset passes the row's two-flop synchronizer,
the distribution register and the tile's entry register, which takes at most
five ring cycles with one for sampling and metastability (40 ns), and then
the core's own synchronizer, at most three core cycles (2.9 ns). So
``drop_copy`` is high by T + 42.9 ns. The tile leaves its core reset at the
earliest three core cycles after R and then waits 64 cycles, so the wait runs
until R + 63.8 ns at least. The margin is at least 20.9 ns, about 21 core
cycles, in every release order and offset.

The same bound sets the edge between both resets and a ring reset alone.
A ring reset asserted after ``rst_n`` has risen still drops the copy if it
reaches the core before the wait runs out. With the delays above, one
asserted up to 20.9 ns after the release always does, and one asserted
39.8 ns or more after it never does (its earliest arrival, three ring cycles
and two core cycles, comes after the latest end of the wait, 69 core cycles).
Between the two, the phases of the two clocks decide for each tile, which
then comes back either unconfigured or on its reloaded set. No design can
close that band, since the core sees the ring reset only through its
synchronizers. In mid-traffic each reset alone behaves as described above,
since a tile that has run out its wait keeps its shadow copy through a ring
reset.

Clocks
------

===============  ==========  =======  ===============================================
clock            period      mode     drives
===============  ==========  =======  ===============================================
``clk``          0.952 ns    func     routers, express stages, congestion summary,
                                      reset distribution
``ring_clk``     8 ns        func     ring nodes, configuration registers, ring master
``scan_clk``     10 ns       shift    all flops while shifting
===============  ==========  =======  ===============================================

The three clocks are asynchronous to each other. Uncertainty is 30 ps for
setup and 8 ps for hold on all three clocks, and OCV is a 5% derate, early and
late.

One ``clock_mux`` per domain sits at the root of the top's trees, in the north
strip next to the clock pins. In test mode each mux passes ``scan_clk``
through the ICG on its scan leg, enabled by its own bit of ``scan_clk_en``
(bit 0 for the core domain, bit 1 for the ring domain). In shift mode both
bits are set, and the timing constraints name the clock ``scan_clk`` at both
levels. For a capture only one bit is set, and one domain is pulsed at a time.
The core and ring trees are not balanced against each other, and the paths
between them are all synchronized crossings, so a capture that pulsed both
domains on the same edge would meet hold paths that nothing checks.

The core clock enters at the middle of the row's north edge. The top builds a
balanced binary tree (an H-tree in one dimension) along the north strip, with
its eight leaves at the tiles' clock pins at the middle of each tile's north
edge. With the tile positions given under Floorplan, the leaves sit 136 um
apart. From the root at x = 550 um the first branches run 272 um to the
centres of the two groups of four tiles, the next 136 um to the pairs, and the
last 68 um to the tiles, and each leaf is 476 um of wire from the root. The
top's own core registers (express stages, congestion summary, reset
distribution) are clocked from the same tree at a latency matched to the
tile's insertion delay, about 240 ps at SS from the tile's slow view. In the
flow the tree is built of LVT BUFx24 in segments of half a tile pitch, on
nets of twice the width and spacing, and each
gap's registers hang on a tap beside a leaf, delayed until they meet that
insertion delay. Port delays count from the
mean clock arrival in func mode, so the row's port registers see the same
clock as the tiles behind them.

The ring clock has a tree of its own. Its paths have a full 8 ns, and it is
built for slew and not for skew against ``clk``.

Scan
----

Every flop is a scan flop. The flops are swapped after the floorplan and
stitched by location after the first global placement. Each tile has eight
chains, entering on its west edge and leaving on its east edge. The row joins
them west to east into eight row chains, with the top's own flops split
between the two ends. A lockup latch is placed wherever a chain passes from
one clock tree to another. A tile's tree counts as a tree of its own. Each
tile chain therefore ends in a lockup latch, as do the passages between the
core and ring domains. The row chains end in one too, before ``scan_out``, so
the chains of abutting rows can be joined directly.

At D = 4 the buffers alone hold 6,048 flops (7 ports, 3 VCs, 4 entries, 72
bits), the crossbar and output registers 1,022, and the status counters with
their snapshots about 1,200. A tile chain is therefore roughly 1,100 flops
long and a row chain about eight times that, which takes about 90 us to load
at 100 MHz.

Because the resets are synchronous, a reset register that changes during shift
cannot disturb the chains. The clock gates take their test enable from
``scan_en``, and the gated clocks run during shift.

Floorplan
---------

Tile
~~~~

The tile is 1.4:1 and sized for 62% utilization at its first synthesis. At
41,000 cells the cell area is about 7,000 um², which gives a core area of
7,000 / 0.62 = 11,290 um². At 1.4:1 the width is sqrt(11,290 x 1.4) = 126 um
and the height 90 um, rounded up to whole placement rows of 0.27 um. If the
first placed count differs from the estimate, the outline follows it at the
same utilization and aspect.

Pins are placed on the edge of the same name. West and east pins are on M4
(horizontal) and north and south pins on M5 (vertical), at a pitch of 48 nm on
both layers.

=====  ==========================================================  =====  ===========
edge   pins                                                        count  tracks used
=====  ==========================================================  =====  ===========
west   west mesh and west express links, ``ring_in``, ``scan_in``  365    1 in 5
east   east mesh and east express links, ``ring_out``,             365    1 in 5
       ``scan_out``
north  north mesh link, clocks, resets, ``scan_en``,               186    1 in 14
       ``tile_index``, congestion, row registers
south  south mesh and local links                                  304    1 in 8
=====  ==========================================================  =====  ===========

A link is 152 pins (valid, 72 flit bits and 3 credit bits each way). The clock
pin is at the middle of the north edge. Each east pin lies at the same y as
the west pin it meets in the neighbouring tile (``east_out_*`` with
``west_in_*``, ``east_in_*`` with ``west_out_*``, and the same for the express
links), and the wires across a channel run straight.

Traffic crosses the tile in both directions, so the crossbar cannot push its
wiring to one side. The plan puts each input buffer against its own edge,
each output register against its edge, and the allocators and the crossbar in
a centre band. The east and west edges each carry two ports (mesh and
express), the south edge two (south and local) and the north edge one. The
buffers are about a third of the tile's cell area at D = 5 (7,560 flops), and
the crossbar and buffer read muxes are where the low layers congest.

Note that the placer treats a placement region as closed to every other cell,
clock and repair buffers included. Edge strips holding the buffers overflowed
global routing at a 62% start in every variant we tried, while the tile
without them routes cleanly, so the flow leaves the strips empty and the
buffers are placed freely (``runs/tile-edge-strips.rst``). This is an open
deviation from the plan.

Row
~~~

The row places the eight tiles in one line with channels of 10 um at most.
Eight tiles and seven full channels take 8 x 126 + 7 x 10 = 1,078 um. The
row's width must be a multiple of 100 um, the period of the bump pattern, so
that all abutting copies see the same bumps, and the next such width is 1,100
um. That leaves 11 um at each end for the edge stages and, at the west end,
the ring master. The height is the tile's 90 um, a north strip of 5 um and a
south strip of 5 um, which is 100 um and an aspect of 11:1. If the tile grows,
the channels are narrowed before the row is widened to the next 100 um.

======  ==================  ==================
tile    west edge x (um)    x mod 100 um
======  ==================  ==================
0       11                  11
1       147                 47
2       283                 83
3       419                 19
4       555                 55
5       691                 91
6       827                 27
7       963                 63
======  ==================  ==================

The north strip holds the clock trunk, the clock muxes, the reset
synchronizers and distribution registers, and the congestion summary. The
south strip is kept for repeaters. Top signals route over the tiles on M6 and
M7.

An express link from tile k to tile k+4 runs from the east edge of tile k to
the west edge of tile k+4, 3 x 126 + 4 x 10 = 418 um. Its two stages sit in
the channels that split it in thirds, the channels after tiles k+1 and k+2, so
each segment is about 140 um (one tile and one channel) on M6 and M7 with
repeaters. The westbound links mirror this.

=========  ======================================  ==============
channel    stages (eastbound and westbound)        count
=========  ======================================  ==============
1 to 2     link 0, first stage                     2
2 to 3     link 0 second, link 1 first             4
3 to 4     link 1 second, link 2 first             4
4 to 5     link 2 second, link 3 first             4
5 to 6     link 3, second stage                    2
=========  ======================================  ==============

Link k joins tile k and tile k+4. Each stage holds 76 flops, and a channel
holds at most 304 flops in 900 um². An express link that leaves the row has
its stage at the row's edge. The segment from ``u_tile_3`` or ``u_tile_4`` to
that stage is about 414 um with repeaters in the channels, and the one from
``u_tile_0`` or ``u_tile_7`` only about 6 um.

Abutment
~~~~~~~~

Copies of the row abut east to west, and rows above and below are joined over
the north and south links. Each pin that meets a pin of the neighbouring copy
is placed so that the pair connects without a wire.

- East and west: ``east_out_*`` with ``west_in_*``, ``east_in_*`` with
  ``west_out_*``, ``east_express_out_*[i]`` with ``west_express_in_*[i]``,
  ``east_express_in_*[i]`` with ``west_express_out_*[i]``, ``ring_out_*`` with
  ``ring_in_*``, and ``scan_out[i]`` with ``scan_in[i]``. Each pair is on the
  same layer, with the same width and at the same y, and both pins reach the
  outline.
- North and south: ``north_out_*[i]`` with ``south_in_*[i]`` and
  ``north_in_*[i]`` with ``south_out_*[i]``, on the same layer, with the same
  width and at the same x.

The row's pins stay on the layers of the tile pins behind them (M4 on the west
and east edges, M5 on the north and south edges), and a mesh port runs
straight from the tile's edge to the row's. The west edge of the row carries
821 pins on 2,083 M4 tracks. A floorplan check places two copies side by side
and one above the other and checks each pair.

Power grid and IR drop
----------------------

The package fixes a bump array at 50 um pitch over the whole block, with VDD
and VSS alternating in a checkerboard. In row coordinates the bumps sit at
(25 + 50i, 25 + 50j) um, VDD where i + j is even. Each bump lands on a 16 um
square pad on M9, and the feed points are the M9 straps under the pad. A row
of 1,100 x 100 um has 22 columns and 2 rows of bumps, 22 per rail. Each rail's
bump thus serves 5,000 um².

The tile's grid uses M1 to M5, from the cell rails up to vertical straps on M5
that are its power pins. The row's grid uses M6 and M7 over everything, shared
with top signals, and M8 and M9 for power alone. The tile is fed where the
row's horizontal M6 straps cross its M5 pins.

M8 carries each bump's current along the row, but the row's first whole
sign-off run read 2.04% on VDD and 2.15% on VSS at the measured power, over
the 1.6% share, because current reached the middle of the row between the
two bump rows only through thin M7 straps. Each pad's outer M9 strap (west for
VDD, east for VSS) therefore runs on towards the next pad, to 3 um short of it,
and its middle strap to 1.5 um short of the midpoint, and both run to the
row's edge on the other side.

The limit is 3% per rail at 1.25 times the peak workload's power. Static drop
is linear in current, so that is 3% / 1.25 = 2.4% at the measured power. The
levels' drops add, and the 2.4% is shared out as follows.

=====  ===================  =================  ====================
level  share at measured    at 0.63 V          at 1.25 x power
       power
=====  ===================  =================  ====================
tile   0.8%                 5.0 mV             1.0%
row    1.6%                 10.1 mV            2.0%
sum    2.4%                 15.1 mV            3.0%
=====  ===================  =================  ====================

The row takes the larger share because each rail's bump serves 5,000 um²
through thin M9, while the tile's current spreads over a dense grid of short
straps. The split is reviewed after the first grid trial, with the sum held at
2.4%. The power comes from the testbench's sustained run: 13.6 mW for each
tile and 131 mW for the row with its tiles (tile-signoff-5 and the row's
whole run).

The eight tile placements see the bumps at eight different offsets, as the
column x mod 100 um in the row table shows. Each placement therefore has its
own IR result. A project script reads the row's drop at each tile's pins, adds
the tile's own drop, and reports each placement at 1.25 times the power.

Timing budgets
--------------

Row ports
~~~~~~~~~

The east, west, north and south links join copies of this row, so one copy's
output path and the next copy's input path must fit in one cycle together. The
inputs take the delays of the requirements. Each output to a copy takes
952 - 30 ps less the neighbour's input delay, so the path inside the row is no
longer than the neighbour's input delay.

=============  =====  ======  ============  =============  ==========
ports          input  output  inside, in    inside, out    load
=============  =====  ======  ============  =============  ==========
east, west     335    587     587           335            4 fF
north, south   430    492     492           430            8 fF
local          475    475     447           447            8 fF
ring           4 ns   4 ns    3.97 ns       3.97 ns        4 fF
=============  =====  ======  ============  =============  ==========

Delays are in ps unless marked. "Inside" is 952 - 30 ps less the port's delay,
before OCV. As a check, an east output path of 335 ps in one copy and a west
input path of 587 ps in the next make 922 ps, the period less the setup
uncertainty. The local ports face the cluster and not a copy of the row, so
they keep the requirements' 475 ps both ways. The budgets assume a
``BUFx2_ASAP7_75t_L`` driving each input and the load in the table on each
output. The express ports are registered at the row's edge, so only the mesh
ports use their budgets in full.

Tile ports
~~~~~~~~~~

The tile's budgets follow from the row's. A mesh port of ``u_tile_0`` or
``u_tile_7`` reaches the row's edge through about 6 um of wire and the row's
port buffer, and a north, south or local port crosses the 5 um strip. The
row's input buffer alone costs about 20 ps at SS, so we give each tile port
the row's delay plus 30 ps for the buffer and the wire. Flit and valid
inputs fed straight from a row port get 40 ps more, and credit returns keep
the plain budget. In the row such a path starts at the row's mean clock
arrival, about 590 ps at SS, and ends behind the tile's own tree, and the 5%
derates on those two long branches took that much in the row's first routed
pass. East and west mesh outputs get 113 ps more. Flat timing of the row
read the edge outputs 15.4 ps short at SS with none and 5.7 ps short with
30 ps, and the tile's own output paths still had 28 to 64 ps to spare, so
only a budget beyond that makes the tile's repair shorten them.

====================  =====  =======  ========================================
tile ports            input  output   from
====================  =====  =======  ========================================
east, west mesh       405    730      row east and west ports
north, south mesh     500    522      row north and south ports
local                 545    505      row local ports
east, west express    400    520      a 414 um segment to an express stage
``row_congestion``    450    -        summary in the north strip, up to 550 um
``congestion_out``    -      500      the same path in the other direction
``core_rst``          600    -        distribution register in the north strip
ring, row registers   4 ns   4.03 ns  ``ring_clk``
====================  =====  =======  ========================================

Every tile output also has a hold budget of -25 ps, about 8 ps of hold at the
fast corner plus a tenth of the tile's insertion delay for OCV, so the row
needs no hold buffers on those links. Between two tiles inside the row, a
mesh output path of 952 - 30 - 730 = 192 ps and an input path of
952 - 30 - 405 = 517 ps make 709 ps, which leaves 213 ps of 922 ps for the
channel.

The express budgets are set for the longest segment, about 414 um from
``u_tile_3`` or ``u_tile_4`` to the edge stage. We planned with about 70 ps
per 100 um of repeated M6 and M7 wire at the slow corner, which put that
segment near 300 ps. The routed row's repeaters on it took 430 to 470 ps at
SS instead (row-signoff-2), and one bit missed setup by 8.5 ps, so the
outputs now get 520 ps. The internal segments of about 140 um take a third
of that.

Those inputs also have a hold budget of -40 ps, and ``scan_in`` one of
-80 ps. The tile pads them, since the routed row missed hold on them by up to
23 ps at FF, and by 62 ps where a chain starts at a row register on the ring
tree (``runs/row-first-pass.rst``).

Hold is set by the shortest case, the 6 um from ``u_tile_0`` or ``u_tile_7``
to its edge stage, and likewise the 10 um mesh channel between two tiles. The
tile's outputs are checked for hold with no external wire at all, against the
receiving register's hold time at the fast corner, the 8 ps uncertainty and
the OCV difference between the tile's insertion delay and the top's matched
branch. The tile thus carries its own hold margin to its pins, and the top
adds no hold buffers on these nets.

Crossings and asynchronous inputs are bounded by a maximum delay of one core
period at both levels.

Cells, Vt and the sizing parameter
----------------------------------

The tile is estimated at 41,000 cells and the top at 16,000, both as placed.
The locked limits are twice these, because synthesis settings alone can move a
count by half.

Flops and clock buffers use LVT cells. SLVT cells are allowed on critical
paths, under 28% of the cells of each level, and LVT is unrestricted. A
project script (``make check-vt``) counts the mix on the placed design, and
found 3.9% SLVT in the tile and 3.2% in the row at their first placement.

``BUFFER_DEPTH`` lives in ``rtl/rtr_pkg.sv``. The tile is synthesized and
placed first at D = 4, and D is then set once to the value from 2 to 6 whose
placed count comes nearest 41,000. One entry more per VC adds 1,512 flops with
their read muxes and clock gates, a few thousand cells, and the steps between
depths are wide. The first placements gave 37,018 cells at D = 4, 39,399 at
5 and 43,522 at 6 (``runs/tile-buffer-depth.rst``), so D is 5. The testbench
prints D, and status address ``0x22`` returns it, because the throughput goal
scales with it.

Verification figures
--------------------

The testbench works at the row level and tests each tile where it stands. Its
models of the neighbouring rows and clusters return credits through a full
receiving pipeline, so their loops are the real 8 and 12 cycles. Its workload
run streams a permutation that keeps every port of each tile busy, then runs
saturated uniform-random traffic with every VC occupied and random payloads,
which is the power window. Each tile's per-output flit counters are
snapshotted at the window's start and end and read over the ring.

The testbench runs ``clk`` at 952 ps, except during status reads on an empty
row, when it runs at 2.856 ns. Those reads are bound by the 8 ns ring clock,
and the slower core clock makes them three times cheaper to simulate. The
clocks are asynchronous, so the crossings must work at either ratio. The
workload run keeps 952 ps throughout, and status reads during traffic are at
952 ps in every run.

==============================  ===========================================  =================================
figure                          meaning                                      goal
==============================  ===========================================  =================================
``tile_flits_per_cycle``        flits leaving a tile per cycle over a        at least 0.99 x 7 x min(D, 4) / 4
                                steady window of 2,000 cycles, lowest of
                                the eight tiles
``buffer_depth``                D from the RTL package                       none
``router_latency_cycles``       input port to output port at zero load,      at most 6
                                worst probe
``express_link_cycles``         cycles added by an express link at zero      2
                                load
==============================  ===========================================  =================================

The credit and VC protocol is model-checked before its RTL, with one model of
a five-tile row with express links and one of a tile's credit, RC and VA
pipeline, cycle by cycle. The models and what they leave out are described in
``doc/model.rst``. They have not been run yet.

Reset cases
~~~~~~~~~~~

The reset rules of ``doc/interface.rst`` are checked by four runs of the
testbench, by the random starts of the bench list and a sweep of them, and by
the four-state reset check (``make eco-four-state-reset``). Release 1.1's
testbench and check are release 1.0's with the patches in ``eco/patches/``.
The table gives, for each case, the run that makes it and what is checked
there. Ten of the twelve runs start from a random state with both resets at
exactly 16 ``clk`` and 4 ``ring_clk`` cycles, and ``test_mode`` and
``workload`` start from zero with both resets for 20 and 5 cycles.

=================================  ================  ==================================================
case                               run               what is checked
=================================  ================  ==================================================
core reset alone in mid-traffic    ``core_reset``    Uniform traffic runs for 150 cycles, then ``rst_n``
                                                     is low for 16 cycles, with the neighbour models
                                                     released 16 cycles after the row, 16 before it and
                                                     at random skews. A mesh or local output changes at
                                                     most once and an express output three times with
                                                     valid low. No credit comes back before 64 cycles
                                                     and a valid copy, every sender then holds exactly
                                                     D per VC, and no credit error is set. The core
                                                     reloads the committed set and not a staged one.
core reset under streams           ``core_reset``    The north and local inputs of every tile stream to
                                                     its south output in all three classes, and the
                                                     receivers free each entry at once, so every south
                                                     output is granted up to the reset. Each output
                                                     changes at most once with valid low.
transfers into the core while      ``core_reset``    With the neighbours 16 cycles late, every input
in reset                                             link gets a head flit and every output link a
                                                     credit pulse on all three bits in each of D cycles,
                                                     from the sixth cycle of ``rst_n`` low. No such head
                                                     leaves the row, no credit is returned for one, and
                                                     the initial credits set no credit error.
ring reset alone in mid-traffic    ``ring_reset``    ``ring_rst_n`` is low for 4 ring cycles under
                                                     traffic with six reads in flight. Every packet
                                                     still leaves on a legal path, the shadow status
                                                     keeps the configured set, and every staged and
                                                     committed register reads its reset value. A second ring reset during an
                                                     update leaves the old shadow copy, and the next
                                                     update loads a new set.
flit in the first cycle after      ``core_reset``    Each sender holds one packet per VC and sends it in
the core reset                                       the cycle in which its first credit arrives, on
                                                     every link.
credit after the core reset        ``core_reset``    With the neighbours 16 cycles early, their initial
                                                     credits reach the row 52 cycles after its own
                                                     release, before its wait ends, and every packet is
                                                     delivered. An earlier credit would need a larger
                                                     skew than the network allows.
ring access in the first cycles    ``ring_reset``    A read is sent in each ring cycle from the last one
after the ring reset                                 of ``ring_rst_n`` low to 10 after the release.
                                                     Reads may be dropped up to the first one that is
                                                     answered but none after it, the first one answered
                                                     was sent at most 5 cycles after the release, and
                                                     every answer holds the reset value of
                                                     COMMITTED_CTRL.
core reset at 16 cycles            ``core_reset``,   Every core reset of these runs lasts exactly 16
                                   ``sweep_core``,   ``clk`` cycles, apart from the power-up reset.
                                   ``sweep_ring``
ring reset at 4 cycles             ``ring_reset``,   Every ring reset of these runs lasts exactly 4 ring
                                   ``sweep_ring``,   cycles, apart from the power-up reset.
                                   ``sweep_core``
both resets together               ``sweep_ring``,   At 16 and 4 cycles with random neighbour skews,
                                   ``sweep_core``    once at power-up and three times under traffic
                                                     during an update, with ``rst_n`` falling from 32
                                                     core cycles after ``ring_rst_n`` to 14 before it.
                                                     No credit or valid flit comes out through the
                                                     64-cycle wait, and every tile's shadow status
                                                     reads valid, mode and credits 0. The row is then
                                                     configured again, and traffic routes by the new
                                                     set.
random start state                 ten runs of the   Every flop starts at a random value, and both
                                   bench list, and   resets run at exactly 16 and 4 cycles, released in
                                   the sweep         either order at every overlapping offset (0 to 15
                                                     core cycles with the ring reset first, 0 to 33 with
                                                     the core reset first). The row comes up
                                                     unconfigured as above. The sweep
                                                     (``make eco-random-start``) takes 36 seeds in each
                                                     order (``runs/random-start.rst``).
unknown start state                four-state        The simulator starts every flop unknown and both
                                   reset check       resets run at 16 and 4 cycles. No control output is
                                                     unknown from the cycle after each side leaves
                                                     reset, no credit or valid flit comes out through
                                                     the 64-cycle wait while unconfigured, every tile's
                                                     shadow status reads known and unconfigured, and
                                                     each credit bit gives exactly D pulses after an
                                                     update. It passes on release 1.0 too, since an
                                                     unknown load leaves the shadow copy at zero.
ring reset in each cycle of an     ``sweep_ring``    An update to every node and a status command to
update and a status command                          ``u_tile_0`` are sent back to back, and the ring
                                                     reset starts 0 to 10 ring cycles after them.
                                                     ``u_tile_0`` is not left busy, every tile holds
                                                     either set and never the reset values, and the next
                                                     update loads its set.
core reset in each cycle of an     ``sweep_core``    The same frames, with the core reset starting in
update and a status command                          each of the 24 core cycles from 8 to 31 after them.
                                                     In ``u_tile_0`` the ring node starts the command
                                                     at 8, the core acknowledges it at 12, and the ring
                                                     side synchronizes the acknowledge at 25, so
                                                     ``rst_n`` falls in each cycle of both transfers of
                                                     the command. Every tile reloads the new committed
                                                     set, and a new status command is answered with it.
ring reset in each cycle of the    ``sweep_core``    The ring reset starts in each ring cycle from 2
reload after a core reset                            before ``rst_n`` falls to 2 after, across the
                                                     reload request and the update that answers it,
                                                     and at the last offset after ``rst_n`` has risen.
                                                     Each offset counts as both resets together, and
                                                     the row comes back unconfigured every time.
=================================  ================  ==================================================

Release 1.0 came back on the set committed before the resets in some of
these cases. From random start states with the core reset released first,
the ring side answered the core's reload request before the ring reset reached
it, and the core copied the random committed set and opened its ports. Under
traffic it kept the reloaded set when the ring reset came after ``rst_n``
fell. Release 1.0's four-state check passed all the same, and its testbench
ran from the all-zero state only (``runs/random-start.rst``).
