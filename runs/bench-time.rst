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
