# slew and load repair after timing repair
# Timing repair at global route can leave a small driver on a wide fanout,
# such as an INVx2 into sixteen inverters. Sign-off's timer read 360 ps at SS
# at those loads against the Liberty's 320 ps, where the router's own timer
# read 64 ps. The kit's max_capacitance is the last point of its tables,
# where a cell's output slew at SS is about 650 ps, so loads are held to 45%
# of it (CAP_MARGIN) by load rather than by the router's slew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
