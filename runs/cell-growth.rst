Cell growth from synthesis to the routed layout
===============================================

The tile grows from 35,878 synthesized cells to 50,198 placed, and its cell
area from 6,189 um² (62% of the 9,980 um² core) to 8,323 um² (83%). The top's
own cells grow from 5,394 to 37,990, and their area from 889 to 4,084 um².
The plan put the tile at 41,000 and the top at 16,000 as placed, and the row
at about 344,000. As built the row has 8 x 50,198 + 37,990 = 439,574 cells.

The figures come from the layouts of tile-signoff-8 and row-signoff-4, counted
by ``make cell-growth`` from the database of every stage (``1_synth`` to
``6_final``). A cell is sorted by the name that the flow gave it (``hold*``,
``rebuffer*``, ``input*``, ``clkbuf_*``, ``TAP_*`` and so on) or, for a cell
that kept its name from synthesis, by its master. No cell of either level is
left unsorted. Taps, end caps, fill, decap and the row's eight tiles are not
counted, as at sign-off. The routed stage (``5_route``) and the final one are
the same, so one column shows both.

Tile
----

===============================  ======  =========  ======  ======  ======  ==========  ==========
kind                             synth   floorplan  place   tree    routed  area synth  area final
===============================  ======  =========  ======  ======  ======  ==========  ==========
hold buffers                     0       35         0       8,387   9,393   0           735.7
port buffers                     0       0          1,053   1,005   1,005   0           80.8
placement and setup buffers      0       87         2,907   2,983   3,082   0           239.4
slew, load and length buffers    0       0          7       5       10      0           0.9
logic rebuilt by setup repair    0       0          0       255     343     0           35.9
clock tree                       0       0          0       937     937     0           145.2
scan lockups and buffers         0       0          12      12      12      0           1.5
flops                            12,606  12,606     12,606  12,606  12,606  3,679.1     4,602.7
clock gates                      140     140        140     140     140     36.7        36.7
tie cells                        2       53         45      45      45      0.1         2.0
logic from synthesis             23,130  23,121     22,968  22,691  22,625  2,473.1     2,442.0
placed cells                     35,878  36,042     39,738  49,066  50,198  6,189.1     8,322.9
taps and end caps (not counted)  0       1,256      1,256   1,256   1,256   0           36.6
fill and decap (not counted)     0       0          0       0       27,155  0           1,620.9
===============================  ======  =========  ======  ======  ======  ==========  ==========

Areas are in um². Two changes make most of the growth:

- Hold buffers are two thirds of the added cells (9,393) and a third of the
  added area. Repair after the clock tree found hold short at almost every
  register and stopped at its buffer limit with 8,387 in, and repair after
  global routing added 1,038 more, ending at +10.0 ps. Tracing each buffer to
  the pins that it feeds, 6,709 pad only scan inputs (SI). Each flop's SI is
  stitched straight from the output of its neighbour in the chain, and the
  kit's scan flop checks SI for hold whatever SE is, so the repair holds every
  SI to ``HOLD_SLACK_MARGIN`` (10 ps) over the 8 ps uncertainty at the fast
  corner, in functional mode too. Another 1,673 pad the mesh, north, south and
  local inputs, which have -40 ps hold budgets. The rest lie on express links
  (295), other data paths (618) and outputs (98).
- The scan swap adds no cells, but it turns every DFFHQN into an SDFH at
  the floorplan, and the flops' area grows from 3,679 to 4,601 um². That is
  43% of the added area.

The other added cells are smaller. Timing-driven placement buffered for slew,
load and fanout (2,820 ``rebuffer*`` cells), and every port has a buffer
(1,005). Load repair with ``CAP_MARGIN`` 55, which holds loads to 45% of
``max_capacitance``, mostly sized cells up and added only 10 buffers. The
clock tree has 929 buffers and the ring clock eight delay buffers. Repair
rebuilt 343 cells of logic and took out 505 of synthesis's cells. The scan
chains need four lockup latches and eight ``scan_out`` buffers.

Row
---

===============================  =====  =========  ======  ======  ======  ==========  ==========
kind                             synth  floorplan  place   tree    routed  area synth  area final
===============================  =====  =========  ======  ======  ======  ==========  ==========
hold buffers                     0      0          7       1,646   7,591   0           613.7
port buffers                     0      0          5,235   5,235   5,247   0           368.3
placement and setup buffers      0      0          10,799  10,430  9,896   0           1,043.6
slew, load and length buffers    0      0          955     918     9,419   0           894.3
logic rebuilt by setup repair    0      0          23      29      36      0           3.2
clock tree                       0      0          0       269     273     0           53.7
scan lockups and buffers         0      0          153     153     151     0           21.6
flops                            2,563  2,563      2,563   2,563   2,563   747.4       936.5
clock gates                      2      2          2       2       2       0.5         0.5
tie cells                        2      34         26      26      26      0.1         1.1
logic from synthesis             2,827  2,827      2,796   2,793   2,786   141.3       147.4
placed cells                     5,394  5,426      22,559  24,064  37,990  889.3       4,084.0
taps and end caps (not counted)  0      7,078      7,078   7,078   7,078   0           206.4
fill and decap (not counted)     0      0          0       0       70,814  0           12,484.9
===============================  =====  =========  ======  ======  ======  ==========  ==========

The top's own logic is small, and its wires are long. Most of the growth is
the express repeaters. Of the buffers that placement, load repair and port
buffering added, 18,665 lie on the express links, about half of the row's
own cells. Timing-driven placement put in 11,302 ``rebuffer*`` cells, most of
them on the express segments of 140 and 414 um, and load repair after global
routing added 9,650 more in 8,108 nets, with loads held to 45% of
``max_capacitance`` (``CAP_MARGIN`` 55) as at the tile.

The 7,591 hold buffers come from two places. 3,794 lie on the express links,
1,857 of them between the row's express inputs and their edge stages and
1,160 at the express outputs, which the repair after global routing holds to
-50 ps instead of the SDC's -10 ps. Another 3,641 pad the north, south and
local outputs (1,667 on ``local_out_flit``). Those ports have a hold budget
of 0 ps at the row, while the tile checks its outputs against -25 ps, so the
top pads the difference and ``HOLD_SLACK_MARGIN`` on top of it.

Every row port has a buffer (5,247), and scan adds 12 lockup latches and a
``scan_en`` tree of 139 buffers. The flops grow by 187 um² in the scan swap.

Totals
------

==========  ============  =================  ==============  ============
level       estimate      synthesized        placed          cells limit
==========  ============  =================  ==============  ============
tile        41,000        35,878             50,198          82,000
top         16,000        5,394              37,990          32,000
row         344,000       292,418            439,574         -
==========  ============  =================  ==============  ============

The limits are checked at synthesis on cells other than buffers and ties, and
both levels pass (35,868 and 5,384 cells in tile-signoff-8 and row-signoff-4).
The top's placed count is above its limit. We leave area and power as they
are here, because each of these parts holds timing that sign-off passes.
Their recovery (scan hold padding, the top's output hold budgets, and the
express repeaters) is a later change and will not trade away timing.

The output was made with::

    make cell-growth

It reads ``build/flow/tile`` and ``build/flow/row``, and took 31 to 40 s
with two threads, or 25 s where the listings of an earlier run still match
the databases. With ``4_cts.odb`` of the tile removed it stopped with
``missing stage .../4_cts.odb``. With 1,500 cells of an unknown name added
to the final stage's listing it failed at 2.9% of the stage's cells.

What a buffer serves is read from the database's nets. A buffer on an express
link is one whose tree reaches a pin or stage with ``express`` in its name.
``rebuffer*`` cells are counted together, whether placement or setup repair
put them in, and only the stage columns tell them apart. Power was not
measured for this record.

Placement by unit
-----------------

.. image:: rtr_tile_units.png

``runs/rtr_tile_units.png`` shows the routed tile's cells coloured by unit
(``make tile-unit-picture``). A logic cell takes the unit of the registers
that it feeds. The buffers added by the flow are grey, and taps and fill are
hidden. Each input port is labelled at the centre of its cells. An output
port's logic spreads over the middle of the tile, so it is not labelled.

The input ports' buffer entries fill most of the tile, each port drawn
towards its own edge (the local port to the south). The crossbar lies in two
blocks in the lower half with the output ports' registers around it, the
allocators sit left of the centre, and the ring node and status counters lie
along the north edge with their pins.

=======  ====================================================
colour   unit
=======  ====================================================
green    input ports (``g_input[0]`` to ``g_input[6]``)
yellow   output ports (``g_output[0]`` to ``g_output[6]``)
cyan     crossbar (``u_crossbar``)
magenta  VC allocator (``u_vc_allocator``)
red      switch allocator (``u_switch_allocator``)
blue     ring node, configuration and status counters
grey     buffers added by the flow
=======  ====================================================

Port labels follow the package: N, S, E and W for the mesh ports, EX and WX
for the express ports and L for the local port.
