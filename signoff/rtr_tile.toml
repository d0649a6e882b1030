# Router tile, hardened once and placed eight times in the row
include = ["signoff/rtr_tile.limits.toml", "signoff/rtr_tile.common.toml"]
design = "designs/rtr_tile.json"

[files]
synth = "build/flow/tile/results/asap7/rtr_tile/base/1_2_yosys.v"
def = "build/flow/tile/results/asap7/rtr_tile/base/6_final.def"
gds = "build/flow/tile/results/asap7/rtr_tile/base/6_final.gds"
