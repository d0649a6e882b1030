# Router row, the top level with eight hardened tiles
include = "signoff/rtr_row.limits.toml"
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

[[mode]]
name = "func"
sdc = ["sdc/rtr_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rtr_row_shift.sdc"]

# scan_clk is also defined in functional mode, where it reaches no register
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan chain ends abut the next copy like an east link
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.587]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# clocks, resets and test controls carry no budget
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# shift: 40% of the scan period outside on inputs, 60% on outputs
[[timing.port]]
name = "north_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "south_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# In shift mode the reset synchronizers are scan flops on scan_clk, and the
# chain rather than the reset sets their state.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "shift mode loads the synchronizer flops through the scan chain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reaches only its own two-flop sync_cell at the root"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
