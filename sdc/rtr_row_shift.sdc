# rtr_row, scan shift mode (ps, fF)

# clocks
# test_mode sends scan_clk down both trees through the root muxes, so clk and
# ring_clk reach no register in this mode.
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
# test_mode and scan_en are 1 while shifting: the root muxes select scan_clk,
# every scan flop takes its SI leg and every tile clock gate is forced open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [get_ports {north_* south_* local_*} -filter "direction == output"]
set_load 4 [get_ports {east_* west_* ring_out_* scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains
# scan_out of one copy drives scan_in of the copy to its east. Inputs get 40%
# of the period outside and outputs 60%, so the pair fits one scan period.
set_input_delay {*}$scan -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 6000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# scan clock enables
# Static while shifting. They are timed rather than held so that the
# scan-leg clock gates keep their enable check.
set_input_delay {*}$scan -max 4000 [get_ports scan_clk_en*]
set_input_delay {*}$scan -min 0 [get_ports scan_clk_en*]

# links and ring
# Nothing moves on them while shifting, but their pins stay timed against
# scan_clk with the scan ports' split.
set other_inputs [get_ports {north_* south_* east_* west_* local_* ring_in_*} -filter "direction == input"]
set other_outputs [get_ports {north_* south_* east_* west_* local_* ring_out_*} -filter "direction == output"]
set_input_delay {*}$scan -max 4000 $other_inputs
set_input_delay {*}$scan -min 0 $other_inputs
set_output_delay {*}$scan -max 6000 $other_outputs
set_output_delay {*}$scan -min 0 $other_outputs

# asynchronous resets
# rst_n and ring_rst_n are sampled only by the two-flop synchronizers at the
# root, so they are bounded to one core period with no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
