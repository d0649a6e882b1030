# Reads one hand-off SDC on its level's netlist

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Only what read_sdc prints counts, since the kit's Liberty files warn on reading.
puts "reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "ERROR: $message"
  exit 1
}
puts "read $::env(CHECK_SDC)"
