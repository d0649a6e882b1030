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

# North and south
# Rows stack, so each north pin shares x with the south pin that carries the
# same link of the row above: north_in over south_out, west of the clock,
# and north_out over south_in, east of it. Local pins stand half a step
# beside them on the south edge.
proc spread {from to count} {
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$from + $index * $step}]
  }
  return $positions
}

proc place_at {name edge layer position} {
  switch $edge {
    south {set location [list $position 0]}
    north {set location [list $position $::die_height]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  dict set ::placed $name 1
}

set middle [expr {$width / 2}]
foreach {direction partner local from to} [list \
    in out local_in 2.0 [expr {$middle - 8.0}] \
    out in local_out [expr {$middle + 8.0}] [expr {$width - 2.0}]] {
  set names [port_bits $ports [list north_${direction}_valid north_${direction}_flit north_${direction}_credit]]
  set positions [spread $from $to [llength $names]]
  set half_step [expr {([lindex $positions 1] - [lindex $positions 0]) / 2}]
  foreach name $names position $positions {
    place_at $name north M5 $position
    place_at [string map [list north_${direction}_ south_${partner}_] $name] south M5 $position
  }
  set locals [port_bits $ports [list ${local}_valid ${local}_flit ${local}_credit]]
  foreach name $locals position [lrange $positions 0 [expr {[llength $locals] - 1}]] {
    place_at $name south M5 [expr {$position + $half_step}]
  }
}
place_at clk north M5 $middle

# row-wide controls and status beside the clock
set controls [port_bits $ports {ring_clk core_rst ring_rst scan_en tile_index row_congestion
  congestion_out row_x_base row_y}]
set half [expr {[llength $controls] / 2}]
place_on_edge north M5 [lrange $controls 0 [expr {$half - 1}]] [expr {$middle - 7.0}] [expr {$middle - 1.0}]
place_on_edge north M5 [lrange $controls $half end] [expr {$middle + 1.0}] [expr {$middle + 7.0}]

foreach name [dict keys $ports] {
  if {![dict exists $::placed $name]} {
    utl::error FLW 901 "Port $name has no place on the tile's edges."
  }
}
