Release 1.1: the ECO on the routed tile
=======================================

Release 1.1 changes one rule of the reset (``runs/random-start.rst``): a ring
reset that the core sees while its start-up wait is still running clears the
shadow copy and its valid bit. In RTL that is ``drop_copy`` in
``config_sync``, ``ring_reset_sync && startup_wait``, added to the reset
condition of ``shadow`` and ``shadow_valid`` (``eco/patches/rtl.patch``). The
change was made on release 1.0's routed tile rather than by a new layout, so
that the rest of the tile keeps its placement, clock tree and timing. The
same stage now also moves the row registers' inputs to the update frame
(``runs/ring-update-order.rst``), and the figures below are those of the
reset change alone.

The ECO stage (``eco/tile_eco.tcl``, ``make eco-tile``) runs in the flow's
environment as the variant ``eco`` of the tile, on a copy of release 1.0's
``6_final.odb``. It builds the patch from the registers alone, since their
names are the only ones that synthesis keeps:

- ``wait_count == 64`` from the seven ``wait_count`` flops (an AND5, an
  inverter and an AND3),
- ``keep_copy = !ring_reset_sync || wait_done``, one OR2 for each quarter of
  the cleared registers, placed at their centre,
- an AND2 at the D pin of each of the 63 ``shadow`` flops and of
  ``shadow_valid``, between the release 1.0 next-state logic and the pin.

Fillers are taken out, every release 1.0 cell is locked, and only the new
gates are legalized, with two free sites on each side. The nets whose pins
changed lose their wires and are routed again by incremental global routing
and detailed routing; fillers then go back and the flow's own final report
and GDS merge give ``6_final.*`` of the variant. The stage takes about 30 s
on 8 threads.

Result
------

=============================  =====================================================
figure                         value
=============================  =====================================================
cells added                    71 (64 AND2, 4 OR2, AND5, AND3, inverter)
cells removed, resized, moved  0, 0, 0
nets laid again                156: 143 whose pins changed, 13 neighbours
router violations              16 after the first pass, 0 after the sixth
=============================  =====================================================

The 13 neighbours are nets that the detailed router ripped up while it
cleared the spacing faults of its first pass around the new gates. One of
them is a leaf net of the ``clk`` tree. Padding the new gates changed how
many:

=======================  ===========  ================  ===========  ================
padding (sites a side)   first pass   nets laid again   clock nets   max displacement
=======================  ===========  ================  ===========  ================
0                        26           162               2            3.1 um
1                        13           158               2            3.3 um
2                        16           156               1            6.2 um
=======================  ===========  ================  ===========  ================

Padding 2 was kept, for the clock trunk ``clknet_0_ring_clk`` that the other
two rerouted.

The stage repeats exactly. A clean landing build of commit ``a28685f``, in a
new build folder, gave the same ECO'd DEF, header line aside, as the build
of this record, and release 1.0's DEFs of both levels as well.

The sign-off's ``frozen`` check of ``eco/rtr_tile.toml`` (start: release 1.0's
``6_final.def``) found no change of ports, pins, pin order, outline,
placement or clock tree. ``equiv`` proved the ECO'd netlist equal to the
patched RTL synthesized again, and ``rtl`` to the patched RTL. The project's
own equivalence run (``make eco-equiv-tile``) gave EQUIVALENT in 23 s, and
release 1.0's netlist against the patched RTL gave no proof (exit 2, 4,712
differing points) in 844 s, as it must.

The row
-------

The row's own logic does not change. Its synthesis from the patched sources,
with the ECO'd tile's view, differs from release 1.0's only by the order of
the inputs of two commutative gates, and ``make eco-equiv-row`` gave
EQUIVALENT in 11 s. Its routed database is release 1.0's, copied, with the
ECO'd tile merged into its GDS. The ECO'd tile's LEF equals release 1.0's.
Its Liberty views differ by the ECO's few picoseconds, mostly in the slew
indices of the input pins.

Flat timing (``make flat-timing`` on the ECO'd layouts) met both modes at SS
and FF with setup +11.8 ps and hold +6.9 ps, against +16.5 ps and +6.9 ps on
release 1.0. The worst setup path moved from a north input into a tile to an
east express output of the row's own express stage. The port budgets count
from the register that ``at_mean_arrival`` finds nearest the mean clock
arrival, and the ECO moved that mean enough to pick another register
(``u_tile_6/...g_entry[3].u_entry.q[33]`` before,
``u_tile_3/...g_entry[2].u_entry.q[44]`` after), whose clock path shares a
different part of the tree with the express stages. Its own arrival differs
by under 1 ps.

Whole sign-off runs
-------------------

``signoff run eco/rtr_tile.toml --record`` (tile-eco-signoff-1, 41 min on
8 threads) ended in SIGNOFF PASS with 28 checks passed. Against release 1.0's
tile (tile-signoff-11):

=====================  =====================  =====================
figure                 release 1.0            ECO'd tile
=====================  =====================  =====================
setup slack, SS        +15.7 ps               +16.3 ps
hold slack, FF         +5.9 ps (shift)        +5.7 ps (shift)
cell area              8,323 um2              8,329.1 um2
placed cells           50,198                 50,269
power at workload      13.70 mW               13.70 mW
IR drop                0.23%                  0.23%
mutants                26 of 30, 19 of 20     26 of 30, 19 of 20
coverage               100% lines,            100% lines,
                       99.5% branches         100% branches
bench                  29.3 s                 23.6 s
=====================  =====================  =====================

``signoff run eco/rtr_row.toml --record`` (row-eco-signoff-1, 54 min) ended
in SIGNOFF OPEN with 29 checks passed and only the mutant score open, at 25 of
30 with one more proved equivalent. The draw and the five survivors are
release 1.0's (``runs/bench-mutants.rst``). Setup +33.4 ps (release 1.0
+33.2 ps), hold +6.0 ps, 131.78 mW and 1.51% of IR drop, as in row-signoff-7.
The row's ``levels`` check read tile-eco-signoff-1, and ``frozen`` found the
row's netlist, logic and clock tree unchanged from release 1.0's.

The project's checks on the ECO'd layouts:

==========================================  ==========================================
check                                       result
==========================================  ==========================================
``make flat-timing``                        setup +11.8 ps (SS), hold +6.9 ps (FF)
``make clock-report``                       PASS
``make scan-shift`` (ECO'd netlists)        SCAN PASS
``make eco-four-state-reset``               FOUR STATE PASS
``make eco-random-start``                   72 of 72 starts pass
``make eco-equiv-tile``, ``eco-equiv-row``  EQUIVALENT, EQUIVALENT
``make ir-placements`` (ECO runs)           worst 2.18% (u_tile_4, VSS), as release 1.0
``make handoff``                            release 1.1's views built and checked
``make release-1.0-check``                  6 files equal release 1.0's
==========================================  ==========================================

The bench of the ECO's configuration is release 1.0's with the patches in
``eco/patches/`` (``runs/random-start.rst``), and ten of its twelve runs
start from random flop states. The gate-level runs passed on the
resynthesized netlist and on the ECO'd one, from three random starts and from
all ones.
