Tile: edge strips against routability
=====================================

The floorplan first held every input buffer and output register in a strip
along its own edge, with the allocators and crossbar in the centre band, as the
plan draws it. The placer treats such a region as closed to every other cell,
clock and repair buffers included, so the strips packed densely while the
centre kept all the crossbar's and read muxes' wiring. All runs were at
``BUFFER_DEPTH`` 4 and the slow corner.

Global routing after placement, by what the strips held and the starting
utilization (from ``tools/logs/tile_layout.txt``):

===================================  =====  ================================  ===============
strips hold                          start  die over routing capacity          router markers
===================================  =====  ================================  ===============
whole ports                          62%    50% (up to 247%), route stopped   not reached
buffer entries                       62%    12% (up to 125%)                  not reached
buffer entries and output registers  62%    18% (up to 137%)                  not reached
buffer entries and output registers  56%    11% (up to 134%)                  not reached
buffer entries and output registers  50%    none over                         60
output registers alone               62%    legalisation failed               not reached
nothing                              62%    none over                         0
===================================  =====  ================================  ===============

The 50% tile would be 126.5 x 91.3 um and push the row past 1,100 um, so it was
not taken. We keep the 62% start and leave the strips empty. The tile then
routed with no router marker, setup met at the slow corner (worst endpoint
+27.7 ps) and a clock tree of 232 to 260 ps with 28.6 ps of skew.

Open: the buffers are no longer held against their edges. The west ports'
cells gather about 43 um in from the west edge with a spread of about 40 um.
The placement check does not yet measure this.
