Release 1.1
===========

Release 1.1 is release 1.0's routed tile and row with one functional ECO at
each level (``eco/``). It holds two RTL changes: a ring reset seen during
the start-up wait drops the shadow copy (``runs/random-start.rst``,
``runs/tile-eco.rst``), and an update carries the ring master's row registers
in its frame (``runs/ring-update-order.rst``). It was built by ``make
signoff`` from a clean clone of commit ``9a1f1d8`` into a new, empty build
folder, with ``SIGNOFF_ARGS=--record``. The ECO'd tile is signed off. The
ECO'd row is not: its run ends in SIGNOFF OPEN with the mutant score as the
only open check, at 25 of 30 against 26, the same draw and survivors as
release 1.0's row.

Steps
-----

The whole call took 9,710 s on 8 threads. The steps script counts the two
row runs as failed, since only SIGNOFF PASS counts there (``signoff: 22
passed, 2 failed in 9710 s``).

=====================  ===========  ======  ==========================================
step                   result       time s  notes
=====================  ===========  ======  ==========================================
layout                 PASS         280     both levels from the empty folder
release_1_0            PASS         2       6 netlists and DEFs equal release 1.0's
eco_layout             PASS         79      tile and row ECO, views
handoff                PASS         159     release 1.1's views, each checked
signoff_tile           SIGNOFF      1,557   release 1.0's tile (tile-signoff-12)
                       PASS
signoff_row            SIGNOFF      2,280   release 1.0's row (row-signoff-8),
                       OPEN                 mutants open
signoff_tile_eco       SIGNOFF      2,029   tile-eco-signoff-2, 28 checks passed
                       PASS
signoff_row_eco        SIGNOFF      2,594   row-eco-signoff-2, 29 checks passed,
                       OPEN                 mutants open
project_checks         PASS         19      floorplan, scan targets, Vt, bumps
flat_timing            PASS         92      func SS setup +16.5 ps, FF hold +6.9 ps
clock_report           PASS         32      slew within 80 ps, view matched
ir_placements          PASS         2       worst u_tile_4 VSS 2.18% of 3%
scan_shift             PASS         26      8 chains, 103,411 flops
four_state_reset       PASS         1       169 control bits known
equivalence_tile       PASS         17
equivalence_row        PASS         10
flat_timing_eco        PASS         97      func SS setup +16.0 ps, FF hold +6.9 ps
clock_report_eco       PASS         32      slew within 80 ps, view matched
ir_placements_eco      PASS         2       worst u_tile_4 VSS 2.18% of 3%
scan_shift_eco         PASS         34      8 chains, 103,411 flops
four_state_reset_eco   PASS         1       and 8 tiles' shadow status read
random_start_sweep     PASS         336     72 of 72 random power-up starts
equivalence_tile_eco   PASS         18      ECO'd tile against the patched RTL
equivalence_row_eco    PASS         11      ECO'd row against the patched RTL
=====================  ===========  ======  ==========================================

The ECO'd DEFs and netlists of both levels are the same, header lines aside,
as those that the same commit's stages gave in the development build, so the
ECO stages repeat exactly.

Whole runs
----------

==============================  ============  ============  ============  ============
figure                          release 1.0   release 1.1   release 1.0   release 1.1
                                tile          tile          row           row
==============================  ============  ============  ============  ============
verdict                         PASS          PASS          OPEN          OPEN
setup slack (SS)                +15.7 ps      +17.3 ps      +33.2 ps      +32.8 ps
hold slack (FF)                 +5.9 ps       +6.3 ps       +6.0 ps       +5.4 ps
cells added by the ECO          -             71            -             121
nets laid again by the ECO      -             206           -             235
cell area                       8,323 um2     8,329 um2     4,084 um2     4,096 um2
power at the workload (TT)      13.70 mW      13.70 mW      131.77 mW     131.81 mW
static IR drop                  0.23%         0.23%         1.51%         1.51%
mutants, all / control          26/30, 19/20  26/30, 19/20  25/30, 20/20  25/30, 20/20
coverage, lines / branches      100 / 99.5%   100 / 100%    100 / 99.5%   100 / 100%
bench time                      18.8 s        22.8 s        20.8 s        22.7 s
==============================  ============  ============  ============  ============

The ECO configurations' ``frozen`` check found no change of ports, pins, pin
order, outline, placement or clock tree at either level, and their goals
held at the bounds derived in ``eco/rtr_tile.toml`` and ``eco/rtr_row.toml``.
The row's timed endpoints fell from 25,472 to 25,216, since the ECO'd tile's
views no longer time the 16 ``row_x_base`` and ``row_y`` pins of each tile.
The row's ``levels`` check read tile-eco-signoff-2.

The row's five mutant survivors are those of release 1.0, the same mutations
of the same signals (``runs/bench-mutants.rst``); the one in ``config_sync``
is eight lines lower in the patched copy.

Release bars
------------

``signoff run --release`` on each ECO configuration followed in the same
checkout and build, each with its own output folder, the tile's first.

The tile's ended in SIGNOFF PASS in 38.5 minutes. All 29 checks passed, the
record check among them, with its 23 figures within 2% of those that the
whole run wrote::

   PASS  bench        16 of 16 items passed, 1710 s
   PASS  drc          3 of 3 items passed, 1941 s
   PASS  mutants      2 of 2 items passed, 2210 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rtr_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The row's ended in SIGNOFF FAIL in 50 minutes, as it must while a check is
open: under the release bars the pending list does not count, and the mutant
check failed at 25 of 30 against 26, with the same draw and survivors. The
other 30 checks passed, DRC, levels, goals and the record check among them::

   FAIL  mutants      1 of 2 items passed, 2698 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2993 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL rtr_row-eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Against the README
------------------

Nothing differed from what the README describes, apart from two points:
the steps script reports the two row runs as failed steps although they end
in SIGNOFF OPEN, as it does for release 1.0's row, and the row's release run
fails on the open mutant check.
