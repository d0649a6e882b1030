# After global routing: load and setup repair, the ring tree against the core
# tree at the tiles' pins, and the input ports' buffers

# load and setup repair
# Loads are held to 45% of max_capacitance as at the tile, where the router's
# timer misses slew that sign-off reads. The tile's extra slew margin is left
# out here: it strung small buffers along the express links and cost 225 ps
# on the longest. Setup and hold repair follow, since nothing repairs after
# them. The setup margin covers the long express segments, which extraction
# read up to 60 ps slower than global routing's estimate.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 120

# Flat timing reads the row's own registers at the edge about 30 ps earlier
# against the tiles' registers at FF than this view does, because their delay
# buffers match the tiles' trees at SS. The ports that they drive are
# repaired for hold with 40 ps more, and the SDC is read again afterwards.
# The stage reads its constraints as written, so the SDC is read first for
# its helpers, with the tree marked as built: otherwise every port budget
# counts from an ideal clock and hold repair pads every input.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
set edge_register_outputs [get_ports {east_express_* west_express_* scan_out*} -filter "direction == output"]
set_output_delay {*}[at_mean_arrival clk] -min -50 $edge_register_outputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_arrival {pin} {
  return [mean [lmap index {0 1 2 3 4 5 6 7} {get_property [get_pins u_tile_$index/$pin] arrival_max_rise}]]
}

# ring tree
# The ring tree reached the tiles' ring_clk pins about 50 ps before the core
# tree reached their clk pins. Each tile balances its two trees for pins that
# see the clock together, and in shift mode scan_clk drives both, so hold
# from ring to core flops inside the tiles failed flat by 70 ps. Delay
# buffers go in at the root of the ring tree, behind its clock mux, where
# global routing's parasitics are close to extraction.
set ring_root [[lindex [[[$block findBTerm ring_clk] getNet] getITerms] 0] getInst]
set ring_root_net NULL
foreach iterm [$ring_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set ring_root_net [$iterm getNet]
  }
}
set ring_loads [get_pins -of_objects [get_nets [$ring_root_net getName]] -filter "direction == input"]
set box [$ring_root getBBox]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
set core_pins [pin_arrival clk]
set ring_pins [pin_arrival ring_clk]
set step 10.0
set added 0
global_route -start_incremental
while {$core_pins - $ring_pins > $step / 2 && $added < 16} {
  set before $ring_pins
  insert_buffer -buffer_cell $::env(ROW_CLOCK_DELAY_CELL) -load_pins $ring_loads -location $location \
    -buffer_name ring_delay -net_name ring_delay_net
  estimate_parasitics -global_routing
  set ring_pins [pin_arrival ring_clk]
  set step [expr {max(1.0, $ring_pins - $before)}]
  incr added
}
utl::report [format "Clock: ring_clk pins at %.1f ps against clk pins at %.1f ps after %d delay buffers" \
  $ring_pins $core_pins $added]
foreach inst [$block getInsts] {
  if {[string match ring_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# input port buffers
# Timing repair at the clock tree moves loads back onto some input ports'
# nets (the ring frame's row, node and op bits), where sign-off wants a
# buffer between every switching port and its logic. Each such port gets a
# buffer of its own again beside its pin, and so does a clock port that
# reaches more than its clock mux (scan_clk feeds two scan-leg gates).
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net isDoNotTouch]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    if {[llength $loads] == 1} {
      continue
    }
  } elseif {[$net getSigType] ne "SIGNAL"} {
    continue
  } elseif {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $master port_buffer_$buffers]
  set load_net [odb::dbNet_create $block port_buffer_${buffers}_net]
  $load_net setSigType [$net getSigType]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $load_net
    $inst setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffers
}
utl::report "Port buffers: $buffers added"

global_connect
detailed_placement
global_route -end_incremental
