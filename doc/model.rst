Protocol models
===============

The credit and virtual-channel protocol of the row is checked with two Murphi
models, explored exhaustively by the rumur model checker. The first model
treats every flit and credit pulse as a message between five tiles, and the
second clocks one tile's credit, RC, VA and SA pipeline cycle by cycle. Both
live in ``model/`` and run with ``make model``, which is not part of CI. Each
model is kept at the smallest size at which requests collide, and each run is
cut off at five minutes, so that a time-out fails the target.

Message model
-------------

``model/row_messages.m`` holds five tiles in a row, joined by east and west
mesh links and by the express links between ``u_tile_0`` and ``u_tile_4``.
Every input port has three VCs of ``DEPTH`` entries and every output VC a
credit counter and an owner. The rules fire in any order:

- a cluster injects the next flit of a packet, in order within its source and
  class;
- a head at the front of its VC is routed and, if the output VC is free, takes
  it (RC and VA together);
- a VC that holds an output VC sends its front flit when it has a credit and
  room on the link, sends a credit pulse upstream, and releases the output VC
  with the tail;
- the oldest flit on a link is written at the far end (one register stage on
  a mesh link, two on an express link, in order across VCs);
- a credit pulse reaches the sender's counter.

At every hop a class 0 head may route minimally or take any Valiant
intermediate other than the current tile and the destination, so every
outcome of the adaptive choice is explored. A class 1 head that reaches its
intermediate is routed on in class 2. Any flit or credit that the receiving
state does not expect is an error: a flit into a full VC, a body without its
head, a head inside an open packet, two packets interleaved in one VC, a
credit into a full counter, a flit ejected at the wrong tile or out of order,
and a class 2 packet that overtakes an earlier one from the same source to the
same destination.

The invariants are credit conservation on every link VC (credits held, flits
on the wire, occupied entries and pulses in flight add up to ``DEPTH``) and the
two-way match between an output VC's owner and the input VC that holds it.
Every rule moves a flit, a credit or an allocation forward, so the state graph
has no cycle. A state in which no rule is enabled is an error, and an idle rule
is enabled only once every packet has been delivered. Together these prove
freedom from deadlock and delivery of every packet, without the much slower
liveness search.

The packets are chosen so that they meet:

======  ======  ===========  =====  ==================================
packet  source  destination  class  flits
======  ======  ===========  =====  ==================================
0       0       3            0      2 (may turn Valiant at tiles 0-2)
1       1       3            2      1
2       1       3            2      1 (must arrive after packet 1)
======  ======  ===========  =====  ==================================

Pipeline model
--------------

``model/tile_pipeline.m`` is one tile, advanced by one rule per clock edge.
All registers of the plan are in the state: the VC buffers, the route register
and the held output VC of each input VC, the owner and round-robin pointer of
each output VC, the input and output SA pointers, the credit counters, the
grant, crossbar and output registers, and the credit register to upstream. The
only stalls and bypasses are those of the plan:

- RC runs every cycle for the oldest head of a VC that holds no output VC, and
  reads the live credit counters;
- VA grants an output VC only to an input VC that holds none, and only while
  the output VC had no owner at the start of the cycle;
- SA reads the live counter, and its grant loads the credit register to
  upstream, decrements the counter and advances the read pointer;
- the upstream counter takes the pulse at the next edge, and a pulse and a
  decrement at the same edge both count.

The same source runs in three configurations. The contention run has two
inputs, two outputs and one entry per VC. Every cycle the environment chooses
whether input 0 sends on VC 0 or VC 1 (packets of two flits), whether input 1
sends on VC 0 (single flits), and which VC of output 0 gets a credit back. The
downstream neighbour of output 1 frees each entry in the cycle after it is
written. Class 0 heads route to output 0 unless RC finds output 1 less
occupied in class 1 from the live credits, so both inputs compete for output
VCs (0, 0) and (1, 1), and input 0 alone uses (0, 1). In the two rate runs the upstream
neighbour sends whenever it holds a credit, and the downstream neighbour
returns every credit through a full receiving pipeline, 4 cycles after the
flit leaves on a mesh link and 8 on an express link. The flit then enters a
freed entry 8 cycles (mesh) or 12 cycles (express) after the entry's
previous flit, as in the plan.

The checks are: an output VC is owned by exactly the input VC that holds it,
an input VC holds at most one, the class never falls, no counter leaves 0 to
``DEPTH`` on either side of a link, no flit reaches a full VC, the next head
of a VC is never switched in the cycle after the previous tail, and from every
state the tile can drain (a liveness property). The rate runs must also hit
two covers: 16 consecutive cycles (24 on the express link) with a flit on the
output, and, on the mesh link, a head switched exactly two cycles after the
previous tail of its VC. On the express link each VC sends only every third
cycle, so the second cover does not apply there.

Results
-------

Runs on four threads, with the generated verifier compiled at ``-O2 -mcx16``.
The whole of ``make model`` takes about 5.5 minutes, of which a little over
one minute is spent compiling the verifiers.

==========================  =====  =========  =======  ============================
run                         depth  states     seconds  result
==========================  =====  =========  =======  ============================
row_messages                1      569,253    89       no error
tile_pipeline (contention)  1      56,493     84       no error, liveness proved
tile_pipeline_mesh          4      27         0        no error, both covers hit
tile_pipeline_express       4      38         0        no error, rate cover hit
tile_pipeline_mesh_short    3      19         0        rate cover missed, as
                                                       required
==========================  =====  =========  =======  ============================

The rate runs are deterministic, so their state count is the length of the
start-up plus one period of the steady state. Most of the contention run's
time goes to the liveness proof.

Each check was seen to fail once on a broken copy. With VA allowed to grant
an output VC that already has an owner, the message model stops on "input VC
holds what it owns" after 290 states and the pipeline model on "input VC
holds at most one output VC".

The run at three entries is kept in ``make model`` as a check that the rate
cover can fail. It shows the proportional fall of a port's rate below four
entries: two VCs of three entries give at most 6 flits in 8 cycles.

Findings
--------

No run found a fault in the protocol as planned. One trace of the pipeline
model is worth keeping. The first rate run stopped at a head switched two
cycles after the tail of its VC, which the first version of the check had
taken for one cycle. Worked through, the trace is the plan's own
timing: tail switched in cycle s, the next head routed in cycle s, allocated
in s+1 and switched in s+2. It is now a directed case for the testbench
(``tests/cases/model_back_to_back_heads.txt``), and the specification should
count the two cycles between SA grants, as below. The run at three entries is
a second case (``tests/cases/model_short_buffer_rate.txt``).

Decisions
---------

Writing the models forced these choices, which the specification must state:

- "Two cycles after the previous tail" means SA grants in cycles s and s+2 for
  a tail and the next head of one VC, with no grant to that VC in s+1.
- In the cycle of a VA grant, RC still sees the granted head as the oldest
  un-granted head and registers a route for it. That route is never used,
  because VA ignores a VC that holds an output VC. The held output VC, not the
  route register, gives the class written into the head at ST.
- An output VC released by a tail's SA grant in cycle s can be granted again
  in s+1 at the earliest. VA has no bypass from SA.
- VA does not read credits. Only RC (for the adaptive choice) and SA (for the
  send) do.
- A credit pulse and an SA decrement at the same edge are applied together,
  and the pipeline model judges overflow on the result. The conservation
  invariant of the message model shows that a pulse never meets a counter at
  ``DEPTH`` in a correct network, so the RTL may flag a pulse at ``DEPTH``
  without looking at the decrement.
- A class 1 packet whose intermediate is its destination is ejected in
  class 2, because the class is raised on arrival at the intermediate before
  the route is computed.
- A Valiant candidate equal to the current tile or the destination is never
  taken, as the specification already says. The model offers no such choice.

Limits
------

The models leave out, to stay under five minutes:

- north, south and the rows above and below, so class 1 legs in y and
  intermediates beyond the row are not covered;
- the random draw and the congestion summary, which the message model replaces
  by every possible Valiant choice and the pipeline model by a fixed compare of
  the live credits;
- more than three packets and more than one entry per VC in the message model
  (two entries and four packets ran for more than half an hour);
- in the contention run, class 2, more than one entry per VC (two entries ran
  past five minutes), free credit return on output 1, and interleaving of two
  packets from one upstream port on different VCs (an upstream neighbour
  finishes a packet before it starts another);
- back-to-back packets in one VC under contention, which need two entries, so
  the two-cycle turn is covered only by the mesh rate run;
- the cluster's credits on injection, which return in the same step as the
  send in the message model;
- resets, initial credits and the configuration crossing.

Running
-------

``make model`` builds each configuration in ``build/model/``, substituting its
constants into a copy of the source, and prints one line per run with its
state count and time. A run passes only when rumur prints "No error found"
within five minutes. The rate run at three entries passes only when its rate
cover is missed.
