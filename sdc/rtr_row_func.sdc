# rtr_row, functional mode (ps, fF)

# clocks
create_clock -name clk -period 952 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
# scan_clk stays a clock in this mode, but the shut scan-leg clock gates at
# the root keep it from every register.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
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
# All three are 0 in functional mode: the root muxes pass clk and ring_clk,
# the scan-leg clock gates stay shut, and every scan flop takes its D leg.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk_en*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [get_ports {north_* south_* local_*} -filter "direction == output"]
set_load 4 [get_ports {east_* west_* ring_out_* scan_out*} -filter "direction == output"]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# east and west links to the abutting copies
# An output's delay is 952 - 30 ps less the neighbour's input delay, so an
# output path here and the input path in the next copy fit one cycle. The
# -10 ps hold budgets cover shift mode and flat timing, which the flow does
# not repair in: with 0 they read up to 9 ps short at FF.
set edge_inputs [get_ports {east_* west_*} -filter "direction == input"]
set edge_outputs [get_ports {east_* west_*} -filter "direction == output"]
set_input_delay {*}$core -max 335 $edge_inputs
set_input_delay {*}$core -min -10 $edge_inputs
set_output_delay {*}$core -max 587 $edge_outputs
set_output_delay {*}$core -min -10 $edge_outputs

# north and south links to the rows above and below
set ns_inputs [get_ports {north_* south_*} -filter "direction == input"]
set ns_outputs [get_ports {north_* south_*} -filter "direction == output"]
set_input_delay {*}$core -max 430 $ns_inputs
set_input_delay {*}$core -min 0 $ns_inputs
set_output_delay {*}$core -max 492 $ns_outputs
set_output_delay {*}$core -min 0 $ns_outputs

# local ports to the clusters
set local_inputs [get_ports local_* -filter "direction == input"]
set local_outputs [get_ports local_* -filter "direction == output"]
set_input_delay {*}$core -max 475 $local_inputs
set_input_delay {*}$core -min 0 $local_inputs
set_output_delay {*}$core -max 475 $local_outputs
set_output_delay {*}$core -min 0 $local_outputs

# scan chain ends
# scan_out of one copy drives scan_in of the copy to its east, like an east
# link, so the pair takes the east and west budget in this mode too. The scan
# data pins inside stay timed here: every hop of a chain is local, so it meets
# the core period, and its hold check is the one that shifting needs on the
# same trees.
set_input_delay {*}$core -max 335 [get_ports scan_in*]
set_input_delay {*}$core -min -10 [get_ports scan_in*]
set_output_delay {*}$core -max 587 [get_ports scan_out*]
set_output_delay {*}$core -min -10 [get_ports scan_out*]

# configuration ring
# ring_in goes straight to the ring master's frame register, whose hold read
# 0.6 ps short at FF after routing with a budget of 0, so it gets -10 ps.
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min -10 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# asynchronous resets
# rst_n and ring_rst_n are sampled only by the two-flop synchronizers at the
# root, so they are bounded to one core period with no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# ring_clk and clk are asynchronous. Every path between them passes a
# synchronizer, is held stable while a synchronized toggle qualifies it, or
# is a scan lockup latch, so each direction is bounded to one core period and
# has no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
