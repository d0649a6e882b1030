# After detailed placement: setup repair on the row's own wire estimates,
# then the shared report
# Detailed placement reloads the platform's estimates, so the row's are set
# again first. The long express and congestion wires get their repeaters
# sized here rather than after the clock tree.
source $::env(FLOW_ROOT)/flow/row/parasitics.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_ROOT)/flow/scripts/place_report.tcl
