CI from an empty build folder
=============================

``.ci/run`` used to link ``build/`` to the cached folder of earlier builds,
so a landing reused every flow stage whose stamp matched and could hide a
rebuild step that no longer worked. It now makes a new, empty folder under
``/var/cache/lopburi/ci`` for each landing (and removes the previous one), and
refuses to start in a checkout that already has ``build/``. To keep the run
short, ``scripts/ci_steps.sh`` starts the bench, coverage and mutant checks
beside the layout flow, and the two levels' placed and routed checks beside
each other. The layout keeps its 8 threads, since the flow's results follow
the thread count.

One run was timed on a clean clone of commit 09c3155, with ``HOME`` empty,
while eight other jobs shared the machine (load average 10 to 18). It passed
all 15 steps in 4,646 s (77.5 minutes) against the 150 minutes allowed.

================  =======  =========================================
step              seconds  group
================  =======  =========================================
bench_tile        188      bench, 6 threads, beside the flow
bench_row         1,342    bench, coverage and mutants
flow_tile         517      layout, 8 threads
flow_row          530      layout
early_tile        418      tile checks, 7 threads, beside the row's
routed_tile       2,406
early_row         189      row checks, 7 threads
routed_row        1,330
project_checks    25       one at a time
clock_report      47
flat_timing       144
scan_shift        38
four_state_reset  1
equivalence_tile  22
equivalence_row   15
================  =======  =========================================

The tile's routed checks set the length of the run: the sign-off's
exceptions and constrained checks took 27 minutes of them, alone on the
machine, in the landing before. The routed DEFs and netlists of both levels
from this run are the same as those of the cached build (the layouts of
tile-signoff-8 and row-signoff-4), which also shows that the tile's outline,
now fixed in its floorplan script, gives the same floorplan as before.

A later commit added the clock report, whose summary compares the measured
insertion with the row's own Liberty views. CI built the row's layout but not
those views, so a later landing's run failed that step on a missing
``rtr_row_ss.lib`` after 69 minutes. The row's flow step now builds its views
too, and ``make clock-report`` asks for them when it reads this build's
layouts. The round-robin bound moved into the RTL at the same time, so the
bench group lost its ``make bench`` step.

A second clean run, of commit ``b5d776d`` with ``HOME`` unset, passed all 15
steps in 3,659 s (61 minutes), while a bench engineer's runs used 4 cores
(load average 3 to 15). The bench group ran with 4 threads:

================  =======
step              seconds
================  =======
bench_tile        148
bench_row         1,171
flow_tile         253
flow_row          259
early_tile        297
routed_tile       1,760
early_row         122
routed_row        1,048
project_checks    27
clock_report      47
flat_timing       131
scan_shift        37
four_state_reset  1
equivalence_tile  25
equivalence_row   15
================  =======

A third clean run, of commit ``88d419d`` with the bench's third time cut,
passed all 15 steps in 4,024 s (67 minutes), alone on the machine with the
bench group at 6 threads.

A fourth clean run, of commit ``22ff344`` with the round-robin assertion in VC
allocation and the bench's fourth time cut, passed all 15 steps in 3,663 s
(61 minutes), alone on the machine. Its slowest steps were ``routed_tile``
(1,862 s), ``routed_row`` (1,090 s) and ``bench_row`` (1,051 s).

A fifth clean run, of commit ``392c645`` with the slow clock for status reads,
passed all 15 steps in 2,817 s (47 minutes), alone on the machine, with an
empty ``HOME``. Its slowest steps were ``routed_tile`` (1,248 s),
``bench_row`` (923 s) and ``routed_row`` (712 s).

Sixth run, with release 1.1's ECO steps
---------------------------------------

A clean run of ``a28685f`` passed 21 of 22 steps in 4,605 s (77 minutes). The
ECO stage took 90 s and the patched bench 352 s (tile) and 310 s (row), and
release 1.0's digests and both ECO equivalences passed. ``eco_routed_tile``
failed on one goal: ``die_area_um2`` comes from the placement check, which the
step did not run. Commit ``dd5594f`` adds it; ``--only frozen,placement,goals``
then passed all five goals. The whole CI run was not repeated after the fix.
