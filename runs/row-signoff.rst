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

Third pass
----------

The express miss came from the tile's side as much as the row's. The tile's
west express outputs had 85 to 99 ps to spare against their 400 ps budget,
because their output registers sit well inside the tile behind a weak scan
flop (140 ps from clock to QN at SS), so repair left them alone. On the row's
side the repeaters on the 414 um segment took 430 to 470 ps at SS. The
tile's express outputs now take 520 ps outside, which made the tile's repair
shorten them, and its east and west mesh outputs 730 ps, for flat timing's
edge outputs (``doc/specification.rst``, Tile ports).

Flat timing then read the row's edge express stages up to 26.9 ps short of
hold at FF. The row's own view put them at +1.9 ps, since their clock comes
through delay buffers matched to the tiles' trees at SS, which run ahead of
those trees at FF. A larger hold budget in the SDC only moved the miss from
the west stages to the east ones, since flat timing reads the same budget.
The row's hold repair after global routing now adds 40 ps on the ports that
the edge registers drive and then reads the SDC again. A first version of
that step read the SDC without marking the tree as built, so every port
budget counted from an ideal clock, hold repair padded every input, and
setup fell to -454 ps; the fix is in the same script.

The assertion flag of four RTL modules is now written from a plain
``always`` block, for the four-state reset check (an RTL change under the
freeze, for that failing check).

row-signoff-3 ran on the new layouts while the bench was being changed in
the checkout, so its mutant figure stands for no single commit:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 719 s
   PASS  gatesim      24 of 24 items passed, 763 s
   PASS  ir           2 of 2 items passed, 926 s
   OPEN  mutants      1 of 2 items passed, 3363 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4230 s
   SIGNOFF OPEN rtr_row (not signed off): 28 passed; open: mutants

row-signoff-4 repeats it on the committed bench, whose new check of the
flit outputs across a core reset catches one mutant more:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 173 s
   PASS  gatesim      24 of 24 items passed, 614 s
   PASS  ir           2 of 2 items passed, 880 s
   OPEN  mutants      1 of 2 items passed, 1617 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2587 s
   SIGNOFF OPEN rtr_row (not signed off): 28 passed; open: mutants

=============================  =================  =================  =================
figure                         row-signoff-2      row-signoff-3      row-signoff-4
=============================  =================  =================  =================
setup, worst (ps)              -8.5 (1 endpoint)  +33.2              +33.2
hold, worst (ps)               +9.9               +6.0               +6.0
IR drop, worst (%)             1.51               1.52               1.52
mutants, all / control         73.3% / 100%       80.0% / 100%       83.3% / 100%
power (mW, TT)                 133.0              133.3              133.3
own cell area (um2)            4,304              4,084              4,084
=============================  =================  =================  =================

The DRC deck took 70 minutes of row-signoff-3's 71, and 43 of
row-signoff-4's 59, and found no marker outside the rules that stock blocks
break too. The bench's twelve runs took 41.6 s in row-signoff-4, over the 40
s that the command asks for, on a loaded machine (36.4 s earlier in the
day). Flat timing of these layouts (``make flat-timing``) meets setup by
16.5 ps at SS and hold by 6.9 ps at FF in both modes. The five mutants that
survive are listed with their reasons in ``signoff/pending``: no legal
stimulus that the specification allows reaches them in the bench's time.

Both levels were then built again from a second checkout of commit
``cfb4b44`` into an empty build folder at 8 threads. The routed DEFs and
final netlists of the tile and the row came out the same as the signed
ones, apart from their folder paths. The row's stages up to the clock tree
had been built at 6 threads in the first build.
