Row: IR drop of the eight tile placements from the sign-off runs
================================================================

``make ir-placements`` used to run the router's own drop analysis on both
layouts and read the worst placement at 1.03% of the 3% limit. The row's
sign-off run (row-signoff-4) reads 1.52% at the tiles' pins at measured power
alone, so the router's figure could not carry the deliverable. The check now
reads the sign-off runs' own voltage files, and the router's analysis is kept
as ``make ir-placements-router`` for comparison.

How the check reads the files
-----------------------------

Each row of a sign-off voltage file is one supply terminal of one instance.
There are no rows for bare grid nodes, so the grid under a tile's outline can
only be seen in the current files, which give no voltages. Every tile instance
has exactly one row per rail, for example::

   u_tile_0,VDD,M1,92.8320,49.8220,0.690346
   u_tile_0,VSS,M1,92.6400,49.8080,0.009771

The point (92.832, 49.822) is the tile's origin (34.560, 6.480) plus the centre
of its 22 M5 VDD straps in the abstract. The row's analysis joins that node to
the middle of each M5 pin strap and draws the whole tile's current there, so
its voltage is the lowest VDD (and highest VSS) on the tile's pins. The tile's
own run feeds its 22 pin straps per rail at the ideal supply, so the tile's
worst cell sees the terminal's drop plus the tile's own worst drop. We take
the worst line of each tile file for the second term.

Both runs are at the measured workload power. Static drop is linear in the
current, so both terms are multiplied by 1.25 and added per placement and rail.
The supply is the ``nom_voltage`` of the tile's TT view (0.7 V), and the check
stops if the solver logs of either run name another. VSS drop is the rise
above 0 V.

Result
------

Inputs are row-signoff-4 (``rtr_row``, verdict OPEN, ir check pass at
1.5244%) and tile-signoff-8 (``rtr_tile``, verdict PASS, ir check pass at
0.2357%). The table names both runs with their files' dates and checksums::

   row run:  rtr_row, verdict OPEN, ir check pass at 1.5244%
     VDD.voltage.csv 2026-12-24 18:28 UTC sha256 3f0a1e99b98aa900
     VSS.voltage.csv 2026-12-24 18:30 UTC sha256 c888196d0d394ab7
   tile run: rtr_tile, verdict PASS, ir check pass at 0.2357%
     VDD.voltage.csv 2026-12-24 18:12 UTC sha256 443c3b06447aacf9
     VSS.voltage.csv 2026-12-24 18:12 UTC sha256 49cb826a52f260ec
   tile run worst: VDD 0.184% at clkbuf_leaf_2__12737_, VSS 0.236% at clkbuf_leaf_0_clk

Row and tile columns are at 1.25 times power, in percent of 0.7 V.

========  ====  ========  =========  =====  =====  ======  ======
tile      rail  x (um)    x mod 100  row    tile   total   result
========  ====  ========  =========  =====  =====  ======  ======
u_tile_0  VDD     92.832     92.832  1.724  0.230  1.954   PASS
u_tile_0  VSS     92.640     92.640  1.745  0.295  2.039   PASS
u_tile_1  VDD    222.864     22.864  1.725  0.230  1.955   PASS
u_tile_1  VSS    222.672     22.672  1.787  0.295  2.082   PASS
u_tile_2  VDD    352.896     52.896  1.837  0.230  2.066   PASS
u_tile_2  VSS    352.704     52.704  1.862  0.295  2.156   PASS
u_tile_3  VDD    482.928     82.928  1.861  0.230  2.091   PASS
u_tile_3  VSS    482.736     82.736  1.880  0.295  2.175   PASS
u_tile_4  VDD    612.960     12.960  1.876  0.230  2.105   PASS
u_tile_4  VSS    612.768     12.768  1.906  0.295  2.200   PASS
u_tile_5  VDD    742.992     42.992  1.904  0.230  2.134   PASS
u_tile_5  VSS    742.800     42.800  1.897  0.295  2.192   PASS
u_tile_6  VDD    873.024     73.024  1.867  0.230  2.097   PASS
u_tile_6  VSS    872.832     72.832  1.873  0.295  2.168   PASS
u_tile_7  VDD   1003.056      3.056  1.853  0.230  2.083   PASS
u_tile_7  VSS   1002.864      2.864  1.833  0.295  2.128   PASS
========  ====  ========  =========  =====  =====  ======  ======

All eight placements pass, the worst being ``u_tile_4`` VSS at 2.20%, which
leaves 0.80 points to the limit. Note that the row's share alone is 1.91%
there, against the 2.0% that the planned 1.6% share gives at 1.25 times power.

========================  ========================  ==========================
                          router's analysis         sign-off runs
========================  ========================  ==========================
worst placement           1.03% (``u_tile_1`` VSS)  2.20% (``u_tile_4`` VSS)
row term at 1x, range     0.49 to 0.54%             1.38 to 1.52%
tile term at 1x           0.23 / 0.29%              0.18 / 0.24%
========================  ========================  ==========================

Why the two analyses differ
---------------------------

Both solve the same grid geometry (in the row's VDD network 3,496 M5 to M6
vias, and 6,012 vias in each via layer from M2 to M5), and both feed each rail
at the same 198 points from ``power.sources`` in ``signoff/rtr_row.toml``.

=================  ===================================  ===================================
item               sign-off                             router
=================  ===================================  ===================================
feed points        2 um squares on M9, made the         1 um feed points on M9
                   net's only pins
layer resistance   set per layer, M1 1.268 to M9        the platform's values per micron,
                   0.401 ohm per square, vias 17.2      equal at minimum width, and M8 and
                   to 6.3 ohm                           M9 at 0.01 kohm/um (0.4 ohm/sq)
row power at 1x    133.3 mW, tiles 8 x 13.82 mW,        121.3 mW, tiles 8 x 13.82 mW,
                   row cells 22.7 mW from the           row cells 10.8 mW at the timer's
                   workload's activity                  default activity
tile current       drawn at the middle of each          spread along the pin straps
                   M5 pin strap
=================  ===================================  ===================================

The last row is the main cause. In the sign-off's VDD current file, 12.0 of
``u_tile_0``'s 20.1 mA enter through the 22 vias of the one M6 strap that
crosses the pin straps nearest their middle (up to 0.91 mA a via). In the
router's run, with its current file written for this comparison, that strap
carries 1.1 of 19.7 mA and no via more than 86 uA. The real tile draws its
current all along its straps, so the sign-off's figure is the more pessimistic
one, and it is the one the check now judges.

Failing inputs
--------------

Each bad input was built in a copy of both runs' ``report.json``, voltage files
and logs, and each stopped the check with exit 1.

=============================================  ===========================================================
input                                          message
=============================================  ===========================================================
``u_tile_3`` rows removed from row VSS file    ``VSS.voltage.csv has no VSS terminal for u_tile_3``
row VDD file cut at 3,000,000 bytes            ``VDD.voltage.csv ends inside a line``
tile VSS file cut after 40,000 lines           ``is incomplete: its worst drop is 1.583 mV and VSS.log
                                               gives 1.65e-03 V``
tile VDD file deleted                          ``missing .../rtr_tile/ir/VDD.voltage.csv``
``0.6`` changed to ``O.6`` on line 5000        ``VDD.voltage.csv:5000 unparsed``
limit set to 2.1%                              ``8 of 16 placement rails over 2.10%``
tile run given as the row run                  ``report.json is a run of rtr_tile, not rtr_row``
=============================================  ===========================================================

The real files pass. A file cut exactly at a line boundary parses cleanly, so
the worst line of each file is held against the worst drop in that net's
solver log, to the digits the log prints.

Not checked
-----------

We did not separate how much of the difference comes from the row cells'
power or from the feed point size, and we did not look into why the router
reads the tile's own drop about 25% higher than tile-signoff-8.
