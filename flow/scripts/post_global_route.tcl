# slew and load repair after timing repair
# Timing repair at global route can leave a small driver on a wide fanout:
# sign-off's extraction read 357 ps at SS on one such net (an INVx1 into nine
# INVx4) against the Liberty's 320 ps, where the estimate had passed it. The
# margins cover the gap between the estimate and extraction.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental
