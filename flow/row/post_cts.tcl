# After the clock tree: the top's registers at the tiles' insertion delay,
# then the SDC again and timing repair as at the tile

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tile's own insertion delay, from its slow view: midway between the
# shortest and the longest clock path inside it, at the sharpest clock edge.
# The timer folds this into the checks at the tile's pins rather than into
# the clock's arrival there.
proc tile_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 907 "No $type in $view."
    }
    lappend values $value
  }
  return [mean $values]
}

# Arrivals are compared late, which is the slow corner where two are loaded.
proc tile_arrival {tile} {
  return [get_property [get_pins $tile/clk] arrival_max_rise]
}

proc gap_arrival {pins} {
  return [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
}

set tile_arrivals [lmap index {0 1 2 3 4 5 6 7} {tile_arrival u_tile_$index}]
set insertion [tile_insertion [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *rtr_tile*]]
set target [expr {[mean $tile_arrivals] + $insertion}]
utl::report [format "Clock: tile pins at %.1f ps, %.1f ps apart, their registers %.1f ps later" \
  [mean $tile_arrivals] [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}] \
  $insertion]

# Each gap's tap is lengthened by delay buffers while its registers lie more
# than half a buffer before the tiles' registers. They go in ahead of the tap
# and beside it, so that the tap still drives the wire to its gap.
set delay_cell $::env(ROW_CLOCK_DELAY_CELL)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {gap tap} $::clock_taps {
  lassign $tap tap_name pins
  set tap_input [get_pins -of_objects [get_cells $tap_name] -filter "direction == input"]
  set box [[[ord::get_db_block] findInst $tap_name] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set arrival [gap_arrival $pins]
  set step 10.0
  set added 0
  while {$target - $arrival > $step / 2 && $added < 24} {
    set before $arrival
    insert_buffer -buffer_cell $delay_cell -load_pins $tap_input -location $location \
      -buffer_name clock_delay_$gap -net_name clock_delay_$gap
    estimate_parasitics -placement
    set arrival [gap_arrival $pins]
    set step [expr {max(1.0, $arrival - $before)}]
    incr added
  }
  utl::report [format "Clock: gap %d at %.1f ps after %d delay buffers" $gap $arrival $added]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_tap_* [$inst getName]] || [string match clock_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Hold at the ports needs up to 60 ps at the fast corner, where the 5% derate
# on each side of the clock paths is not shared with the port's reference
# register. The repair may use the platform's delay cells there, which took
# the hold buffers from 5,000 to 3,100.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

source $::env(FLOW_ROOT)/flow/scripts/post_cts.tcl
