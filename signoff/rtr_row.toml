# Router row, the top level with eight hardened tiles
include = ["signoff/rtr_row.limits.toml", "signoff/rtr_row.common.toml"]
design = "design.json"

[files]
synth = "build/flow/row/results/asap7/rtr_row/base/1_2_yosys.v"
def = "build/flow/row/results/asap7/rtr_row/base/6_final.def"
gds = "build/flow/row/results/asap7/rtr_row/base/6_final.gds"

[[macro]]
name = "rtr_tile"
lef = "build/flow/tile/abstract/rtr_tile.lef"
gds = "build/flow/tile/results/asap7/rtr_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/abstract/rtr_tile_ss.lib", typical = "build/flow/tile/abstract/rtr_tile_tt.lib", fast = "build/flow/tile/abstract/rtr_tile_ff.lib" }
