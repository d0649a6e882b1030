Tile: whole sign-off runs
=========================

The first whole run of ``signoff/rtr_tile.toml`` (tile-signoff-1, at
``BUFFER_DEPTH`` 5) ended in SIGNOFF FAIL with 21 checks passed:

.. code-block:: text

   FAIL  slack        24 of 30 items passed
           fail hold/shift/SS: -0.12545 ns (at least 0), u_ring_node.update_toggle$_DFFE_PP_/QN to u_config_sync.u_update_sync.meta$_DFF_P_/D
           fail output_hold/shift/SS: -0.050112 ns (at least 0), u_ring_node.ring_out_data[33]$_DFF_P_/QN to ring_out_data[33]
   FAIL  exceptions   2 of 3 items passed
           fail reasons: 1 of 10 exceptions have no reason
   FAIL  bench        15 of 16 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

In shift mode both domains run on ``scan_clk``, and the ring tree arrived
about 170 ps ahead of the core tree, so the ring-to-core synchronizers and
the ring outputs missed hold. A chain of seven buffers at the ring clock pin
now brings the ring tree to the core tree's mean arrival (242 against
252 ps). The missing exception reason was added, and the bench's loop check
was corrected for five entries (``tile-buffer-depth.rst``).

On the final layout, a run of every check but bench, coverage and mutants
(tile-signoff-3) passed all 23 of them:

=============================  =================  =================
figure                         tile-signoff-1     tile-signoff-3
=============================  =================  =================
setup, func SS / TT / FF (ps)  +40 / +155 / +185  +27 / +149 / +185
hold, func SS / TT / FF (ps)   +16 / +12 / +6     +18 / +13 / +7
hold, shift SS (ps)            -125               +18
clock skew / port skew (ps)    191 / 174          42 / 15
IR drop (% of supply)          0.21               0.23
power (mW, TT)                 13.6               13.6
placed cells                   48,950             49,017
router violations              0                  0
=============================  =================  =================

About 8,400 hold buffers, most of them on scan data pins at the fast corner,
take the tile from 74% utilization at placement to 83% at the end. It still
routes without a violation.

The next whole run on that final layout, with the strengthened bench and
``--record`` (tile-signoff-4), gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 2058 s
   PASS  power        4 of 4 items passed, 2172 s
   PASS  ir           2 of 2 items passed, 2253 s
   SIGNOFF PASS rtr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +27.4 ps at SS, hold +7.3 ps at FF in both modes, mutants
86.7% of the drawn 30 and 95% of the 20 in control logic, coverage 100% of
lines and 99.4% of branches, IR drop 0.23%, 13.6 mW, 49,017 placed cells at
82.7% utilization, 0 DRC markers and 0 router violations. ``runs/signoff.csv``
holds the recorded figures and is written by ``signoff run --record``.

For the row, the tile's port-fed inputs, its outputs and its loads changed
(``row-closure.rst``), and the RTL was frozen with the ring frame type in the
package. On that layout the fifth whole run, with ``--record``
(tile-signoff-5), again gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 585 s
   PASS  electrical   13 of 13 items passed, 573 s
   PASS  mutants      2 of 2 items passed, 2876 s
   PASS  ir           2 of 2 items passed, 2992 s
   SIGNOFF PASS rtr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================  =================  =================
figure                         tile-signoff-4     tile-signoff-5
=============================  =================  =================
setup, worst (ps)              +27.4              +30.1
hold, worst (ps)               +7.3               +4.9
mutants, all / control         86.7% / 95%        86.7% / 90%
coverage, lines / branches     100% / 99.4%       100% / 99.4%
IR drop (% of supply)          0.23               0.22
power (mW, TT)                 13.6               13.6
synthesized / placed cells     35,977 / 49,017    36,020 / 50,658
utilization                    82.7%              83.6%
=============================  =================  =================

The mutant draw is the command's own and changes with the RTL; the one
control mutant more that survives is listed with the others in the run's
report. The deck ran on 36 of the die's 117 windows, as the command draws
them, with no marker outside the rules that stock blocks break too.

The RTL change for the row's gate-level runs, the second pass of the scan
stitch and the tile's new output budgets made a new tile, whose sixth whole
run (tile-signoff-6) passed with 25 checks: setup +22.7 ps, hold +5.9 ps,
mutants 86.7% and 90%, coverage 100% of lines and 99.5% of branches, IR drop
0.20%, 13.7 mW, 36,045 synthesized and 50,883 placed cells. The run was made
from a second checkout of the same commits, where the lock comparison does not
apply (N/A); the landing checks run it in the main checkout.

The third pass gave the tile larger output budgets (520 ps on express
outputs, 730 ps on east and west mesh outputs) and the plain ``always``
block for its assertion flag. tile-signoff-7 passed on that tile, but its
bench was being changed in the checkout while it ran. tile-signoff-8 repeats
it on the committed bench:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 423 s
   PASS  drc          3 of 3 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  gatesim      24 of 24 items passed, 2197 s
   PASS  ir           2 of 2 items passed, 2731 s
   SIGNOFF PASS rtr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================  =================  =================
figure                         tile-signoff-6     tile-signoff-8
=============================  =================  =================
setup, worst (ps)              +22.7              +15.7
hold, worst (ps)               +5.9               +5.9
mutants, all / control         86.7% / 90%        86.7% / 90%
coverage, lines / branches     100% / 99.5%       100% / 99.5%
IR drop (% of supply)          0.20               0.24
power (mW, TT)                 13.7               13.8
synthesized / placed cells     36,045 / 50,883    35,878 / 50,198
utilization                    -                  83.8%
=============================  =================  =================

tile-signoff-7, on the same layout, read the same slack and power, and
caught 27 of its 30 drawn mutants against the uncommitted bench. Each run
took about an hour.
