# Router row: modes, budgets, crossings and power, shared by release 1.0's
# configuration and the ECO's (eco/rtr_row.toml)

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

# Shift mode only shifts the chains and has no capture cycle, so the resets
# need no entry of their own there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reaches only its own two-flop sync_cell at the root"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the stitch rewires the tiles' scan_in pins, which a tile reads only while scan_en is 1"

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

# feed points under each bump pad, written by scripts/bump_sources.py from the row's DEF
[power.sources]
VDD = [
  ["M9", 19.000, 19.000],
  ["M9", 19.000, 25.000],
  ["M9", 19.000, 31.000],
  ["M9", 25.000, 19.000],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 31.000],
  ["M9", 31.000, 19.000],
  ["M9", 31.000, 25.000],
  ["M9", 31.000, 31.000],
  ["M9", 69.000, 69.000],
  ["M9", 69.000, 75.000],
  ["M9", 69.000, 81.000],
  ["M9", 75.000, 69.000],
  ["M9", 75.000, 75.000],
  ["M9", 75.000, 81.000],
  ["M9", 81.000, 69.000],
  ["M9", 81.000, 75.000],
  ["M9", 81.000, 81.000],
  ["M9", 119.000, 19.000],
  ["M9", 119.000, 25.000],
  ["M9", 119.000, 31.000],
  ["M9", 125.000, 19.000],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 31.000],
  ["M9", 131.000, 19.000],
  ["M9", 131.000, 25.000],
  ["M9", 131.000, 31.000],
  ["M9", 169.000, 69.000],
  ["M9", 169.000, 75.000],
  ["M9", 169.000, 81.000],
  ["M9", 175.000, 69.000],
  ["M9", 175.000, 75.000],
  ["M9", 175.000, 81.000],
  ["M9", 181.000, 69.000],
  ["M9", 181.000, 75.000],
  ["M9", 181.000, 81.000],
  ["M9", 219.000, 19.000],
  ["M9", 219.000, 25.000],
  ["M9", 219.000, 31.000],
  ["M9", 225.000, 19.000],
  ["M9", 225.000, 25.000],
  ["M9", 225.000, 31.000],
  ["M9", 231.000, 19.000],
  ["M9", 231.000, 25.000],
  ["M9", 231.000, 31.000],
  ["M9", 269.000, 69.000],
  ["M9", 269.000, 75.000],
  ["M9", 269.000, 81.000],
  ["M9", 275.000, 69.000],
  ["M9", 275.000, 75.000],
  ["M9", 275.000, 81.000],
  ["M9", 281.000, 69.000],
  ["M9", 281.000, 75.000],
  ["M9", 281.000, 81.000],
  ["M9", 319.000, 19.000],
  ["M9", 319.000, 25.000],
  ["M9", 319.000, 31.000],
  ["M9", 325.000, 19.000],
  ["M9", 325.000, 25.000],
  ["M9", 325.000, 31.000],
  ["M9", 331.000, 19.000],
  ["M9", 331.000, 25.000],
  ["M9", 331.000, 31.000],
  ["M9", 369.000, 69.000],
  ["M9", 369.000, 75.000],
  ["M9", 369.000, 81.000],
  ["M9", 375.000, 69.000],
  ["M9", 375.000, 75.000],
  ["M9", 375.000, 81.000],
  ["M9", 381.000, 69.000],
  ["M9", 381.000, 75.000],
  ["M9", 381.000, 81.000],
  ["M9", 419.000, 19.000],
  ["M9", 419.000, 25.000],
  ["M9", 419.000, 31.000],
  ["M9", 425.000, 19.000],
  ["M9", 425.000, 25.000],
  ["M9", 425.000, 31.000],
  ["M9", 431.000, 19.000],
  ["M9", 431.000, 25.000],
  ["M9", 431.000, 31.000],
  ["M9", 469.000, 69.000],
  ["M9", 469.000, 75.000],
  ["M9", 469.000, 81.000],
  ["M9", 475.000, 69.000],
  ["M9", 475.000, 75.000],
  ["M9", 475.000, 81.000],
  ["M9", 481.000, 69.000],
  ["M9", 481.000, 75.000],
  ["M9", 481.000, 81.000],
  ["M9", 519.000, 19.000],
  ["M9", 519.000, 25.000],
  ["M9", 519.000, 31.000],
  ["M9", 525.000, 19.000],
  ["M9", 525.000, 25.000],
  ["M9", 525.000, 31.000],
  ["M9", 531.000, 19.000],
  ["M9", 531.000, 25.000],
  ["M9", 531.000, 31.000],
  ["M9", 569.000, 69.000],
  ["M9", 569.000, 75.000],
  ["M9", 569.000, 81.000],
  ["M9", 575.000, 69.000],
  ["M9", 575.000, 75.000],
  ["M9", 575.000, 81.000],
  ["M9", 581.000, 69.000],
  ["M9", 581.000, 75.000],
  ["M9", 581.000, 81.000],
  ["M9", 619.000, 19.000],
  ["M9", 619.000, 25.000],
  ["M9", 619.000, 31.000],
  ["M9", 625.000, 19.000],
  ["M9", 625.000, 25.000],
  ["M9", 625.000, 31.000],
  ["M9", 631.000, 19.000],
  ["M9", 631.000, 25.000],
  ["M9", 631.000, 31.000],
  ["M9", 669.000, 69.000],
  ["M9", 669.000, 75.000],
  ["M9", 669.000, 81.000],
  ["M9", 675.000, 69.000],
  ["M9", 675.000, 75.000],
  ["M9", 675.000, 81.000],
  ["M9", 681.000, 69.000],
  ["M9", 681.000, 75.000],
  ["M9", 681.000, 81.000],
  ["M9", 719.000, 19.000],
  ["M9", 719.000, 25.000],
  ["M9", 719.000, 31.000],
  ["M9", 725.000, 19.000],
  ["M9", 725.000, 25.000],
  ["M9", 725.000, 31.000],
  ["M9", 731.000, 19.000],
  ["M9", 731.000, 25.000],
  ["M9", 731.000, 31.000],
  ["M9", 769.000, 69.000],
  ["M9", 769.000, 75.000],
  ["M9", 769.000, 81.000],
  ["M9", 775.000, 69.000],
  ["M9", 775.000, 75.000],
  ["M9", 775.000, 81.000],
  ["M9", 781.000, 69.000],
  ["M9", 781.000, 75.000],
  ["M9", 781.000, 81.000],
  ["M9", 819.000, 19.000],
  ["M9", 819.000, 25.000],
  ["M9", 819.000, 31.000],
  ["M9", 825.000, 19.000],
  ["M9", 825.000, 25.000],
  ["M9", 825.000, 31.000],
  ["M9", 831.000, 19.000],
  ["M9", 831.000, 25.000],
  ["M9", 831.000, 31.000],
  ["M9", 869.000, 69.000],
  ["M9", 869.000, 75.000],
  ["M9", 869.000, 81.000],
  ["M9", 875.000, 69.000],
  ["M9", 875.000, 75.000],
  ["M9", 875.000, 81.000],
  ["M9", 881.000, 69.000],
  ["M9", 881.000, 75.000],
  ["M9", 881.000, 81.000],
  ["M9", 919.000, 19.000],
  ["M9", 919.000, 25.000],
  ["M9", 919.000, 31.000],
  ["M9", 925.000, 19.000],
  ["M9", 925.000, 25.000],
  ["M9", 925.000, 31.000],
  ["M9", 931.000, 19.000],
  ["M9", 931.000, 25.000],
  ["M9", 931.000, 31.000],
  ["M9", 969.000, 69.000],
  ["M9", 969.000, 75.000],
  ["M9", 969.000, 81.000],
  ["M9", 975.000, 69.000],
  ["M9", 975.000, 75.000],
  ["M9", 975.000, 81.000],
  ["M9", 981.000, 69.000],
  ["M9", 981.000, 75.000],
  ["M9", 981.000, 81.000],
  ["M9", 1019.000, 19.000],
  ["M9", 1019.000, 25.000],
  ["M9", 1019.000, 31.000],
  ["M9", 1025.000, 19.000],
  ["M9", 1025.000, 25.000],
  ["M9", 1025.000, 31.000],
  ["M9", 1031.000, 19.000],
  ["M9", 1031.000, 25.000],
  ["M9", 1031.000, 31.000],
  ["M9", 1069.000, 69.000],
  ["M9", 1069.000, 75.000],
  ["M9", 1069.000, 81.000],
  ["M9", 1075.000, 69.000],
  ["M9", 1075.000, 75.000],
  ["M9", 1075.000, 81.000],
  ["M9", 1081.000, 69.000],
  ["M9", 1081.000, 75.000],
  ["M9", 1081.000, 81.000],
]
VSS = [
  ["M9", 19.000, 69.000],
  ["M9", 19.000, 75.000],
  ["M9", 19.000, 81.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 81.000],
  ["M9", 31.000, 69.000],
  ["M9", 31.000, 75.000],
  ["M9", 31.000, 81.000],
  ["M9", 69.000, 19.000],
  ["M9", 69.000, 25.000],
  ["M9", 69.000, 31.000],
  ["M9", 75.000, 19.000],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 31.000],
  ["M9", 81.000, 19.000],
  ["M9", 81.000, 25.000],
  ["M9", 81.000, 31.000],
  ["M9", 119.000, 69.000],
  ["M9", 119.000, 75.000],
  ["M9", 119.000, 81.000],
  ["M9", 125.000, 69.000],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 81.000],
  ["M9", 131.000, 69.000],
  ["M9", 131.000, 75.000],
  ["M9", 131.000, 81.000],
  ["M9", 169.000, 19.000],
  ["M9", 169.000, 25.000],
  ["M9", 169.000, 31.000],
  ["M9", 175.000, 19.000],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 31.000],
  ["M9", 181.000, 19.000],
  ["M9", 181.000, 25.000],
  ["M9", 181.000, 31.000],
  ["M9", 219.000, 69.000],
  ["M9", 219.000, 75.000],
  ["M9", 219.000, 81.000],
  ["M9", 225.000, 69.000],
  ["M9", 225.000, 75.000],
  ["M9", 225.000, 81.000],
  ["M9", 231.000, 69.000],
  ["M9", 231.000, 75.000],
  ["M9", 231.000, 81.000],
  ["M9", 269.000, 19.000],
  ["M9", 269.000, 25.000],
  ["M9", 269.000, 31.000],
  ["M9", 275.000, 19.000],
  ["M9", 275.000, 25.000],
  ["M9", 275.000, 31.000],
  ["M9", 281.000, 19.000],
  ["M9", 281.000, 25.000],
  ["M9", 281.000, 31.000],
  ["M9", 319.000, 69.000],
  ["M9", 319.000, 75.000],
  ["M9", 319.000, 81.000],
  ["M9", 325.000, 69.000],
  ["M9", 325.000, 75.000],
  ["M9", 325.000, 81.000],
  ["M9", 331.000, 69.000],
  ["M9", 331.000, 75.000],
  ["M9", 331.000, 81.000],
  ["M9", 369.000, 19.000],
  ["M9", 369.000, 25.000],
  ["M9", 369.000, 31.000],
  ["M9", 375.000, 19.000],
  ["M9", 375.000, 25.000],
  ["M9", 375.000, 31.000],
  ["M9", 381.000, 19.000],
  ["M9", 381.000, 25.000],
  ["M9", 381.000, 31.000],
  ["M9", 419.000, 69.000],
  ["M9", 419.000, 75.000],
  ["M9", 419.000, 81.000],
  ["M9", 425.000, 69.000],
  ["M9", 425.000, 75.000],
  ["M9", 425.000, 81.000],
  ["M9", 431.000, 69.000],
  ["M9", 431.000, 75.000],
  ["M9", 431.000, 81.000],
  ["M9", 469.000, 19.000],
  ["M9", 469.000, 25.000],
  ["M9", 469.000, 31.000],
  ["M9", 475.000, 19.000],
  ["M9", 475.000, 25.000],
  ["M9", 475.000, 31.000],
  ["M9", 481.000, 19.000],
  ["M9", 481.000, 25.000],
  ["M9", 481.000, 31.000],
  ["M9", 519.000, 69.000],
  ["M9", 519.000, 75.000],
  ["M9", 519.000, 81.000],
  ["M9", 525.000, 69.000],
  ["M9", 525.000, 75.000],
  ["M9", 525.000, 81.000],
  ["M9", 531.000, 69.000],
  ["M9", 531.000, 75.000],
  ["M9", 531.000, 81.000],
  ["M9", 569.000, 19.000],
  ["M9", 569.000, 25.000],
  ["M9", 569.000, 31.000],
  ["M9", 575.000, 19.000],
  ["M9", 575.000, 25.000],
  ["M9", 575.000, 31.000],
  ["M9", 581.000, 19.000],
  ["M9", 581.000, 25.000],
  ["M9", 581.000, 31.000],
  ["M9", 619.000, 69.000],
  ["M9", 619.000, 75.000],
  ["M9", 619.000, 81.000],
  ["M9", 625.000, 69.000],
  ["M9", 625.000, 75.000],
  ["M9", 625.000, 81.000],
  ["M9", 631.000, 69.000],
  ["M9", 631.000, 75.000],
  ["M9", 631.000, 81.000],
  ["M9", 669.000, 19.000],
  ["M9", 669.000, 25.000],
  ["M9", 669.000, 31.000],
  ["M9", 675.000, 19.000],
  ["M9", 675.000, 25.000],
  ["M9", 675.000, 31.000],
  ["M9", 681.000, 19.000],
  ["M9", 681.000, 25.000],
  ["M9", 681.000, 31.000],
  ["M9", 719.000, 69.000],
  ["M9", 719.000, 75.000],
  ["M9", 719.000, 81.000],
  ["M9", 725.000, 69.000],
  ["M9", 725.000, 75.000],
  ["M9", 725.000, 81.000],
  ["M9", 731.000, 69.000],
  ["M9", 731.000, 75.000],
  ["M9", 731.000, 81.000],
  ["M9", 769.000, 19.000],
  ["M9", 769.000, 25.000],
  ["M9", 769.000, 31.000],
  ["M9", 775.000, 19.000],
  ["M9", 775.000, 25.000],
  ["M9", 775.000, 31.000],
  ["M9", 781.000, 19.000],
  ["M9", 781.000, 25.000],
  ["M9", 781.000, 31.000],
  ["M9", 819.000, 69.000],
  ["M9", 819.000, 75.000],
  ["M9", 819.000, 81.000],
  ["M9", 825.000, 69.000],
  ["M9", 825.000, 75.000],
  ["M9", 825.000, 81.000],
  ["M9", 831.000, 69.000],
  ["M9", 831.000, 75.000],
  ["M9", 831.000, 81.000],
  ["M9", 869.000, 19.000],
  ["M9", 869.000, 25.000],
  ["M9", 869.000, 31.000],
  ["M9", 875.000, 19.000],
  ["M9", 875.000, 25.000],
  ["M9", 875.000, 31.000],
  ["M9", 881.000, 19.000],
  ["M9", 881.000, 25.000],
  ["M9", 881.000, 31.000],
  ["M9", 919.000, 69.000],
  ["M9", 919.000, 75.000],
  ["M9", 919.000, 81.000],
  ["M9", 925.000, 69.000],
  ["M9", 925.000, 75.000],
  ["M9", 925.000, 81.000],
  ["M9", 931.000, 69.000],
  ["M9", 931.000, 75.000],
  ["M9", 931.000, 81.000],
  ["M9", 969.000, 19.000],
  ["M9", 969.000, 25.000],
  ["M9", 969.000, 31.000],
  ["M9", 975.000, 19.000],
  ["M9", 975.000, 25.000],
  ["M9", 975.000, 31.000],
  ["M9", 981.000, 19.000],
  ["M9", 981.000, 25.000],
  ["M9", 981.000, 31.000],
  ["M9", 1019.000, 69.000],
  ["M9", 1019.000, 75.000],
  ["M9", 1019.000, 81.000],
  ["M9", 1025.000, 69.000],
  ["M9", 1025.000, 75.000],
  ["M9", 1025.000, 81.000],
  ["M9", 1031.000, 69.000],
  ["M9", 1031.000, 75.000],
  ["M9", 1031.000, 81.000],
  ["M9", 1069.000, 19.000],
  ["M9", 1069.000, 25.000],
  ["M9", 1069.000, 31.000],
  ["M9", 1075.000, 19.000],
  ["M9", 1075.000, 25.000],
  ["M9", 1075.000, 31.000],
  ["M9", 1081.000, 19.000],
  ["M9", 1081.000, 25.000],
  ["M9", 1081.000, 31.000],
]
