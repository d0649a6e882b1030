# Router row of release 1.1: release 1.0's routed row with the ECO'd tile
include = ["signoff/rtr_row.limits.toml", "signoff/rtr_row.common.toml"]
name = "rtr_row-eco"
design = "eco/designs/rtr_row.json"

# The reference is the row synthesized again from the patched sources, and
# the layout is release 1.0's, its GDS merged again with the ECO'd tile.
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

# The row's DEF is release 1.0's file, copied, and the sign-off takes no
# start that equals the final layout, so the frozen table starts from
# release 1.0's routed netlist. Placement, pins, pin order and outline need a
# DEF to compare with and are left out; the copy keeps them by construction.
[frozen]
start = "build/flow/row/results/asap7/rtr_row/base/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
