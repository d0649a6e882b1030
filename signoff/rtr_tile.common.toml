# Router tile: modes, budgets, crossings and power, shared by release 1.0's
# configuration and the ECO's (eco/rtr_tile.toml)

[[mode]]
name = "func"
sdc = ["sdc/rtr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rtr_tile_shift.sdc"]

# tile port budgets in functional mode, derived from the row's in the
# specification; named entries come before the wider east_* and west_*
[[timing.port]]
name = "east_express_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [-0.025, 0.520]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "west_express_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [-0.025, 0.520]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# credit returns keep the plain setup budget; only flits and valids from
# the row's ports get 40 ps more
[[timing.port]]
name = "east_out_credit*"
modes = ["func"]
input_ns = [-0.040, 0.365]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "west_out_credit*"
modes = ["func"]
input_ns = [-0.040, 0.365]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "north_out_credit*"
modes = ["func"]
input_ns = [-0.040, 0.460]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "south_out_credit*"
modes = ["func"]
input_ns = [-0.040, 0.460]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "local_out_credit*"
modes = ["func"]
input_ns = [-0.040, 0.505]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [-0.040, 0.405]
output_ns = [-0.025, 0.730]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [-0.040, 0.405]
output_ns = [-0.025, 0.730]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [-0.040, 0.500]
output_ns = [-0.025, 0.522]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "south_*"
modes = ["func"]
input_ns = [-0.040, 0.500]
output_ns = [-0.025, 0.522]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [-0.040, 0.545]
output_ns = [-0.025, 0.505]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.080, 0.365]
output_ns = [-0.025, 0.617]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "row_congestion*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "congestion_out*"
modes = ["func"]
output_ns = [-0.025, 0.500]
load_ff = 4

[[timing.port]]
name = "core_rst"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [-0.025, 4.03]
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

# clocks, tile_index and scan_en carry no budget
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# shift: 40% of the scan period outside on inputs, 60% on outputs
[[timing.port]]
name = "north_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.025, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "south_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.025, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.025, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.025, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ring to core: the committed set is stable except at an update, and the
# core copies it only when the synchronized update toggle changes
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.committed*"]
reason = "loaded into the shadow copy only on a change of the synchronized update toggle"

# ring to core: command fields are held while a status command is busy
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_op*", "u_ring_node.status_addr*"]
reason = "held while busy and taken only on a change of the synchronized status toggle"

# ring to core: toggles and the tile's registered ring reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.update_toggle", "u_ring_node.status_toggle", "ring_reset"]
reason = "each enters the core through a two-flop sync_cell"

# core to ring: reload request and status acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.reload_toggle", "u_config_sync.status_ack_toggle"]
reason = "each enters the ring side through a two-flop sync_cell"

# core to ring: status result
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_rdata*"]
reason = "held before the acknowledge flips, and taken only on a change of the synchronized acknowledge"

# tile position
[[crossing]]
scheme = "static"
from = ["tile_index"]
reason = "tied to a constant for each tile in the row"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# lockup latches where a chain passes between the clk and ring_clk trees
[[allow]]
what = "latch"
names = ["scan_*_lockup_*"]
reason = "DLLx1 lockup latches hold a bit for half a cycle across the skew between two clock trees"

[power]
mode = "func"
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
