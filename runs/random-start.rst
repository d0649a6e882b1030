Random-start power-up
=====================

Release 1.1 asks that the row come up unconfigured from any start state once
both resets have been asserted together, each for exactly its minimum length
(16 ``clk`` cycles and 4 ``ring_clk`` cycles), released in either order and
at any offset. Unconfigured means that no input link returns a credit, no
output link shows a valid flit, and status address ``0x21`` reads shadow
valid 0 and initial credits returned 0 in all eight tiles until the first
update with ``CTRL.enable`` set.

The patched testbench (``eco/patches/tb.patch``) starts from the simulator's
random state when a run names a release order. ``+verilator+rand+reset+2`` and
``+verilator+seed+N`` give every flop of the row a random value in the
sign-off's bench build, which uses unique initial values. The bench's own
four-state variables start random there too, and each is set before it is
read. Its two-state variables start at zero in this simulator.
``+reset_order`` names the reset that is released first and ``+reset_offset``
the core cycles between the two releases: 0 to 15 with the ring reset first,
0 to 33 with the core reset first, which are the offsets at which the two
pulses still overlap. Both reset inputs are held high until each is asserted,
and the one asserted first falls 1 ns into the run, on the start state. After
the resets the bench watches every link through the 64-cycle credit wait and
reads the shadow status of every tile, and then the run goes on as before.

Ten of the twelve runs of the bench list now start this way, with the
release orders and offsets below. ``test_mode`` runs on the scan clock and
``workload`` keeps its power window where it was, so both keep the all-zero
start. The wider sweep is ``make eco-random-start`` (``eco/bench.mk``): 36
seeds in each order, each a power-up, the first configuration and 100 cycles
of traffic, with the offsets stepped through their whole ranges.

==============  =====  ==========  ======
run             seed   first       offset
==============  =====  ==========  ======
ports           2      ring reset  1
loops           19     core reset  18
modes           6      ring reset  5
backpressure    9      core reset  8
ring            11     ring reset  10
core_reset      25     core reset  24
ring_reset      16     ring reset  15
sweep_ring      21     core reset  20
sweep_core      4      core reset  3
random          32     core reset  31
==============  =====  ==========  ======

Cause
-----

On release 1.0's RTL the random-start runs fail only with the core reset
released first, 18 to 31 core cycles ahead of the ring reset, and there only
from some start states (4 of the 36 such starts in the sweep). We traced ``core_reset``
(seed 25, core reset first, offset 24) in a debug build with a display of
each tile's crossing signals. ``rst_n`` is low from 1.4 to 16.7 ns and
``ring_rst_n`` from 7.5 to 39.5 ns. The key lines for ``u_tile_6`` are these,
with the values sampled at each edge:

.. code-block:: text

   6.188  config_sync  core_rst=1                 reload_toggle=0
  20.468  config_sync  core_rst=0                 (the tile leaves reset)
  28.000  ring_node    ring_rst=0 reload_sync=0 reload_seen=1 update_toggle=0 committed.enable=1
  29.988  config_sync  update_sync=1 update_seen=0 ring_reset_sync=0 shadow_load=1
  30.940  config_sync  shadow.enable=1
  31.892  config_sync  shadow_valid=1
  36.652  config_sync  ring_rst=1                 (the ring reset reaches the tile)
  38.556  config_sync  ring_reset_sync=1
  52.000  ring_node    ring_rst=1 committed.enable=0
  83.3    bench        north[6] in: credit 111 at power-up, cycle 87

``reload_toggle`` fell when the core entered its reset, and the ring node
answers that change as a reload request. The answer came at the ring edge at
28.0 ns, 7.5 ns after the tile had left reset, and flipped ``update_toggle``
while the node's committed set still held its power-up value with enable set.
The ring reset had been asserted for 20.5 ns by then, but it passes the row's
two-flop synchronizer, the distribution register and the tile's entry
register before it reaches the node, and the core's own synchronizer of it
adds two more core cycles. The core therefore loaded the random committed set
into ``u_config_sync.shadow`` at the core edge at 29.988 ns, 8.6 ns before
``ring_reset_sync`` rose. A ring reset only stops later loads, so the shadow
copy kept enable set, ``shadow_valid`` followed, and the tile returned its
initial credits 69 cycles after ``rst_n`` rose, with its random row position
in the shadow status (``00e6b709``). The failures of ``loops``,
``sweep_ring`` and ``random`` show the same signature in ``u_tile_1``: its
initial credits 69 cycles after ``rst_n`` rose and a valid copy in its
shadow status. With the ring reset released first, the ring side is in reset before the core
leaves its own, no request is answered from a random set, and none of those
starts failed.

The RTL change of release 1.1 (``eco/patches/rtl.patch``) drops the shadow
copy when the core sees a ring reset during its start-up wait.

Results
-------

===========================================  =============  ============
run                                          release 1.0    patched RTL
===========================================  =============  ============
sweep, ring reset first (36 starts)          36 pass        36 pass
sweep, core reset first (36 starts)          32 pass        36 pass
bench list, the ten random-start runs        6 pass         10 pass
bench list, ``test_mode`` and ``workload``   pass           pass
patched four-state reset check               pass           pass
===========================================  =============  ============

The sweep on release 1.0 failed at seed 19 (offset 18), 21 (20), 25 (24) and
32 (31), every one by initial credits from an unconfigured row and a shadow
status with a valid copy. The bench list's random starts reuse those four
seeds, so ``loops``, ``core_reset``, ``sweep_ring`` and ``random`` fail on
release 1.0 and pass on the patched RTL. Both bench-list rows of the table
come from ``signoff run --only bench`` on the row, with the patched bench on
``rtl/`` and on the patched copy. On release 1.0 it reported:

.. code-block:: text

   FAIL  bench        13 of 17 items passed, 333 s
         fail run/test=core_reset,...,reset_order=core_first,reset_offset=24:
           BENCH FAIL 83.3 ns: north[6] in: credit 111 at power-up, cycle 87

The patched four-state reset check (``make eco-four-state-reset``) reads the
shadow status of all eight tiles before the first update and fails on an
unknown bit, a valid copy or returned credits. It passes on release 1.0 as
well, because the simulator leaves the shadow copy at its reset value when
the load condition is unknown, so it cannot show this fault. It does fail on a
faulted copy of the patched RTL whose core reset clears only the enable bit of
the shadow copy (mode, tile x and y read unknown in every tile).

Every run of the bench list also passes on the patched RTL with the patched
bench and the release bench list (all-zero start), and the random-start list
passes from an all-ones start and from a second random seed given after the
run's own, as the gate-level runs of the sign-off give them.

The power-up check adds 130 to 390 ``clk`` cycles to a run, mostly the
64-cycle wait and one status read of two addresses. Both figures below come
from ``signoff run --only design,bench -j 4`` on the row, one after the
other, with a load average of 3 to 6.

=====================  ===========  ==================
measure                release 1.0  random-start bench
=====================  ===========  ==================
``clk`` cycles, total  61,418       63,721
``rtl_simulation_s``   24.0 s       24.2 s
=====================  ===========  ==================

The tile's copy of the list (``eco/designs/rtr_tile.json``) passes in the same
way, with ``rtl_simulation_s`` at 21.3 s.

Each new bench check was seen to fail: the credit watch and the shadow status
check on release 1.0, the valid-flit watch on a faulted copy of the patched
RTL whose output registers reset to valid, and the option checks on an order
other than the two and on offsets 16 (ring reset first) and 34 (core reset
first), where the pulses no longer overlap.

Both resets in mid-traffic
--------------------------

Release 1.1 gives the two resets one outcome in mid-traffic too, and a ring
reset that reaches a tile during the 64-cycle wait after a core reset counts
as part of the same reset. The bench used to accept either set or an
unconfigured tile in these cases and now holds them to the one outcome. In
``both_resets_during_update`` (twice in ``sweep_ring``, once in
``sweep_core``) ``rst_n`` falls from 32 core cycles behind ``ring_rst_n`` to
14 ahead of it, a random lead in each call, so that either reset can be
released first. The reload sweep of ``sweep_core`` started the ring reset from
two ring cycles before the fall of ``rst_n`` to two after it, and now goes on
past the rise of ``rst_n`` (see the next section). After each case the bench watches
every link for a credit or a valid flit through the credit wait and reads
valid, mode and initial credits 0 in the shadow status of every tile. It then
configures the other set, reads it back from every tile and sends traffic.

The patched RTL passes all of these. Release 1.0 failed at every lead drawn
with ``rst_n`` falling first (5, 8, 9, 13 and 14 core cycles), by initial
credits from all eight tiles after the credit wait, and passed every lead
drawn with ``ring_rst_n`` falling first. In the reload sweep it fails at the
first offset where the ring reset starts after ``rst_n`` falls, with all
eight tiles reloaded. The runs below use the bench-list options, then seeds
1 to 8 from the all-zero start. With these checks ``sweep_core`` fails on release
1.0 as well, so five of the ten random-start runs of the bench list pass there,
against six in the power-up results above.

=====================================  ===============================  ===========
run                                    release 1.0                      patched RTL
=====================================  ===============================  ===========
``sweep_ring``, bench-list options     fails at power-up                pass
``sweep_core``, bench-list options     fails, reload sweep offset 1     pass
``sweep_ring``, seeds 1 to 8           3 pass, 5 fail (leads 5 to 14)   8 pass
``sweep_core``, seeds 1 to 8           8 fail, reload sweep offset 1    8 pass
=====================================  ===============================  ===========

The shadow status check after both resets now also asks for mode 0. On
release 1.0 the power-up sweep (``make eco-random-start ECO_RTL=release``)
therefore fails a fifth start, seed 31 with the core reset first at offset 30,
and passes 67 of 72. Its tile 6 had loaded a random committed set with enable
clear and read ``00d6de04``, mode 2 without a valid copy. On the patched RTL
the sweep passes 72 of 72 in 11.3 s with four runs side by side.

The new checks add about 2 us of simulated time to ``sweep_core`` and 1 us to
``sweep_ring``. ``rtl_simulation_s`` of the twelve runs in
``signoff run --only lock,design,bench -j 4`` went from 24.2 s to 25.5 s at a
load average of 6 to 7. A first run at a load average of 8 gave 36.5 s, with
every run slower, the unchanged ones included.

Ring reset after the release of rst_n
-------------------------------------

A ring reset that reaches a tile before its 64-cycle wait after a core reset
has run out counts as part of the same reset, so the outcome of a late ring
reset depends on its time from the rise of ``rst_n`` at the pins. Up to 20 ns
every tile comes back unconfigured, from 40 ns every tile keeps the set it
reloaded after the core reset, and in between each tile takes one of the two.
The reload sweep of ``sweep_core`` now starts the ring reset in each ring
cycle from two before the fall of ``rst_n`` to six after its rise (11
offsets, on a configured row after an update). The bench takes each
offset's time at the pins and picks the expectation from it. A tile counts as
reloaded when its shadow status is exactly the committed set with initial
credits released and it has returned credits on its own links, and as
unconfigured when valid, mode and credits read 0 and it has returned no
credit. Any valid flit during the wait fails. After an offset that leaves
every tile with the set, the bench waits for all credits and sends 150
cycles of traffic routed by that set.

The table gives the runs with the bench-list options of ``sweep_core`` (seed
4), with the times of the patched RTL's run. They move by less than 1 ns with
the start state and the RTL, so offsets 5 and 6 fall in the band in every run
so far, and the patched RTL brought every tile back unconfigured at both.

======  ========  =============  ============  ============  =============
offset  time      expected       release 1.0   patched RTL   never drops
======  ========  =============  ============  ============  =============
-2      -31.9 ns  unconfigured   0 reloaded    0 reloaded    0 reloaded
-1      -24.1 ns  unconfigured   0 reloaded    0 reloaded    0 reloaded
0       -15.4 ns  unconfigured   0 reloaded    0 reloaded    0 reloaded
1       -7.9 ns   unconfigured   8, fails      0 reloaded    8, fails
2       -0.1 ns   unconfigured   8, fails      0 reloaded    8, fails
3       8.6 ns    unconfigured   8, fails      0 reloaded    8, fails
4       16.1 ns   unconfigured   8, fails      0 reloaded    8, fails
5       24.4 ns   either         8 reloaded    0 reloaded    8 reloaded
6       32.2 ns   either         8 reloaded    0 reloaded    8 reloaded
7       40.4 ns   reloaded set   8 reloaded    8 reloaded    8 reloaded
8       48.4 ns   reloaded set   8 reloaded    8 reloaded    8 reloaded
======  ========  =============  ============  ============  =============

Release 1.0 fails at offsets 1 to 4, as does a faulted copy of the patched
RTL that never drops the copy (last column, run from the all-zero start). A second
faulted copy that drops the copy at any ring reset, also after the wait,
fails at offset 7: tile k reads ``00000k08``, credits released without a
valid copy, where the reloaded set was expected. The patched RTL passes
every offset. All twelve runs of ``eco/designs/rtr_row.json`` pass in
``signoff run --only lock,design,bench -j 4`` with ``rtl_simulation_s`` at
22.6 s (load average 2 to 5), against 25.5 s before at a load average of 6 to
7. ``sweep_core`` simulates 14 us instead of 10 us. ``make eco-random-start``
passes 72 of 72 on the patched RTL.

Not run
-------

The random-start runs have not yet run on the ECO'd netlists (gate-level
runs of the sign-off), and the sweep runs on RTL only. The mutant draw of the
patched bench has not been taken.
