# After the clock tree: the SDC again, then timing repair
# Port budgets count from the mean arrival at the registers, which the SDC
# reads from the built tree, and the flow does not hand the SDC's path to
# this step, so it comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(POST_CTS_CLOCK_TCL)]} {
  source $::env(POST_CTS_CLOCK_TCL)
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
