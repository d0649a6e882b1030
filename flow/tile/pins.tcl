# Tile pins on their own edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]
set width $::die_width
set height $::die_height

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] 1
  }
}

# bits of the named buses that the netlist has, lowest first
proc port_bits {ports names} {
  set bits {}
  foreach name $names {
    if {[dict exists $ports $name]} {
      lappend bits $name
      continue
    }
    set found {}
    foreach port [dict keys $ports] {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index]} {
        lappend found [list $index $port]
      }
    }
    foreach item [lsort -integer -index 0 $found] {
      lappend bits [lindex $item 1]
    }
  }
  return $bits
}

# Spreads pins evenly along one edge between two positions; the router's pin
# placer moves each onto the nearest free track of its layer.
proc place_on_edge {edge layer names from to} {
  set width $::die_width
  set height $::die_height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $width $position]}
      south {set location [list $position 0]}
      north {set location [list $position $height]}
    }
    if {$name ne ""} {
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      dict set ::placed $name 1
    }
    set position [expr {$position + $step}]
  }
}

set ::placed {}

# link groups in the order in which they sit along an edge
proc link_ports {ports prefix} {
  return [port_bits $ports [list ${prefix}_in_valid ${prefix}_in_flit ${prefix}_in_credit \
    ${prefix}_out_valid ${prefix}_out_flit ${prefix}_out_credit]]
}

# West and east
# Pins that meet across a channel share y and layer, so that abutting copies
# and the row's own ports line up: a west name's partner on the east edge
# carries the same link the other way.
set west [concat [link_ports $ports west] [link_ports $ports west_express] \
  [port_bits $ports {ring_in_valid ring_in_data scan_in}]]
set east {}
foreach name $west {
  set partner [string map {west_in_ east_out_ west_out_ east_in_ west_express_in_ east_express_out_
    west_express_out_ east_express_in_ ring_in_ ring_out_ scan_in scan_out} $name]
  lappend east [expr {[dict exists $ports $partner] ? $partner : ""}]
}
place_on_edge west M4 $west 1.0 [expr {$height - 1.0}]
place_on_edge east M4 $east 1.0 [expr {$height - 1.0}]

# North: southbound link west of the clock, northbound east of it
set middle [expr {$width / 2}]
place_on_edge north M5 [port_bits $ports {north_in_valid north_in_flit north_in_credit}] 2.0 [expr {$middle - 8.0}]
place_on_edge north M5 [port_bits $ports {north_out_valid north_out_flit north_out_credit}] [expr {$middle + 8.0}] [expr {$width - 2.0}]
place_on_edge north M5 clk $middle $middle

# row-wide controls and status beside the clock
set controls [port_bits $ports {ring_clk core_rst ring_rst scan_en tile_index row_congestion
  congestion_out row_x_base row_y}]
set half [expr {[llength $controls] / 2}]
place_on_edge north M5 [lrange $controls 0 [expr {$half - 1}]] [expr {$middle - 7.0}] [expr {$middle - 1.0}]
place_on_edge north M5 [lrange $controls $half end] [expr {$middle + 1.0}] [expr {$middle + 7.0}]

# South: mesh and local links
place_on_edge south M5 [concat [link_ports $ports south] [link_ports $ports local]] 2.0 [expr {$width - 2.0}]

foreach name [dict keys $ports] {
  if {![dict exists $::placed $name]} {
    utl::error FLW 901 "Port $name has no place on the tile's edges."
  }
}
