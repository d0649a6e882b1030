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
