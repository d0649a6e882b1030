Bench against mutants
=====================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The row's draw (all RTL
below ``rtr_row``) was run with ``--only bench,coverage,mutants``.

=====================================  ===============  =============  ========
bench                                  all (bar 26/30)  control (14)   coverage
=====================================  ===============  =============  ========
first bench, BUFFER_DEPTH 5            19 of 30         19 of 20       pass
with output-hold, falling-edge,        23 of 30         19 of 20       100% lines,
per-tile Valiant, credit probes and                                    99.5% branches
wide coordinates
=====================================  ===============  =============  ========

The checks added for the second line each came from a survivor: flit outputs
must hold between flits, no output may move on a falling edge of
``scan_clk`` in test mode, every tile must turn most of its cluster's class 0
packets Valiant in Valiant mode and draw varied intermediates, the adaptive
choice is probed with credits that the bench withholds (including the row
penalty), and the ports run uses coordinates that set every bit. Each was seen
to fail on a faulted copy of the RTL built outside the checkout.

Of the seven survivors left, six cannot be seen at the row's ports by a check
taken from the specification, and one shows on about one draw in 64. They are
listed in ``signoff/pending``. The tile's own draw in ``tile-signoff-1`` caught 25
of 30 and 19 of 20 with the first bench.

A later look at those survivors from the specification found checks for
three of them. In the modes run, adaptive heads must turn toward the tile
below when its output holds two class 1 entries, and heads that wait for a
VC must be routed from the tile's new position after an update moves the
row. These catch a class 1 credit-count bit and a mode compare of a Valiant
candidate. A flit output may change only once with valid low during a core
reset, or three times on an express output. That check catches an
always-enabled clock gate on an output register. Each was seen to fail on
the mutated netlist of the sign-off's draw. The row's draw went from 22 to 25
of 30 (row-signoff-4). The five survivors left need 4.2 million flits on one
output, or a packet that the interface forbids, or differ only in unreset
state. They are listed in ``signoff/pending``.

Survivors of row-signoff-4
--------------------------

We read the five survivors of row-signoff-4 again against the interface (the
ports, the ring and status registers and the resets), looking for an outcome
that legal traffic, a ring access or a reset can show within the bench's
time. None of them has one, so no check was added and the bench is
unchanged. The row's draw, run again on it, gives the same result:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1331 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 8 (all): rtl/status_counters.sv:74: u_tile_4.u_status_counters.flits_snapshot[86] stuck at 0 (Yosys's $dff, pin Q, bit 22 of 32)
           note: survivor 13 (all): rtl/config_sync.sv:88: '!core_rst' inverted, in the logic of u_tile_1.u_config_sync.reload_toggle

===  ===========================================  ==========================================
no.  mutant                                       why it survives
===  ===========================================  ==========================================
8    bit 22 of ``u_tile_4``'s snapshot of flits   needs 4,194,304 flits on one output
     sent on its east output, stuck at 0          after a core reset
12   class 1 VA arbiter of ``u_tile_0``'s local   no legal packet requests that output VC
     output, one masked request stuck at 1
13   ``u_tile_1``'s reload request toggle         differs only in the start value of four
     inverted                                     unreset flops
24   mode compare of ``u_tile_2``'s north input   no legal packet reaches it
     Valiant candidate, inverted
30   ``u_tile_2``'s south input candidate valid   no legal packet reaches it
     bit, inverted
===  ===========================================  ==========================================

Mutant 8. No status op and no ring register preloads a counter. The live
counters start at 0 at the end of every core reset, and a core reset in the
middle of counting starts them again from 0. The snapshot register can
therefore hold bit 22 only after 2^22 flits on that output since the last
core reset, which at one flit per cycle is 4.0 ms of ``clk``. The workload
run simulates about 2,000 cycles per second, so this would take some 35
minutes against the 42 s that the mutant check gives each run. Before the
first snapshot after power-up the register is undefined, and no check can
read it then.

Mutant 13. The inverted toggle is high in reset and low after it instead of
the reverse. The ring side answers either change with an update, and its
synchronizer and edge detector have no reset, so a few ``ring_clk`` edges
after power-up each flop of that path holds the inverse of its value in the
original. The detector compares two of them and sees every later request at
the same edge. The two designs differ only in whether the first core reset
after power-up sends one request or two, which the interface leaves open,
and each answer copies the same committed set. A core or ring reset in any
cycle of the reload transfer cannot tell them apart, so the reset runs need
no check for it either.

Mutants 12, 24 and 30 sit in logic that every tile carries and no legal
packet uses. Every packet on a north or south input has left its source row,
so RC never offers it a Valiant path, and a class 1 head becomes class 2 at
its intermediate, so it never requests the local output. These parts are
described in the specification under *Known redundancies*, with 805 cells of
the tile's synthesized netlist counted as a lower bound, and they are kept.

=================================  ==================  ======================
run                                all (bar 26 of 30)  control (bar 14 of 20)
=================================  ==================  ======================
row-signoff-4, whole run           25, 1 equivalent    20
``--only mutants``, same bench     25, 1 equivalent    20
=================================  ==================  ======================

The check stays open in ``signoff/pending`` at 25 of 30. The bench's own
runs were not repeated, because no bench file changed. The cell counts rest
on the synthesized netlist alone, and no synthesis was run with the
redundant logic removed.

After release 1.0
-----------------

Release 1.0 drew the same mutants at both levels and caught the same ones:
the tile 26 of 30 and 18 of 20, the row 25 of 30 (one more proved
equivalent) and 20 of 20.

The tile's control survivor 93 (``rtl/rr_arbiter.sv:36``, ``|grant`` stuck
at 0 in ``u_vc_allocator.g_output_vc[15].u_arbiter``) left that arbiter in
fixed priority. The round-robin bound of the interface covers VC allocation
too, so the backpressure run now makes three inputs of ``u_tile_3`` and of
``u_tile_0`` compete for output VC 15 (class 0 at the west express output)
and checks the order of their heads. It catches mutant 93. Control survivor
109 (``|grant`` stuck at 1) only clears the priority in a cycle in which
nothing is granted, and so never breaks the bound: no port check can see it.

Checking the status answers in the background (the bench's second time cut,
79,637 cycles against 91,953) lost the row's mutant 6, tile 5's
always-clocked south flit register, which the core reset checks had caught.
That change was taken out again at first.

==============================================  ==================  ======================
run (``--only design,bench,coverage,mutants``)  all (bar 26 of 30)  control (bar 14 of 20)
==============================================  ==================  ======================
tile, release 1.0 bench (whole run)             26                  18
tile, with the VC allocation check              26                  19
row, with the background status checks          24, 1 equivalent    20
row, with the VC allocation check               25, 1 equivalent    20
==============================================  ==================  ======================

Both runs with the VC allocation check are on the bench of commit
``0ad80bd`` and later (the release bench with the VC allocation order and the
ring reset's status state check), on the machine while other runs used it.
The README gives release 1.0's figures.

Third time cut
--------------

The background status checks came back with the cause of mutant 6 traced
(``runs/bench-time.rst``). A flit register that loads in every cycle differs
from the real one only across a core reset, and only when its output was
granted in both cycles before the reset reaches the tiles. The release bench
met that once, by chance, in the last core reset of ``sweep_core``. The
``core_reset`` run now ends with a core reset while every south output is
kept granted, and catches it there. The cut also lost control mutant 91 of
the row's draw (bit 25 of ``u_tile_1``'s live flit counter for its west
output inverted, so it flips in every cycle), which a snapshot shows only at
one parity. ``test_mode`` now ends with two snapshots of opposite parity, and
catches it. Each was seen to fail on a faulted copy of the RTL.

======================================  ==================  ======================
run                                     all (bar 26 of 30)  control (bar 14 of 20)
======================================  ==================  ======================
tile, background checks, ``--only``     26                  19
row, background checks, ``--only``      25, 1 equivalent    19 (91 survives)
tile-signoff-9, with the parity check   26                  19
row-signoff-5, with the parity check    25, 1 equivalent    20
======================================  ==================  ======================

The draws are the same as release 1.0's, although ``rtl/rr_arbiter.sv``
gained its assertion, and every mutant that release 1.0 caught is caught
again. Mutants run without assertions, so the assertion itself catches none
of them.


Fourth time cut
---------------

The round-robin checker moved into a module of its own (``rr_bound``), which
``vc_allocator`` now instantiates on every output VC, and the bench lost 918
cycles in ``ring``, ``sweep_ring``, ``core_reset`` and ``modes``
(``runs/bench-time.rst``). Each step had a ``--only coverage,mutants`` run of
both levels from the same checkout, two at a time with 4 or 6 threads each.

====================================================  ==================  ======================
run                                                   all (bar 26 of 30)  control (bar 14 of 20)
====================================================  ==================  ======================
tile, VC allocation assertion (``7cba29a``)           26                  19
row, VC allocation assertion (``7cba29a``)            25, 1 equivalent    20
tile, with the fourth cut (``142eddc``)               26                  19
row, with the fourth cut (``142eddc``)                25, 1 equivalent    20
====================================================  ==================  ======================

All four runs drew the same mutants as tile-signoff-9 and row-signoff-5, and
every mutant got the same verdict (``mutants.csv`` compared by number, draw
and verdict). Coverage passed in all four.

Fifth time cut
--------------

Status reads on an empty row now run ``clk`` at a third of its rate
(``runs/bench-time.rst``). Both levels had a
``--only design,bench,gatesim,coverage,mutants`` run of commit ``6472157``
side by side, with 6 threads each.

======================================  ==================  ======================
run                                     all (bar 26 of 30)  control (bar 14 of 20)
======================================  ==================  ======================
tile, slow status reads (``6472157``)   26                  19
row, slow status reads (``6472157``)    25, 1 equivalent    20
tile-signoff-11 (``e42d89a``)           26                  19
row-signoff-7 (``e42d89a``)             25, 1 equivalent    20
======================================  ==================  ======================

All four runs drew the same mutants as tile-signoff-10 and row-signoff-6, and
every mutant got the same verdict (``mutants.csv`` compared by number, draw,
change and verdict). Bench, gate-level runs and coverage passed at both
levels.
