Row: first layout to routing
============================

The first row runs (``BUFFER_DEPTH`` 4 views, stock clock tree) placed at
-454 ps WNS and came to -589 ps after the tree and repair, with 393 ps of
clock skew. Three causes were read from the paths:

- The scan lockup paths between the ring and core trees were timed as
  synchronous (-426 ps), because the row's functional SDC lacked the
  ``ring_clk`` to ``clk`` bounds that the tile's has. Each direction is now
  bounded to one core period with no hold check, and the paths meet it by
  over 500 ps.
- The congestion summary to ``u_tile_0`` (-209 ps) and ``u_tile_3``'s west
  express output to its edge stage (-207 ps) had their repeaters detour
  through the north strip, since regions held the channels closed to buffers.
  Express stage flops now sit on fixed sites in their channels, long nets are
  estimated on M6 and M7, and setup repair runs after detailed placement.
- The stock tree did not balance the top's registers against the tiles'
  insertion delay. The core clock is now an H-tree of LVT BUFx24 along the
  north strip, with a tap beside each leaf for the registers of the gap east
  of it, delayed to the tiles' insertion delay from the slow view.

==========================================  ============  ==================  ============  ======
run                                         stage         setup WNS / TNS ps  hold ps       cells
==========================================  ============  ==================  ============  ======
stock tree, regions in channels             placed        -454 / -9,400       -             24,611
same                                        tree, repair  -589 / -12,500      -             -
fixed stage flops, local scan               placed        -144 / -798         -             -
plus setup repair after placement           placed        0 / 0               -             22,879
H-tree, 65 um segments                      global route  -29.3 / -446        -             -
H-tree, 130 um segments                     routed        -15.9 / -537        -1.3          -
BUFx24 trunk                                routed        +1.1                -6.4          43,011
repair after the tree only                  routed        -21.6 / -348        -10.5         25,047
final, clock nets renamed, current views    routed        -5.4 / -30          -16.5         25,985
==========================================  ============  ==================  ============  ======

The routed figures of the last line come from sign-off's own extraction
(``--only parasitics,slack,clocks``). The BUFx24 run took the row over its
cell limit with hold buffers and was dropped.

The row was rebuilt once more from its floorplan in the last run of the
session (``row-final``), with the same settings and the scripts' gap search
folded into one procedure. Sign-off's extraction then gave -21.1 ps of setup
at SS on 34 endpoints (TNS -286 ps), -19.6 ps of hold in func mode and
-62.3 ps in shift mode at FF. The spread between -5.4 and -21.1 ps from two
builds of the same settings shows how little margin these paths have.

Open: the last setup endpoints (-5.4 ps at SS) and the hold misses (-11.3 ps
in func and -16.5 ps in shift mode at FF) are all input ports going straight
into tile pins. The port delay counts from one top register's clock, and the
5% derate on about 560 ps of latency takes about 50 ps at SS, against the
30 ps that the tile's budget leaves the row. A hold buffer at FF then costs
the setup at SS. The planned fix is a ``-min`` of about -30 ps on the tile's
port-fed inputs, so that the tile pads its own inputs, as it already does on
its outputs. Shift-mode hold is not repaired by the flow, which works in one
mode.
