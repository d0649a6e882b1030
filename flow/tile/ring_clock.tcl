# Ring tree delay
# In shift mode scan_clk enters both clock pins. The ring tree, about 80 ps
# deep against the core tree's 250 ps, would then launch the ring ports and
# the ring-to-core crossings too early for hold, so a chain of buffers at the
# ring clock pin brings its mean arrival to within one buffer of the core's.
# In functional mode the two clocks are asynchronous, and the ring ports count
# from their own tree, so the chain changes nothing there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pin_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set x [expr {[$pin_box xMin] - [$buffer_master getWidth]}]
set y [expr {[[$block getCoreArea] yMax] - [$buffer_master getHeight]}]
set root_net [[$block findBTerm ring_clk] getNet]

set count 0
while {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow] > 20 && $count < 16} {
  set buffer [odb::dbInst_create $block $buffer_master ring_clk_delay_buffer_$count]
  $buffer setLocation $x [expr {$y - $count * [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ring_clk_delay_$count]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  global_connect
  estimate_parasitics -placement
  incr count
}
utl::report [format "Ring clock delay: %d buffers, mean arrival %.1f ps against the core's %.1f ps" $count \
  [mean_clock_arrival ring_clk slow] [mean_clock_arrival clk slow]]
