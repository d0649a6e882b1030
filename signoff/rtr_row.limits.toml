# Lopburi-RTR router row, the top level: limits from the specification
kind = "block"
kit = "asap7"

# twice the top's own estimate of 16,000 cells
cells = 32000

# the row grid's share of 3% at 1.25 times peak power, taken at measured power
[limits]
ir_drop_pct = 1.6

# top signals up to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.952

# core clock, 1.05 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# configuration ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock, asynchronous to clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# links to the abutting copies of the row; an output's delay is the period less
# uncertainty and the neighbour's input delay, so both copies fit one cycle
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.587]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.587]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# links to the rows above and below, split as for east and west
[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.492]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "south_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.492]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# links to the compute-core clusters
[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# configuration ring, timed against ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# a tile forwards up to 7 flits per cycle at 4 entries per VC, and proportionally fewer below 4
[[goal]]
figure = "tile_throughput_share"
value = "bench_tile_flits_per_cycle / (1.75 * min(bench_buffer_depth, 4))"
min = 0.99

# at most six cycles from a tile's input port to its output port without contention
[[goal]]
figure = "bench_router_latency_cycles"
max = 6

# an express link has exactly two register stages at the top
[[goal]]
figure = "bench_express_link_cycles"
min = 2
max = 2

# outline fixed at RTL freeze: 1,100 x 100 um, eight tiles at 62% starting utilization, channels of at most 10 um, whole bump periods
[[goal]]
figure = "die_area_um2"
max = 110000
