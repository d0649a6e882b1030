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

A later commit adds ``make bench`` to the bench group, for the round-robin
bound that only that build carries (about 5 minutes, beside the flow).
