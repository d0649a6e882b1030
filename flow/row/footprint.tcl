# Tiles in one line west to east, then the row's pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tile_master [[ord::get_db] findMaster rtr_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set channel [expr {round($::env(ROW_CHANNEL) * $dbu)}]

# Tiles sit where both the cell grid and the routing tracks repeat, so that
# their M4 and M5 pins fall on the row's own tracks: x on multiples of 0.432
# um (8 sites, 9 M5 tracks) and y on multiples of 2.16 um (8 rows, 45 M4
# tracks). Channels shrink to the grid below 10 um. The north strip is above
# the tiles and the repeater strip below them.
set step_x [expr {round(0.432 * $dbu)}]
set step_y [expr {round(2.160 * $dbu)}]
set pitch [expr {(($tile_width + $channel) / $step_x) * $step_x}]
set tiles_width [expr {7 * $pitch + $tile_width}]
set west_end [expr {(([$core xMin] + ([$core dx] - $tiles_width) / 2) / $step_x) * $step_x}]
set tile_y [expr {(([$core yMax] - round($::env(ROW_NORTH_STRIP) * $dbu) - $tile_height) / $step_y) * $step_y}]
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile_$index]
  $tile setOrient R0
  $tile setLocation [expr {$west_end + $index * $pitch}] $tile_y
  $tile setPlacementStatus FIRM
}

set ::die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

# centre of a tile pin that a row port's net reaches straight, if any
proc tile_pin_centre {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rtr_tile"} {
      set box [$iterm getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return ""
}

proc place_at {name edge layer position} {
  switch $edge {
    west {set location [list 0 $position]}
    east {set location [list $::die_width $position]}
    south {set location [list $position 0]}
    north {set location [list $position $::die_height]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  dict set ::placed $name 1
}

set ::placed {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# bits of a bus, lowest first
proc bus_bits {ports name} {
  set found {}
  foreach port $ports {
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend found [list $index $port]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# West and east
# A west port and its east partner carry one link in the two directions of
# the abutting copies, so they share y and layer. Mesh, ring and scan pins
# are on M4 level with the end tiles' own pins where a net reaches one;
# express pins, which go to the edge stages, and the rest are spread over M6.
set partners {west_in_ east_out_ west_out_ east_in_ west_express_in_ east_express_out_
  west_express_out_ east_express_in_ ring_in_ ring_out_ scan_in scan_out}
set mesh {}
foreach name {west_in_valid west_in_flit west_in_credit west_out_valid west_out_flit west_out_credit
    ring_in_valid ring_in_data scan_in} {
  lappend mesh {*}[bus_bits $ports $name]
}
set unmatched {}
foreach name $mesh {
  set partner [string map $partners $name]
  set centre [tile_pin_centre $name]
  if {$centre eq ""} {
    set centre [tile_pin_centre $partner]
  }
  if {$centre eq ""} {
    lappend unmatched $name
    continue
  }
  place_at $name west M4 [lindex $centre 1]
  place_at $partner east M4 [lindex $centre 1]
}

# ring and scan pins that reach no tile join the express pins
set express $unmatched
foreach name {west_express_in_valid west_express_in_flit west_express_in_credit
    west_express_out_valid west_express_out_flit west_express_out_credit} {
  lappend express {*}[bus_bits $ports $name]
}
set from 2.0
set to [expr {$::die_height - 2.0}]
set step [expr {($to - $from) / ([llength $express] - 1)}]
set position $from
foreach name $express {
  place_at $name west M6 $position
  place_at [string map $partners $name] east M6 $position
  set position [expr {$position + $step}]
}

# North and south: each tile's links straight above and below its own pins
foreach name $ports {
  if {[dict exists $::placed $name] || ![regexp {^(north|south|local)_} $name -> edge]} {
    continue
  }
  set centre [tile_pin_centre $name]
  if {$centre eq ""} {
    utl::error FLW 903 "Port $name reaches no tile pin."
  }
  place_at $name [expr {$edge eq "north" ? "north" : "south"}] M5 [lindex $centre 0]
}

# Clocks, resets and test controls at the middle of the north edge, the core
# clock in the centre and the others just west of it.
set middle [expr {$::die_width / 2}]
place_at clk north M5 $middle
set position [expr {$middle - 4.0}]
foreach name [concat ring_clk scan_clk rst_n ring_rst_n test_mode scan_en [bus_bits $ports scan_clk_en]] {
  place_at $name north M5 $position
  set position [expr {$position - 0.5}]
}

foreach name $ports {
  if {![dict exists $::placed $name]} {
    utl::error FLW 904 "Port $name has no place on the row's edges."
  }
}
