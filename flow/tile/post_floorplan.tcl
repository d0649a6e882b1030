# After the floorplan: scan flops, then placement regions
source $::env(FLOW_ROOT)/flow/scripts/scan_swap.tcl
source $::env(FLOW_ROOT)/flow/tile/regions.tcl
