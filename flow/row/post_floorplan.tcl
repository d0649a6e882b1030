# After the floorplan: scan flops
source $::env(FLOW_ROOT)/flow/scripts/scan_swap.tcl
