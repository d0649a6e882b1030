Tile: choosing BUFFER_DEPTH
===========================

The sizing parameter is set once, to the depth whose placed tile comes nearest
the 41,000-cell estimate. We synthesized and placed the tile at depths 4, 5 and
6 with the same flow (edge strips of buffer entries and output registers at
the time, which changes counts by about 0.5%).

======  ===========  ======  ===============
depth   synthesized  placed  die
======  ===========  ======  ===============
4       33,093       37,018  114 x 82 um
5       35,838       39,399  120 x 87 um
6       39,393       43,522  127 x 91 um
======  ===========  ======  ===============

Depth 5 lies 1,601 cells from the estimate and depth 6 lies 2,522, so
``BUFFER_DEPTH`` is 5. The throughput goal scales with min(D, 4), so it stays
at 7 flits per cycle, and the extra entry per VC gives slack against the
8-cycle mesh loop. The bench's loop check had assumed 4 entries (a single-flit
VC sends at most every two cycles, so D flits take 2 D cycles above four
entries) and was corrected in the same change.
