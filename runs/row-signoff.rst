Row: whole sign-off runs
========================

The first whole run of ``signoff/rtr_row.toml`` (row-signoff-1), on the
layout of ``row-closure.rst`` and with tile-signoff-5 as the tile's run, took
80 minutes, 60 of them in the DRC deck. It passed 23 checks, among them
slack, electrical, DRC, LVS, routing, the bench, coverage, power, levels and
the goals (``tile_throughput_share`` 1.00), and ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 257 s
           fail macros: 56 of 5000 macro inputs differ from the synthesised netlist: u_tile_6/scan_in[0], ...
   FAIL  crossings    1 of 3 items passed, 671 s
           fail unlisted/func: 5 crossings with no [[crossing]] entry: u_ring_master.ring_out_data[5] (ring_clk) to u_tile_1.scan_in[6] (clk)
           fail reset/rst_n: ... stage 1 of 2 (u_ring_reset_sync.meta) must feed one flip-flop of its own clock and nothing else
   FAIL  rtl          4 of 6 items passed, 725 s
   FAIL  gatesim      0 of 24 items passed, 792 s
           fail synth/test=ports: ... input_port.sv:277: Assertion failed ... route select not one-hot
   FAIL  ir           0 of 2 items passed, 978 s
           fail drop/VDD: 2.0441 % (at most 1.6), 14.3 mV at u_tile_5 (742.992, 49.822)
           fail drop/VSS: 2.1453 % (at most 1.6), 15 mV at u_tile_4 (612.768, 49.808)
   OPEN  mutants      1 of 2 items passed, 2705 s
   PASS  drc          3 of 3 items passed, 3608 s
   SIGNOFF FAIL rtr_row (not signed off): 23 passed; failed: gatesim, equiv, rtl, crossings, ir; open: mutants

Causes:

- Scan. The row's stitch put a band of ring-domain flops straight between two
  tiles' chains, which begin and end in the core domain, and left the reset
  synchronizers' first stages at a band's end. The stitch also rewires the
  tiles' ``scan_in`` pins, which a tile reads only while ``scan_en`` is 1, and
  the equivalence checks compare them as macro inputs.
- Gate-level simulation. The row's netlist starts from random states, and the
  tiles' RTL assertions fired before the first reset had reached them.
- IR drop. Between the two bump rows, current reaches the middle of the row
  only through M7 straps of 0.54 um. The whole row reads about 13 mV at its
  middle, standard cells in the channels as much as the tiles.
- Mutants. 22 of the 30 drawn were caught (73.3%, bar 85%).

The power is 131 mW at TT in the workload window, 13.6 mW for each tile and
22 mW for the row's own cells. The figures are recorded in ``runs/signoff.csv``.

Second pass
-----------

The fixes, in the commits that follow row-signoff-1:

- The stitch keeps each synchronizer's two stages together, puts a lockup
  latch at a band's end where it starts or ends in the ring domain, and lets a
  ring-only band before a tile join a neighbour's band or borrow a core flop,
  since a tile's ``scan_in`` pin takes no lockup from the ring domain. The
  equivalence checks hold the rewired tile ``scan_in`` pins at 0 with
  ``scan_en`` (``[[inserted]]``).
- The tiles' assertions start at the first reset (an RTL change under the
  freeze, for this failing check).
- Each M9 pad runs two of its straps on towards the next pad and the row's
  edge (``doc/specification.rst``, Power grid and IR drop).
- The tile's east and west mesh outputs get 30 ps more budget, for flat
  timing, and in shift mode the D pins of the tile's crossings carry no hold
  check, since ``scan_en`` keeps them from being sampled.

The tile was rebuilt and passed its sixth whole run (tile-signoff-6). The
row's second whole run (row-signoff-2) on that tile gave:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 142 s
           fail setup/func/SS: -0.008467 ns (at least 0), u_tile_3/west_express_out_flit[45] to u_west_express_out_3_stage.out_flit[45]$_DFF_P_/D; 1 of 10092 endpoints miss
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  crossings    3 of 3 items passed, 228 s
   PASS  rtl          6 of 6 items passed, 600 s
   PASS  gatesim      24 of 24 items passed, 620 s
   PASS  ir           2 of 2 items passed, 848 s
   OPEN  mutants      1 of 2 items passed, 2033 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2800 s
   SIGNOFF FAIL rtr_row (not signed off): 26 passed; failed: slack; open: mutants

=============================  =================  =================
figure                         row-signoff-1      row-signoff-2
=============================  =================  =================
setup, worst (ps)              +21.0              -8.5 (1 endpoint)
hold, worst (ps)               +9.5               +9.9
IR drop, VDD / VSS (%)         2.04 / 2.15        1.51 / 1.51
gate-level runs passed         0 of 24            24 of 24
crossings, equiv, rtl          fail               pass
power (mW, TT)                 131.4              133.0
=============================  =================  =================

That run was made from a second checkout whose open list did not yet name
the setup miss, so slack shows as failed rather than open; the lock comparison
does not apply there (N/A). The one setup miss is on the 414 um express segment from ``u_tile_3`` to the
west edge stage. Its worst endpoint moved by up to 20 ps between builds with
the same settings, and a larger setup margin in the row's repair after global
routing did not hold it; it is listed in ``signoff/pending``.
