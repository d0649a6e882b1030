Runs
====

Each run that decided something has a record beside this page. Figures are at
the slow corner (SS) with the SDC's uncertainty and 5% OCV, unless a column
says otherwise. Overflow is global routing's, and DRC counts the router's
markers. Runs marked sign-off were timed by the sign-off command's own
extraction. Area is cell area.

=========================  =====  ===  ============  ================  ========  ============  ==========  ===  ==============
run                        level  D    stage         setup WNS ps      TNS ps    hold ps       overflow    DRC  area um2
=========================  =====  ===  ============  ================  ========  ============  ==========  ===  ==============
tile strips, whole ports   tile   4    global route  -                 -         -             50% of die  -    -
tile strips, buffers+outs  tile   4    global route  -0.5 (placed)     -         -             18% of die  -    -
tile no strips             tile   4    routed        +27.7             0         +9 (SS)       none        0    6,649 (placed)
tile depth trial           tile   4-6  placed        -                 -         -             -           -    -
row first pass             row    4    tree          -589              -12,500   -             -           0    -
row final                  row    5    routed        -5.4 (sign-off)   -30       -16.5 (FF)    3 gcells    0    -
tile-signoff-1             tile   5    sign-off      +40               0         -125 (shift)  -           0    8,231
row rebuilt (row-final)    row    5    routed        -21.1 (sign-off)  -286      -62.3 (FF)    -           0    -
tile-signoff-3             tile   5    sign-off      +27.4             0         +7.3 (FF)     -           0    8,267
tile-signoff-5             tile   5    sign-off      +30.1             0         +4.9 (FF)     -           0    8,340
row-closure, slack-1       row    5    sign-off      +6.4              0         +5.1 (FF)     -           0    -
row-closure, express       row    5    sign-off      -234.4            -5,614    -1.4 (FF)     -           0    -
row-closure, final         row    5    sign-off      +21.0             0         +9.5 (FF)     -           0    -
row-signoff-1              row    5    sign-off      +21.0             0         +9.5 (FF)     -           0    4,052 (own)
tile-signoff-6             tile   5    sign-off      +22.7             0         +5.9 (FF)     -           0    8,358
row-signoff-2              row    5    sign-off      -8.5              -8.5      +9.9 (FF)     -           0    4,304 (own)
row, tile budgets          row    5    sign-off      +34.3             0         +9.5 (FF)     -           0    -
row, ideal-clock hold fix  row    5    sign-off      -454.2            -151,400  +6.8 (FF)     -           0    -
tile-signoff-7             tile   5    sign-off      +15.7             0         +5.9 (FF)     -           0    8,323
row-signoff-3              row    5    sign-off      +33.2             0         +6.0 (FF)     -           0    4,084 (own)
tile-signoff-8             tile   5    sign-off      +15.7             0         +5.9 (FF)     -           0    8,323
row-signoff-4              row    5    sign-off      +33.2             0         +6.0 (FF)     -           0    4,084 (own)
release-1.0 tile           tile   5    sign-off      +15.7             0         +5.9 (FF)     -           0    8,323
release-1.0 row            row    5    sign-off      +33.2             0         +6.0 (FF)     -           0    4,084 (own)
release-1.0 tile, release  tile   5    sign-off      +15.7             0         +5.9 (FF)     -           0    8,323
release-1.0 row, release   row    5    sign-off      +33.2             0         +6.0 (FF)     -           0    4,084 (own)
tile-signoff-9             tile   5    sign-off      +15.7             0         +5.9 (FF)     -           0    8,323
row-signoff-5              row    5    sign-off      +33.2             0         +6.0 (FF)     -           0    4,084 (own)
tile-signoff-10            tile   5    sign-off      +15.7             0         +5.9 (FF)     -           0    8,323
row-signoff-6              row    5    sign-off      +33.2             0         +6.0 (FF)     -           0    4,084 (own)
tile-signoff-11            tile   5    sign-off      +15.7             0         +5.9 (FF)     -           0    8,323
row-signoff-7              row    5    sign-off      +33.2             0         +6.0 (FF)     -           0    4,084 (own)
tile-eco-signoff-1         tile   5    sign-off      +16.3             0         +5.7 (FF)     -           0    8,329
row-eco-signoff-1          row    5    sign-off      +33.4             0         +6.0 (FF)     -           0    4,084 (own)
tile-signoff-12            tile   5    sign-off      +15.7             0         +5.9 (FF)     -           0    8,323
row-signoff-8              row    5    sign-off      +33.2             0         +6.0 (FF)     -           0    4,084 (own)
tile-eco-signoff-2         tile   5    sign-off      +17.3             0         +6.3 (FF)     -           0    8,329
row-eco-signoff-2          row    5    sign-off      +32.8             0         +5.4 (FF)     -           0    4,096 (own)
=========================  =====  ===  ============  ================  ========  ============  ==========  ===  ==============

Records:

- ``tile-edge-strips.rst``: why the tile's buffers are not held against their
  edges
- ``tile-buffer-depth.rst``: the choice of ``BUFFER_DEPTH``
- ``row-first-pass.rst``: the row's constraints, stage placement and clock
  tree, from -454 ps to -5.4 ps
- ``tile-signoff.rst``: the tile's whole sign-off runs
- ``row-closure.rst``: the row's port budgets, slew, clock trees and flat
  timing
- ``row-signoff.rst``: the row's whole sign-off runs
- ``bench-mutants.rst``: the bench against the sign-off's mutants
- ``ir-placements.rst``: the static drop of the eight tile placements from
  the sign-off analyses of both levels
- ``cell-growth.rst``: where the cells between synthesis and the routed
  layout come from, at both levels

Pictures: ``rtr_row.png`` (the routed row), ``rtr_tile.png`` (the routed
tile) and ``rtr_tile_units.png`` (the routed tile coloured by unit, made by
``make tile-unit-picture``; its legend is in ``cell-growth.rst``).

- ``ci-clean-build.rst``: the landing checks from an empty build folder,
  timed
- ``release-1.0.rst``: release 1.0, both levels from a clean checkout through
  whole sign-off runs and every project check, and the whole runs after it
  (tile-signoff-9 and row-signoff-5, tile-signoff-10 and row-signoff-6)
- ``bench-time.rst``: the bench's cycles and time, and how they were cut
- ``random-start.rst``: release 1.0's power-up from random states, its cause,
  and the random-start runs of release 1.1's bench
- ``tile-eco.rst``: release 1.1's ECO on the routed tile, and the whole runs
  of both ECO configurations (tile-eco-signoff-1, row-eco-signoff-1)
- ``ring-update-order.rst``: the row registers that an update commits, the
  test that shows the fault, and the ECO of both levels for it
- ``release-1.1.rst``: release 1.1 from a clean checkout, with whole runs of
  every configuration (tile-signoff-12, row-signoff-8, tile-eco-signoff-2,
  row-eco-signoff-2) and every project check
