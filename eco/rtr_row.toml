# Router row of release 1.1: release 1.0's routed row with the ECO'd tile
include = ["signoff/rtr_row.limits.toml", "signoff/rtr_row.common.toml"]
name = "rtr_row-eco"
design = "eco/designs/rtr_row.json"

# The reference is the row synthesized again from the patched sources, and
# the layout is the flow's variant "eco" of the row, with the ECO'd tile.
[files]
synth = "build/eco/row/synth/1_2_yosys.v"
def = "build/flow/row/results/asap7/rtr_row/eco/6_final.def"
gds = "build/flow/row/results/asap7/rtr_row/eco/6_final.gds"

[[macro]]
name = "rtr_tile"
lef = "build/eco/tile/abstract/rtr_tile.lef"
gds = "build/flow/tile/results/asap7/rtr_tile/eco/6_final.gds"
lib = { slow = "build/eco/tile/abstract/rtr_tile_ss.lib", typical = "build/eco/tile/abstract/rtr_tile_tt.lib", fast = "build/eco/tile/abstract/rtr_tile_ff.lib" }
report = "build/signoff/rtr_tile-eco/report.json"

# Every release 1.0 cell keeps its place and the clock tree its cells and
# sinks. The netlist and logic change by the ECO, and the base layers change
# where the new gates take the fillers' sites, so those three are left out.
[frozen]
start = "build/flow/row/results/asap7/rtr_row/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# An AO222 at the D pin of each of the 16 frame registers that carry the row
# registers, 11 gates that decode the frame and drive the selects, an inverter
# beside each of the 32 row registers for its value, and 62 buffers in chains
# to loads 100 um or more from their driver: 9 on the three selects to the
# far group of frame registers, 50 on the 16 row_y values and 3 on row_x_base
# values
[[goal]]
figure = "cells_added"
max = 121

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch rewires 182 nets: the 16 new D nets and their 16 old ones, the
# 11 decode outputs, the 13 buffered frame bits that the decode reads, the 32
# row registers' QN nets and the 32 value nets of their new inverters, and the
# 62 nets of the buffer chains. Clearing its first pass's spacing faults, the
# router also lays 53 neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 235
