# rtr_tile, scan shift mode (ps, fF)

# clocks
# The row's root muxes send scan_clk down both trees in test mode, so one
# clock is defined on both of the tile's clock pins.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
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
# scan_en is 1 while shifting: every scan flop takes its SI leg and every
# clock gate is forced open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [get_ports {north_* south_* local_*} -filter "direction == output"]
set_load 4 [get_ports {east_* west_* ring_out_* congestion_out* scan_out*} -filter "direction == output"]

# Outputs leave with a sharp edge. An output buffer can sit 90 um inside the
# tile, and the row's wire and repeaters follow the pin, where the routed
# row read 420 ps against the Liberty's 320 ps.
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains
# scan_out of one tile drives scan_in of its east neighbour across a channel.
# Inputs get 40% of the period outside and outputs 60%, so the pair fits one
# scan period with the channel's wire to spare. scan_out carries the same
# -25 ps hold margin as the functional outputs, since chains are hold bound.
set_input_delay {*}$scan -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 6000 [get_ports scan_out*]
set_output_delay {*}$scan -min -25 [get_ports scan_out*]

# links, ring and row controls
# Nothing moves on them while shifting, but their pins stay timed against
# scan_clk with the scan ports' split.
set other_inputs [get_ports {north_* south_* east_* west_* local_* ring_in_* core_rst ring_rst row_congestion* row_x_base* row_y*} -filter "direction == input"]
set other_outputs [get_ports {north_* south_* east_* west_* local_* ring_out_* congestion_out*} -filter "direction == output"]
set_input_delay {*}$scan -max 4000 $other_inputs
set_input_delay {*}$scan -min 0 $other_inputs
set_output_delay {*}$scan -max 6000 $other_outputs
set_output_delay {*}$scan -min -25 $other_outputs

# tile position
# tile_index is tied in the row and never switches, so it is bounded as an
# asynchronous input.
set_max_delay 952 -ignore_clock_latency -from [get_ports tile_index*]
set_false_path -hold -from [get_ports tile_index*]

# crossings between the core and ring domains
# scan_en holds every scan flop on its SI leg in this mode, so the D pins of
# the crossings' first stages are not sampled. The kit's scan flops still
# carry a D hold check that no SE condition gates. The scan shift simulation
# (make scan-shift) checks that every flop takes its SI here.
set_false_path -hold -from [get_pins u_ring_node.*/CLK] -to [get_pins u_config_sync.*/D]
set_false_path -hold -from [get_pins u_config_sync.*/CLK] -to [get_pins u_ring_node.*/D]
