# rtr_row, scan shift mode, timed flat across the tiles (ps)

# crossings between the core and ring domains inside the tiles
# In shift mode scan_en holds every scan flop on its SI leg, so a flop's D is
# not sampled. The kit's scan flops still carry a D hold check that no SE
# condition gates. The crossings inside a tile meet it in the tile's own
# shift mode, where both of its trees start at one pin, but flat the two row
# trees and their 5% derates come on top. The scan shift simulation
# (make scan-shift) checks that every flop takes its SI in this mode.
set_false_path -hold -from [get_pins u_tile_*/u_ring_node.*/CLK] -to [get_pins u_tile_*/u_config_sync.*/D]
set_false_path -hold -from [get_pins u_tile_*/u_config_sync.*/CLK] -to [get_pins u_tile_*/u_ring_node.*/D]
set_false_path -hold -from [get_pins u_tile_*/ring_reset*/CLK] -to [get_pins u_tile_*/u_config_sync.*/D]
