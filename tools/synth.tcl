# Synthesis of one level at the slow corner
set_thread_count $::env(NUM_CORES)

# libraries, the first Vt named gives flops and clock gates
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, in their own polarity, so that the RTL check and the
# scan swap find every flop of the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the row takes the hardened tile as a black box timed by its view
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) -include $::env(SYNTH_INCLUDE) {*}$boxes {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
file mkdir $reports
report_results
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
