Row: closing timing, slew and the clock trees
=============================================

The first routed row (row-final, ``row-first-pass.rst``) missed setup by
21.1 ps at SS on 34 input ports that go straight into tile pins, and hold by
19.6 ps in func mode and 62.3 ps in shift mode at FF. In the row such a path
starts at the row's mean clock arrival of about 590 ps and ends behind the
tile's own tree, so the 5% derates act on two long branches that share only
the root buffer. The tile's own run sees about half of that.

Port budgets of the tile
------------------------

Flit and valid inputs fed straight from row ports now have 40 ps more setup
budget in the tile, and every such input has a hold budget of -40 ps, so the
tile pads them itself. ``scan_in`` has -80 ps, since some chains start at a
row register on the ring tree. Credit returns keep their old setup budget: at
+40 ps the tile could not both meet it and pad a credit input for hold, and
missed hold by 2.9 ps at FF. With these budgets the routed row read +6.4 ps of
setup and +5.1 ps of hold in its first sign-off slack run.

Slew
----

Sign-off's timer then found slew misses that the router's own timer does not
see. An INVx2 driving sixteen inverters (45 fF) read 360 ps at SS against the
Liberty's 320 ps, where the router read 64 ps on the same parasitics. The
kit's tables end at max_capacitance, where a cell's output slew at SS is about
650 ps, so every repair now holds loads to 45% of it (``CAP_MARGIN`` 55), and
the tile repairs loads once more after global routing. The tile's outputs are
held to 150 ps, since an output buffer can sit 90 um inside the tile and the
row's repeaters follow its pin (420 ps in the row before). In the row, the
scan enable's port net crossed 1,100 um unbuffered, because the functional SDC
holds it constant and repair leaves such nets alone (1.5 ns); it now has a
trunk of repeaters from the port. Eleven ``ring_in_data`` ports and
``scan_clk`` reached logic without a port buffer after repair, and get one
back after global routing.

A first try repaired the row's slew after global routing with the tile's 20%
slew margin and no timing repair after it. It strung small buffers along the
express links and lost 225 ps on the longest segment, so the row repairs loads
there without the slew margin and then repairs setup and hold.

Clock trees
-----------

The SDCs now limit clock-path slew to 80 ps at every corner. The row's H-tree
forks read 102 ps at SS at the far ends of 260 um of wire. Double width and
spacing brought that to 77.8 ps in one build and not in the next (102.8 ps),
so the tree is now cut into segments of half a tile pitch: 33 BUFx24 in place
of 25, and 67.9 ps worst on any tree pin of the row at SS. The tile's trees
stay under 62 ps (``make clock-report``).

Flat timing showed that in shift mode the ring-to-core crossings inside the
tiles missed hold by up to 52 ps at FF: the row's two trees reach a tile's
``clk`` and ``ring_clk`` pins about 11 ps apart at SS, and their 5% derates
come on top of what the tile sees alone. Those D pins are not sampled in shift
mode, where scan_en holds every flop on SI, so the flat shift run takes them
out of the hold check (``sdc/rtr_row_shift_flat.sdc``); the scan shift
simulation checks that every flop takes its SI in that mode. The row's post
global-route step still lengthens the ring tree when the estimate shows it
early at the tiles' pins.

Results
-------

The final build of both levels, timed by the sign-off command's own
extraction and the tile's views (``--only slack,electrical``), and by the
project's scripts:

=============================================  ==========================
check                                          result
=============================================  ==========================
row setup / hold, worst of both modes          +21.0 ps / +9.5 ps
row slew, capacitance, port buffers            pass
clock-path slew, worst tree pin (row / tile)   67.9 ps / 61.6 ps at SS
flat timing, func SS setup                     -15.4 ps on 8 endpoints
flat timing, hold and shift mode               pass (worst +5.5 ps)
express segments flat, setup SS / hold FF      +24.7 ps / +42.8 ps
scan shift, 8 chains, 103,411 flops            pass, both domains alone
four-state reset, 169 control bits             pass
IR, eight placements at 1.25 x power           worst 1.35% of 3%
=============================================  ==========================

Flat timing still misses setup on u_tile_0's west mesh outputs to the row's
ports. Inside the tile an INVx1 drives those pins (94 ps at SS), which the
tile's Liberty view folds into its arcs without the derate on the tile's own
tree, so the row's sign-off passes them. The miss is listed in
``signoff/pending``; the fix is a tighter transition limit on the tile's
outputs. The long express segments take 529 ps outside the tile at SS, about
125 ps per 100 um against the 70 ps that the budgets assumed, and still meet.

After the second pass (``row-signoff.rst``) the same scripts read on the new
layouts: flat timing misses setup at SS by 5.7 ps on 16 of u_tile_7's east
outputs, with hold and shift mode met; the worst clock-path slew is 65.9 ps
in the row and 65.0 ps in the tile; the eight placements' worst total drop
is 1.02% of 3% (``u_tile_1``, VSS); the scan shift simulation passes; and the
four-state reset check sees every control bit known but fails on the
simulator's warning about the new assertion flag (``signoff/pending``).
