# Router tile of release 1.1: release 1.0's routed tile with the ECO of eco/tile_eco.tcl
include = ["signoff/rtr_tile.limits.toml", "signoff/rtr_tile.common.toml"]
name = "rtr_tile-eco"
design = "eco/designs/rtr_tile.json"

# The reference is the patched RTL synthesized again, and the layout is the
# flow's variant "eco" of the tile.
[files]
synth = "build/eco/tile/synth/1_2_yosys.v"
def = "build/flow/tile/results/asap7/rtr_tile/eco/6_final.def"
gds = "build/flow/tile/results/asap7/rtr_tile/eco/6_final.gds"

# An update takes the row registers from its own frame, so the tile no longer
# reads these ports. They stay, with their input buffers, so that the tile's
# pins and their load on the row's wiring are release 1.0's.
[[allow]]
what = "unread_input"
names = ["row_x_base", "row_y"]
reason = "the update frame carries the row registers; the ports and their input buffers stay as release 1.0 placed them"

# Every release 1.0 cell keeps its place and the clock tree its cells and
# sinks. The netlist and logic change by the ECO, and the base layers change
# where the new gates take the fillers' sites, so those three are left out.
[frozen]
start = "build/flow/tile/results/asap7/rtr_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# 64 AND2 at the D pins of the shadow copy and its valid bit, one OR2 for
# each quarter of them, and three gates for wait_count == 64
[[goal]]
figure = "cells_added"
max = 71

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch rewires 175 nets. The reset change has 143: the 64 new D nets and
# their 64 old ones, four keep_copy nets, three for wait_done, and the outputs
# of ring_reset_sync and wait_count. The row registers' change has 32: the 16
# buffered row_x_base and row_y nets and the 16 ring_in_data nets that take
# their loads. Clearing its first pass's spacing faults, the router also lays
# 31 neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 206
