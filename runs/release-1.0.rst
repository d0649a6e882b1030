Release 1.0
===========

Release 1.0 was built by ``make signoff`` from a clean clone of commit
``e2cce8d`` into a new, empty build folder, with ``SIGNOFF_ARGS=--record``.
The tile is signed off. The row is not: its run ends in SIGNOFF OPEN with the
mutant score as the only open check, at 25 of 30 against 26.

How it ran
----------

The first call was made at commit ``8cb859d`` with ``--release --record``. It
built both levels and the hand-off views from the empty folder in 857 s, and
then both sign-off runs stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv``, so it cannot
also write them. The steps script now says so (commit ``e2cce8d``, which
changed only that script's comment and the README). The second call, at
``e2cce8d`` in the same checkout and build folder, rebuilt no flow stage (the
layout step took 77 s to refresh the hand-off views) and ran the rest in
7,140 s.

================  ===========  ======  ===================================
step              result       time s  notes
================  ===========  ======  ===================================
layout            PASS         857     first call, from the empty folder
signoff_tile      SIGNOFF      3,066   27 checks passed
                  PASS
signoff_row       SIGNOFF      3,645   28 checks passed, mutants open
                  OPEN
project_checks    PASS         27      floorplan, scan targets, Vt, bumps
flat_timing       PASS         166     func SS setup +16.5 ps, FF hold
                                       +6.9 ps, shift met
clock_report      PASS         56      slew within 80 ps, view matched
ir_placements     PASS         3       worst u_tile_4 VSS 2.16% of 3%
scan_shift        PASS         55      8 chains, 103,411 flops
four_state_reset  PASS         2       169 control bits known
equivalence_tile  PASS         26
equivalence_row   PASS         17
================  ===========  ======  ===================================

The steps script counts ``signoff_row`` as failed, since only SIGNOFF PASS
counts there (``signoff: 10 passed, 1 failed in 7140 s``).

Against the earlier runs
------------------------

The routed DEFs and netlists of both levels are the same as those of
tile-signoff-8 and row-signoff-4 (layouts of commit ``72fa3b4``), compared
with their date lines left out. Every layout figure is therefore unchanged:
setup +15.7 ps and hold +5.9 ps in the tile, setup +33.2 ps and hold +6.0 ps
in the row, 50,198 and 37,990 placed cells, DRC and router rules clean.

The bench changed since those runs (credit loops, reset cases, round-robin
order, fewer idle cycles), and with it the workload's power window, which
now runs from 5,240 to 8,692 ns instead of 5,880 to 9,332 ns, at the same
length. These figures moved, and the run wrote them to ``runs/signoff.csv``:

===========================  ==============  ===========
figure                       earlier runs    release 1.0
===========================  ==============  ===========
tile power                   13.82 mW        13.56 mW
row power (tiles included)   133.29 mW       130.78 mW
row IR drop                  1.52%           1.49%
worst placement IR at 1.25x  2.20%           2.16%
bench_mesh_loop_cycles       -               8
bench_express_loop_cycles    -               12
bench runs, tile / row run   41.6 s (row)    43.4 s / 35.8 s
===========================  ==============  ===========

Mutants drew the same mutants as before and gave the same result: the tile
26 of 30 and 18 of 20 in control logic, the row 25 of 30 (one more proved
equivalent) and 20 of 20. The row's survivors are those of row-signoff-4,
and ``runs/bench-mutants.rst`` gives the reason for each.

Release bars
------------

``signoff run --release`` was run on the tile after the second call, in the
same checkout and on the same build, and ended in SIGNOFF PASS in 50.6
minutes. All 28 checks passed, the record check among them, with its 23
figures within 2% of those that the second call wrote::

   PASS  mutants      2 of 2 items passed, 2966 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rtr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The row's release run followed, in the same checkout. The first attempt
was stopped with the machine while its DRC check was running, and the run
was made again from the start on the same build. It ended in SIGNOFF FAIL
in 63 minutes, as it must while a check is open: under the release bars the
pending list does not count, and the mutant check failed at 25 of 30 against
26, with the same draw and survivors. The other 29 checks passed, DRC and
the record check among them (24 figures within 2% of the record)::

   PASS  bench        17 of 17 items passed, 693 s
   PASS  gatesim      24 of 24 items passed, 918 s
   FAIL  mutants      1 of 2 items passed, 2927 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3789 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL rtr_row (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Report excerpts
---------------

Tile::

   PASS  slack        30 of 30 items passed, 1008 s
   PASS  bench        16 of 16 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 2312 s
   PASS  power        4 of 4 items passed, 2827 s
   PASS  ir           2 of 2 items passed, 2933 s
   PASS  mutants      2 of 2 items passed, 3054 s
   SIGNOFF PASS rtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Row::

   PASS  slack        36 of 36 items passed, 141 s
   PASS  bench        17 of 17 items passed, 521 s
   PASS  power        4 of 4 items passed, 655 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  ir           2 of 2 items passed, 867 s
   OPEN  mutants      1 of 2 items passed, 2948 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ...
   PASS  drc          3 of 3 items passed, 3633 s
   SIGNOFF OPEN rtr_row (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Not checked
-----------

The hand-off views were built and checked in the first call's layout step,
and copied and checked again in the second call's. Commits after ``e2cce8d``
change the bench, documents and checks only. Their bench was run under the
sign-off's design, bench, coverage and mutant checks of both levels
(``runs/bench-mutants.rst``), not in a whole run.

After release 1.0
-----------------

The round-robin assertion went into ``rtl/rr_arbiter.sv`` and the bench was
cut from 92,068 to 75,713 cycles (``runs/bench-time.rst``). ``make signoff``
with ``SIGNOFF_ARGS=--record`` then ran from a clean checkout of commit
``c38bfb4`` into an empty build folder, in 6,930 s. The synthesized
netlists and the routed DEFs and netlists of both levels are the same as
release 1.0's, so the assertion changed no gate. The tile's whole run
(tile-signoff-9) ended in SIGNOFF PASS and the row's (row-signoff-5) in
SIGNOFF OPEN on its mutant check alone. Every project check passed, the worst
placement IR drop being 2.18% (``u_tile_4``, VSS).

Tile::

   PASS  slack        30 of 30 items passed, 459 s
   PASS  bench        16 of 16 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 2081 s
   PASS  gatesim      24 of 24 items passed, 2300 s
   PASS  mutants      2 of 2 items passed, 2451 s
   PASS  power        4 of 4 items passed, 2612 s
   PASS  ir           2 of 2 items passed, 2709 s
   SIGNOFF PASS rtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Row::

   PASS  slack        36 of 36 items passed, 153 s
   PASS  bench        17 of 17 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   OPEN  mutants      1 of 2 items passed, 2401 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ...
   PASS  drc          3 of 3 items passed, 3136 s
   SIGNOFF OPEN rtr_row (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The power window moved with the bench, and these figures moved with it in
``runs/signoff.csv``:

=============================  ===========  =====================================
figure                         release 1.0  tile-signoff-9 / row-signoff-5
=============================  ===========  =====================================
power window                   5,240 to     3,888 to 7,340 ns
                               8,692 ns
tile power                     13.56 mW     13.70 mW
row power (tiles included)     130.78 mW    131.77 mW
row IR drop                    1.49%        1.51%
worst placement IR at 1.25x    2.16%        2.18%
bench runs, tile / row run     43.4 / 35.8  35.4 / 24.1 s
mutants, tile                  26, 18 of    26, 19 of 20
                               20
mutants, row                   25, 20 of    25, 20 of 20
                               20
=============================  ===========  =====================================

No run under the release bars was made on ``c38bfb4``. The hand-off views
were built in the layout step and are those of release 1.0, since the
layouts are the same.

Round-robin assertion in VC allocation
--------------------------------------

Commit ``142eddc`` adds the round-robin assertion to every VC allocation
arbiter (``rr_bound`` on the requests before the held mask) and the bench's
fourth time cut (74,795 cycles). A copy with fixed-priority VC allocation
arbiters fails the assertion at 352 ns of the ports run, and one with
fixed-priority switch allocation arbiters at 345 ns. ``SIGNOFF_ARGS=--record
make signoff`` ran in a fresh clone of ``142eddc`` with a new build folder,
whose layout step had built both levels from commit ``7cba29a`` (the same
RTL and flow files). The whole run took 6,292 s. The synthesized netlists
and the routed DEFs and netlists are the same as ``c38bfb4``'s apart from
header and date lines, so the assertion changed no gate again.

The tile's whole run (tile-signoff-10) ended in SIGNOFF PASS and the row's
(row-signoff-6) in SIGNOFF OPEN on its mutant check alone, with the same
figures as tile-signoff-9 and row-signoff-5 apart from the bench's time.
``runs/signoff.csv`` did not change. Every project check passed.

Tile::

   PASS  slack        30 of 30 items passed, 829 s
   PASS  bench        16 of 16 items passed, 1830 s
   PASS  gatesim      24 of 24 items passed, 2257 s
   PASS  mutants      2 of 2 items passed, 2413 s
   PASS  ir           2 of 2 items passed, 2421 s
   SIGNOFF PASS rtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Row::

   OPEN  mutants      1 of 2 items passed, 2804 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ...
   SIGNOFF OPEN rtr_row (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =====================  =====================
figure                      tile-signoff-9 /       tile-signoff-10 /
                            row-signoff-5          row-signoff-6
==========================  =====================  =====================
setup, hold (tile)          +15.7, +5.9 ps         +15.7, +5.9 ps
setup, hold (row)           +33.2, +6.0 ps         +33.2, +6.0 ps
flat timing setup, hold     +16.5, +6.9 ps         +16.5, +6.9 ps
tile, row power             13.70, 131.77 mW       13.70, 131.77 mW
worst placement IR at 1.25  2.18%                  2.18% (u_tile_4, VSS)
bench runs, tile / row run  35.4 / 24.1 s          32.8 / 27.5 s
mutants, tile               26, 19 of 20           26, 19 of 20
mutants, row                25, 20 of 20           25, 20 of 20
==========================  =====================  =====================

No run under the release bars was made on ``142eddc``.

Slow clock for status reads
---------------------------

Commit ``e42d89a`` runs ``clk`` at a third of its rate during status reads on
an empty row (``runs/bench-time.rst``). It changes the testbench alone.
``SIGNOFF_ARGS=--record make signoff`` ran in a fresh clone of ``e42d89a``
with a new, empty build folder, layout included, and took 6,898 s. The
synthesized netlists and the routed DEFs and netlists are the same as
``142eddc``'s apart from header and date lines.

The tile's whole run (tile-signoff-11) ended in SIGNOFF PASS and the row's
(row-signoff-7) in SIGNOFF OPEN on its mutant check alone, with the same
figures as tile-signoff-10 and row-signoff-6 apart from the bench's time.
``runs/signoff.csv`` did not change. Every project check passed.

Tile::

   PASS  slack        30 of 30 items passed, 352 s
   PASS  bench        16 of 16 items passed, 1026 s
   PASS  gatesim      24 of 24 items passed, 2345 s
   PASS  mutants      2 of 2 items passed, 2489 s
   PASS  ir           2 of 2 items passed, 2920 s
   SIGNOFF PASS rtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Row::

   PASS  bench        17 of 17 items passed, 823 s
   PASS  gatesim      24 of 24 items passed, 1158 s
   OPEN  mutants      1 of 2 items passed, 2546 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ...
   SIGNOFF OPEN rtr_row (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =====================  =====================
figure                      tile-signoff-10 /      tile-signoff-11 /
                            row-signoff-6          row-signoff-7
==========================  =====================  =====================
setup, hold (tile)          +15.7, +5.9 ps         +15.7, +5.9 ps
setup, hold (row)           +33.2, +6.0 ps         +33.2, +6.0 ps
flat timing setup, hold     +16.5, +6.9 ps         +16.5, +6.9 ps
tile, row power             13.70, 131.77 mW       13.70, 131.77 mW
worst placement IR at 1.25  2.18%                  2.18% (u_tile_4, VSS)
bench runs, tile / row run  32.8 / 27.5 s          29.3 / 23.1 s
mutants, tile               26, 19 of 20           26, 19 of 20
mutants, row                25, 20 of 20           25, 20 of 20
==========================  =====================  =====================

No run under the release bars was made on ``e42d89a``.
