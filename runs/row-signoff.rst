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

Causes, each listed in ``signoff/pending`` with its planned fix:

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
