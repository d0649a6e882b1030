Bench time
==========

The sign-off repeats the bench's twelve runs for the gate-level netlists and
for every mutant, and gives them 40 s together. The goal is under 32 s on a
loaded machine. In release 1.0 they took 43.4 s in the tile's whole run and
35.8 s in the row's (the sign-off's ``rtl_simulation_s``), over 92,068 ``clk``
cycles.

A profile of the workload run (the sign-off's Verilator build with
``--prof-cfuncs``) put about 65% of the time in the row's RTL, 27% in the
simulator's scheduling and 7% in the bench's own code, so the cycles had to
go. About two thirds of them waited on the 125 MHz ring: each status address
costs a broadcast command, nine ring cycles for it to complete, and eight
reads.

Cause and fix
-------------

The status reads now run in the background. Each status sequence takes a
ticket and posts its frames in ticket order, and ring order keeps its reads
ahead of any later command, so a forked check collects and compares the
answers while the run goes on with traffic, drains or setup. An update waits
until every read of a live value has sampled it, a core reset waits until
every command on a live value is complete (snapshot reads may stay queued,
since STATUS_DATA is a ring-side register), and ring resets and the end of a
run wait for every answer. Configuration writes go out while the row drains,
and a status check follows an update by five ring cycles instead of waiting
for its answer.

A first version of this lost the row's mutant 6, a south flit register of
``u_tile_5`` clocked in every cycle. Such a register shows a second change
with valid low only if its output was granted in both cycles before the core
reset reaches the tiles, and the old bench met that once, by chance, in the
last core reset of ``sweep_core``, which the background checks moved. The
``core_reset`` run now ends with a core reset while two inputs of every tile
stream to its south output, so all eight south outputs are granted up to the
reset. A faulted copy with that clock gate's test enable forced high fails
there. The same version also lost control mutant 91 of the row's draw, a bit
of a live flit counter inverted so that it flips in every cycle, which only a
snapshot at one parity shows. ``test_mode``, where ring and core share the
scan clock, now ends with two snapshots one ring cycle apart, of opposite
parity, both checked. A faulted copy with that bit inverted fails there.

=============  ===========  ==========
run            release 1.0  now
=============  ===========  ==========
ports          6,424        5,735
loops          1,583        1,557
modes          10,567       10,046
backpressure   3,803        3,777
ring           7,483        6,492
core_reset     7,113        5,584
ring_reset     7,534        5,853
sweep_ring     14,038       10,083
sweep_core     14,197       9,534
test_mode      1,460        1,758
random         5,282        4,298
workload       12,584       10,996
total          92,068       75,713
=============  ===========  ==========

Every FIGURE line keeps its value. The power window keeps its 3,452 ns and its
traffic, and moves from 5,240 to 8,692 ns to 3,888 to 7,340 ns. The
round-robin port checks still see 273, 217 and 207 contended grants.

Results
-------

=====================================================  ===========  ======
measure                                                release 1.0  now
=====================================================  ===========  ======
``--only design,bench``, row, back to back, 4 threads  36.7 s       29.8 s
tile-signoff-9, whole run                              43.4 s       35.4 s
row-signoff-5, whole run                               35.8 s       24.1 s
=====================================================  ===========  ======

The back-to-back runs shared the machine with a sign-off run (load average 9
to 11). In a whole run the bench's runs go beside the sign-off's other checks
at 8 threads, and single runs took up to twice their usual time there.

Fourth time cut
---------------

The sign-off still took 35.4 s for the bench in tile-signoff-9, and the goal of
32 s on a loaded machine asks for a quarter less. We first made the bench's
own code cheaper with the stimulus left as it was. The workload profile put
6.9% of the time in the neighbour process, which walked every link and VC in
every cycle. It now clears a link whose neighbour is in reset once and then
leaves it alone, and it keeps totals per link (packets queued and open,
credits in the lag pipe, entries a receiver holds) so that idle senders and
receivers skip their VC loops. Link outputs are written only when they
change, and the reset watch runs only while a link is watched. A private copy
of the bench wrote a hash of all the row's inputs and of all its outputs at
every clock edge, and the traces before and after were identical in all
twelve runs. The process fell from 7.9% to 6.2% of the workload run's
instructions and from 5.9% to 2.5% of the ports run's.

The cycles were the second step, and few of them could go. The same traces
show that 47% of the 75,713 cycles carry ring frames while no flit moves, and
another 11% carry neither. A status address costs 17 ring cycles (the
broadcast command, nine cycles to its completion and eight reads), and the
checks after the last traffic read up to 31 addresses, which is 4,300 cycles
at the end of ports alone. Those waits belong to the checks and stay. Four
waits that did not were cut, each in its own commit:

- ``ring`` sends the state and data reads of the status handshake back to
  back, and the busy command and update to ``u_tile_4`` follow the reads of
  ``u_tile_2`` without waiting for their answers.
- ``sweep_ring`` checks the unconfigured row 16 cycles after a configured row
  would have returned its credits, instead of 250 cycles after the resets.
- ``core_reset`` watches the unconfigured row for credits until 64 cycles
  past the credit wait, instead of for 300 cycles.
- ``modes`` sends the packets that hold output entries before ``set_adapt``,
  so that they settle during its update. They come from outside the row and
  are never adaptive, so the mode does not route them.

Faulted copies of the bench fail at each moved check: a changed flit with
valid low, the STATUS_DATA of the busy handshake, the unconfigured identity
check in ``sweep_ring`` and the credits of the unconfigured row in
``core_reset``. The other eight runs keep their traces exactly. The table
gives each run's cycles before and now, and the change in the instructions it
took.

============  ======  ======  ============
run           before  now     instructions
============  ======  ======  ============
ports         5,735   5,735   -4.0%
loops         1,557   1,557   -3.5%
modes         10,046  9,660   -6.7%
backpressure  3,777   3,777   -2.7%
ring          6,492   6,239   -7.8%
core_reset    5,584   5,534   -3.9%
ring_reset    5,853   5,853   -2.4%
sweep_ring    10,083  9,854   -6.1%
sweep_core    9,534   9,534   -3.6%
test_mode     1,758   1,758   -2.5%
random        4,298   4,298   -3.2%
workload      10,996  10,996  -2.2%
total         75,713  74,795  -4.3%
============  ======  ======  ============

The instructions are those of the sign-off's own build of each run, counted
with callgrind, which is steady where the machine's timing is not. Every
FIGURE line keeps its value, the power window stays at 3,888 to 7,340 ns with
the same traffic, and the round-robin checks still see 273, 217 and 207
contended grants.

=====================================================  ======  ======
``--only design,bench``, row, back to back, 4 threads  before  now
=====================================================  ======  ======
first pair (load average 5 to 6)                       34.6 s  32.2 s
second pair (load average 7 to 8.5)                    33.8 s  37.2 s
third pair (load average 1.5 to 2.7)                   30.8 s  28.1 s
=====================================================  ======  ======

The bench of the third pair took 37.7 s when run once more right after it,
at a load average under 2. The walltimes swing by more than the cut, so the
instruction counts are the measure. The bench is about 4% cheaper, far from
the quarter that the goal needs. What is left is bound by the ring and by the
checks that use it.

The mutant checks of both levels drew the same mutants and gave each the
same verdict as before (``runs/bench-mutants.rst``). The whole runs of commit
``142eddc`` measured the bench as follows, with the round-robin assertion in
every VC allocation arbiter as well:

==============================================================  ======
run                                                             bench
==============================================================  ======
tile-signoff-10, whole run                                      32.8 s
row-signoff-6, whole run                                        27.5 s
tile, ``--only design,bench,coverage,mutants`` beside the row   41.8 s
row, ``--only design,bench,coverage,mutants`` beside the tile   45.6 s
==============================================================  ======

The tile's whole run still misses the goal of 32 s. With two sign-off runs side
by side the bench went over the 40 s that the sign-off asks for, which it
reports as a note and not as a failure.

Fifth time cut
--------------

The fourth cut left 47% of the cycles carrying ring frames while no flit
moved. A probe in a private copy of the bench counted the cycles in which the
row was empty (no packet inside, no flit or credit on a link, no generator
running, both resets high): 34,407 of the 74,795, most of them during status
reads at the ends of runs and between their phases. Those reads are bound by
the 8 ns ring clock, and each ring cycle costs 8.4 ``clk`` cycles of
simulation at 952 ps, although the core has nothing to do but the status
handshake.

The bench now runs ``clk`` at a third of its rate (2.856 ns) while a status
sequence is in progress on an empty row. The clocks are asynchronous, so no
crossing may depend on their ratio, and the status handshake must still
complete within 8 ``ring_clk`` cycles (the identity checks read
STATUS_STATE 9 ring cycles after each command). The clock goes back to 952 ps at the first rising
edge after a packet, flit, credit or generator appears. The ``workload`` run
keeps the nominal clock throughout, so that its power window, its FIGURE
lines and its status reads at the nominal ratio stay as they were, and
``test_mode`` runs on ``scan_clk`` alone. Status reads during traffic are at
the nominal clock in every run.

============  ======  ======  ===========
run           before  now     slow cycles
============  ======  ======  ===========
ports         5,735   2,750   1,492
loops         1,557   1,557   0
modes         9,660   9,506   77
backpressure  3,777   3,622   78
ring          6,239   4,573   833
core_reset    5,534   4,115   697
ring_reset    5,853   5,258   298
sweep_ring    9,854   5,525   2,122
sweep_core    9,534   8,552   482
test_mode     1,758   1,758   0
random        4,298   3,206   546
workload      10,996  10,996  0
total         74,795  61,418  6,625
============  ======  ======  ===========

Every FIGURE line keeps its value. The ``ports``, ``loops``, ``modes``,
``backpressure``, ``ring``, ``test_mode``, ``random`` and ``workload`` runs
carry the same packets as before. In the four reset runs the generators see
fewer ``clk`` cycles between ring events, so the packet counts move by up to
6% (``core_reset`` 8,684 against 8,672, ``ring_reset`` 16,827 against 17,204,
``sweep_ring`` 4,086 against 4,326, ``sweep_core`` 3,091 against 2,947).
The sign-off's clock probe reads 2.856 ns as the usual ``clk`` period
of the ``ports`` run, where slow cycles are the majority, and 952 ps in every
other run.

Two levers on the cost of a cycle were measured first, with callgrind on the
``ports`` and ``loops`` runs. The seven concurrent assertions of the RTL,
written as immediate assertions in clocked blocks, saved 1.2% of the
instructions, too little for an RTL change. A build with every assertion off
saved 14%. That 14% was not broken down further. By reasoning, not by
measurement, most of it is the logic that only the assertions read, such as
``rr_bound``'s registers, which a build without assertions drops. Those
checks stay.

A private copy of the bench with the slow period at six times the nominal
(5.7 ns, still faster than ``ring_clk``) passed all twelve runs as well.

The twelve runs of the sign-off's build took, one after another on an idle
machine, 26.3 s and 24.9 s before and 21.1 s and 21.4 s now (two pairs, back
to back), about 17% less.

=====================================================================  ======
run                                                                    bench
=====================================================================  ======
tile, ``--only design,bench,gatesim,coverage,mutants`` beside the row  27.0 s
row, ``--only design,bench,gatesim,coverage,mutants`` beside the tile  22.5 s
tile-signoff-11, whole run                                             29.3 s
row-signoff-7, whole run                                               23.1 s
=====================================================================  ======

The bench now meets the goal of 32 s in both whole runs, and stays under it
with two sign-off runs side by side, where it took 41.8 s and 45.6 s before.
The mutant checks of both levels drew the same mutants and gave each the same
verdict as before (``runs/bench-mutants.rst``).
