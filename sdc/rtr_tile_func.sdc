# rtr_tile, functional mode (ps, fF)

# clocks
create_clock -name clk -period 952 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock slew
# Every tree pin is held to 80 ps at every corner. Sign-off takes 60 ps at
# the sinks at TT, and the slow corner runs about a third slower.
set_max_transition -clock_path 80 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en is 0 in functional mode, which puts every scan flop on its D leg
# and leaves every clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# The kit's scan flops check SI against the clock whatever SE holds, so the
# chains stay timed here at the core period, and no exception takes them out.
# Their hold is the same as in shift mode, on the same trees, and the flow,
# which closes on this file alone, repairs it here.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [get_ports {north_* south_* local_*} -filter "direction == output"]
set_load 4 [get_ports {east_* west_* ring_out_* congestion_out* scan_out*} -filter "direction == output"]

# Outputs leave with a sharp edge. An output buffer can sit 90 um inside the
# tile, and the row's wire and repeaters follow the pin, where the routed
# row read 420 ps against the Liberty's 320 ps.
set_max_transition 150 [all_outputs]

# port budgets count from the mean clock arrival at the tile's registers
# Every output's -min of -25 ps is the receiving flop's hold time at the fast
# corner (about 8 ps) and 10% of the tile's own insertion delay there (about
# 150 ps), the OCV between the two unshared branches. The tile thus carries
# the hold margin of its links, and the row adds no hold buffers on them.
#
# Flit and valid inputs that the row feeds straight from its ports get 40 ps
# more on -max, and every such input -40 ps on -min. In the row those paths
# start from the row's mean arrival of about 590 ps at SS and end behind the
# tile's own tree, so the 5% derates act on both whole branches. The row's
# first routed pass read 21 ps of setup and 23 ps of hold short there with
# the plain budgets. East and west mesh outputs get 83 ps more for the same
# reason: flat timing of the row read 15.4 ps short at the edge ports with
# none, and 5.7 ps with 30, because the row's hold buffers on its edge
# outputs take about 100 ps at SS. The tile's own paths there had 28 to 64 ps
# to spare, so only a budget past that makes them faster.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# east and west mesh links
# Tile to tile across a channel of at most 10 um, and at the row's edges the
# row's 335 ps in and 587 ps out plus 30 ps for the row's port buffer and edge
# strip, and the flat margin above on outputs.
set mesh_inputs [get_ports {east_in_valid east_in_flit* west_in_valid west_in_flit*}]
set mesh_credits [get_ports {east_out_credit* west_out_credit*}]
set mesh_outputs [get_ports {east_out_valid east_out_flit* east_in_credit* west_out_valid west_out_flit* west_in_credit*}]
set_input_delay {*}$core -max 405 $mesh_inputs
set_input_delay {*}$core -min -40 $mesh_inputs
set_input_delay {*}$core -max 365 $mesh_credits
set_input_delay {*}$core -min -40 $mesh_credits
set_output_delay {*}$core -max 730 $mesh_outputs
set_output_delay {*}$core -min -25 $mesh_outputs

# express links
# Set for the longest segment, 414 um from tile 3 or tile 4 to the stage at
# the row's edge. Inputs keep 400 ps. Outputs get 520 ps, because the routed
# row's repeaters on that segment took 430 to 470 ps at SS and missed setup by
# 8.5 ps on one bit, while the tile's west express outputs had 85 ps to
# spare. Hold is set by the shortest, about 6 um to the edge stage beside
# tile 7, which the outputs' -25 ps covers.
set express_inputs [get_ports {east_express_in_valid east_express_in_flit* east_express_out_credit* west_express_in_valid west_express_in_flit* west_express_out_credit*}]
set express_outputs [get_ports {east_express_out_valid east_express_out_flit* east_express_in_credit* west_express_out_valid west_express_out_flit* west_express_in_credit*}]
set_input_delay {*}$core -max 400 $express_inputs
set_input_delay {*}$core -min 0 $express_inputs
set_output_delay {*}$core -max 520 $express_outputs
set_output_delay {*}$core -min -25 $express_outputs

# north and south mesh links
# Straight to the row's ports: the row's 430 ps and 492 ps plus 30 ps, and
# 40 ps more on inputs
set ns_inputs [get_ports {north_in_valid north_in_flit* south_in_valid south_in_flit*}]
set ns_credits [get_ports {north_out_credit* south_out_credit*}]
set ns_outputs [get_ports {north_out_valid north_out_flit* north_in_credit* south_out_valid south_out_flit* south_in_credit*}]
set_input_delay {*}$core -max 500 $ns_inputs
set_input_delay {*}$core -min -40 $ns_inputs
set_input_delay {*}$core -max 460 $ns_credits
set_input_delay {*}$core -min -40 $ns_credits
set_output_delay {*}$core -max 522 $ns_outputs
set_output_delay {*}$core -min -25 $ns_outputs

# local port
# Straight to the row's ports: the row's 475 ps plus 30 ps, and 40 ps more
# on inputs
set local_inputs [get_ports {local_in_valid local_in_flit*}]
set local_credits [get_ports {local_out_credit*}]
set local_outputs [get_ports {local_out_valid local_out_flit* local_in_credit*}]
set_input_delay {*}$core -max 545 $local_inputs
set_input_delay {*}$core -min -40 $local_inputs
set_input_delay {*}$core -max 505 $local_credits
set_input_delay {*}$core -min -40 $local_credits
set_output_delay {*}$core -max 505 $local_outputs
set_output_delay {*}$core -min -25 $local_outputs

# core reset and row congestion
# Both come from registers in the row's north strip that reach all eight
# tiles, up to about 550 um away. The tile registers core_rst at its pin, so
# it gets the larger share outside.
set_input_delay {*}$core -max 600 [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]
set_input_delay {*}$core -max 450 [get_ports row_congestion*]
set_input_delay {*}$core -min 0 [get_ports row_congestion*]
set_output_delay {*}$core -max 500 [get_ports congestion_out*]
set_output_delay {*}$core -min -25 [get_ports congestion_out*]

# scan chain ends
# scan_out of one tile drives scan_in of its east neighbour across a channel,
# so the pair takes the mesh links' budget in this mode too. Some chains
# start at a row register on the ring tree, which reaches its flops up to
# 70 ps before the tiles' flops at FF, so scan_in is padded by 80 ps here.
set_input_delay {*}$core -max 365 [get_ports scan_in*]
set_input_delay {*}$core -min -80 [get_ports scan_in*]
set_output_delay {*}$core -max 617 [get_ports scan_out*]
set_output_delay {*}$core -min -25 [get_ports scan_out*]

# configuration ring
# Node to node across a channel. ring_out of tile 7 is the row's ring_out,
# whose 4 ns outside gets 30 ps more here.
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4030 $ring_outputs
set_output_delay {*}$ring -min -25 $ring_outputs

# ring reset and row registers
# Registers in the row that reach every tile, far within half a ring period
set ring_controls [get_ports {ring_rst row_x_base* row_y*}]
set_input_delay {*}$ring -max 4000 $ring_controls
set_input_delay {*}$ring -min 0 $ring_controls

# tile position
# tile_index is tied in the row and never switches. It feeds both domains, so
# it is bounded as an asynchronous input rather than timed against either clock.
set_max_delay 952 -ignore_clock_latency -from [get_ports tile_index*]
set_false_path -hold -from [get_ports tile_index*]

# clock domain crossings
# ring_clk and clk are asynchronous. Every crossing between them passes a
# synchronizer or is held stable while a synchronized toggle qualifies it, so
# each direction is bounded to one core period and has no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check from ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# core to ring, bounded alike
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check from core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
