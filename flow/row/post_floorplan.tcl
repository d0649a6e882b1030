# After the floorplan: scan flops, then regions for the top's own logic
source $::env(FLOW_ROOT)/flow/scripts/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  lappend tiles [[$block findInst u_tile_$index] getBBox]
}
set tile_low [[lindex $tiles 0] yMin]
set tile_high [[lindex $tiles 0] yMax]

# y span of a tile's express pins on one edge
proc express_span {tile side} {
  set low ""
  set high ""
  foreach iterm [$tile getITerms] {
    if {[string match ${side}_express_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      if {$low eq "" || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq "" || [$box yMax] > $high} {
        set high [$box yMax]
      }
    }
  }
  return [list $low $high]
}

# Express stages inside the row: the link from tile k to tile k + 4 crosses
# four channels, and its two stages sit in the two middle ones, which split
# its length in thirds. Channel j lies between u_tile_j and u_tile_(j+1). A
# stage's region spans the express pins of the tiles beside its channel.
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_express_east_(\d)_stage_(\d)\.} $name -> source stage]} {
    dict lappend members channel_[expr {$source + 1 + $stage}] $inst
  } elseif {[regexp {^u_express_west_(\d)_stage_(\d)\.} $name -> source stage]} {
    dict lappend members channel_[expr {$source - 2 - $stage}] $inst
  } elseif {[regexp {^u_(west_express_\w+_stage|ring_master)\.} $name]} {
    dict lappend members west_end $inst
  } elseif {[regexp {^u_east_express_\w+_stage\.} $name]} {
    dict lappend members east_end $inst
  } elseif {[regexp {^u_(congestion_summary|core_clock_mux|ring_clock_mux|core_reset_sync|ring_reset_sync)\.} $name]} {
    dict lappend members north_strip $inst
  }
}

set boxes {}
for {set channel 1} {$channel < 6} {incr channel} {
  set west_tile [lindex $tiles $channel]
  set east_tile [lindex $tiles [expr {$channel + 1}]]
  lassign [express_span [$block findInst u_tile_$channel] east] low high
  dict set boxes channel_$channel [list [expr {[$west_tile xMax] + $halo}] $low [expr {[$east_tile xMin] - $halo}] $high]
}

# The edge stages are the row's port registers, so they stay at the edges;
# the rest of each end is left to repeaters.
set end_width [expr {round(20.0 * $dbu)}]
dict set boxes west_end [list [$core xMin] $tile_low [expr {[$core xMin] + $end_width}] $tile_high]
dict set boxes east_end [list [expr {[$core xMax] - $end_width}] $tile_low [$core xMax] $tile_high]

# clock muxes, reset synchronizers and congestion summary in the middle of the
# north strip, where the clock enters and the tiles' paths are shortest
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set strip_width [expr {round(100.0 * $dbu)}]
dict set boxes north_strip [list [expr {$middle - $strip_width}] [expr {$tile_high + $halo / 2}] \
  [expr {$middle + $strip_width}] [$core yMax]]

dict for {name box} $boxes {
  if {![dict exists $members $name]} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  utl::report [format "Region %-11s %4d cells in %.1f x %.1f um" $name [llength [dict get $members $name]] \
    [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
}
