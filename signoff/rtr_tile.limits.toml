# Lopburi-RTR router tile: limits from the specification
kind = "block"
kit = "asap7"

# twice the tile's estimate of 41,000 cells
cells = 82000

# the tile's share of 3% at 1.25 times peak power, taken at measured power
[limits]
ir_drop_pct = 0.8

# tiles use M1 to M5 only
[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# outline fixed at RTL freeze: 1.4:1 at 62% starting utilization of the frozen tile
[[goal]]
figure = "die_area_um2"
max = 10450
