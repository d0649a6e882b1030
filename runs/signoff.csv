name,figure,value
rtr_row,bench_buffer_depth,5
rtr_row,bench_express_link_cycles,2
rtr_row,bench_express_loop_cycles,12
rtr_row,bench_mesh_loop_cycles,8
rtr_row,bench_power_end_ns,7340
rtr_row,bench_power_start_ns,3888
rtr_row,bench_router_latency_cycles,6
rtr_row,bench_tile_flits_per_cycle,7
rtr_row,cell_area_um2,4084.05
rtr_row,core_area_um2,107301
rtr_row,die_area_um2,110000
rtr_row,excepted_endpoints,32
rtr_row,exceptions,13
rtr_row,hold_slack_ns,0.005996
rtr_row,max_delays_ns,0.952
rtr_row,period_ns,0.952
rtr_row,power_mw,131.771
rtr_row,setup_slack_ns,0.03316
rtr_row,synth_cells,5394
rtr_row,tile_throughput_share,1
rtr_row,timed_endpoints,25472
rtr_row,wire_length_um,812535
rtr_row-eco,bench_buffer_depth,5
rtr_row-eco,bench_express_link_cycles,2
rtr_row-eco,bench_express_loop_cycles,12
rtr_row-eco,bench_mesh_loop_cycles,8
rtr_row-eco,bench_power_end_ns,7340
rtr_row-eco,bench_power_start_ns,3888
rtr_row-eco,bench_router_latency_cycles,6
rtr_row-eco,bench_tile_flits_per_cycle,7
rtr_row-eco,cell_area_um2,4096.34
rtr_row-eco,core_area_um2,107301
rtr_row-eco,die_area_um2,110000
rtr_row-eco,excepted_endpoints,32
rtr_row-eco,exceptions,13
rtr_row-eco,hold_slack_ns,0.005363
rtr_row-eco,max_delays_ns,0.952
rtr_row-eco,period_ns,0.952
rtr_row-eco,power_mw,131.81
rtr_row-eco,setup_slack_ns,0.032848
rtr_row-eco,synth_cells,5409
rtr_row-eco,tile_throughput_share,1
rtr_row-eco,timed_endpoints,25216
rtr_row-eco,wire_length_um,820891
rtr_tile,bench_buffer_depth,5
rtr_tile,bench_express_link_cycles,2
rtr_tile,bench_express_loop_cycles,12
rtr_tile,bench_mesh_loop_cycles,8
rtr_tile,bench_power_end_ns,7340
rtr_tile,bench_power_start_ns,3888
rtr_tile,bench_router_latency_cycles,6
rtr_tile,bench_tile_flits_per_cycle,7
rtr_tile,cell_area_um2,8322.95
rtr_tile,core_area_um2,9980.46
rtr_tile,die_area_um2,10422.8
rtr_tile,excepted_endpoints,1185
rtr_tile,exceptions,12
rtr_tile,hold_slack_ns,0.005853
rtr_tile,max_delays_ns,0.952
rtr_tile,period_ns,0.952
rtr_tile,power_mw,13.7035
rtr_tile,setup_slack_ns,0.015688
rtr_tile,synth_cells,35878
rtr_tile,timed_endpoints,51812
rtr_tile,wire_length_um,341892
rtr_tile-eco,bench_buffer_depth,5
rtr_tile-eco,bench_express_link_cycles,2
rtr_tile-eco,bench_express_loop_cycles,12
rtr_tile-eco,bench_mesh_loop_cycles,8
rtr_tile-eco,bench_power_end_ns,7340
rtr_tile-eco,bench_power_start_ns,3888
rtr_tile-eco,bench_router_latency_cycles,6
rtr_tile-eco,bench_tile_flits_per_cycle,7
rtr_tile-eco,cell_area_um2,8329.15
rtr_tile-eco,core_area_um2,9980.46
rtr_tile-eco,die_area_um2,10422.8
rtr_tile-eco,excepted_endpoints,1185
rtr_tile-eco,exceptions,12
rtr_tile-eco,hold_slack_ns,0.006293
rtr_tile-eco,max_delays_ns,0.952
rtr_tile-eco,period_ns,0.952
rtr_tile-eco,power_mw,13.7046
rtr_tile-eco,setup_slack_ns,0.017337
rtr_tile-eco,synth_cells,35951
rtr_tile-eco,timed_endpoints,51812
rtr_tile-eco,wire_length_um,342240
