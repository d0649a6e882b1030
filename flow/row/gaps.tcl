# Gaps along the row: the west end, the seven channels and the east end

# x edges of every gap, west to east, two numbers a gap
proc row_gap_edges {block} {
  set die [$block getDieArea]
  set edges [list [$die xMin]]
  foreach index {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_tile_$index] getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  lappend edges [$die xMax]
  return $edges
}

# the gap nearest to x
proc nearest_gap {edges x} {
  set nearest 0
  set nearest_distance ""
  for {set gap 0} {$gap < [llength $edges] / 2} {incr gap} {
    set low [lindex $edges [expr {2 * $gap}]]
    set high [lindex $edges [expr {2 * $gap + 1}]]
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $gap
      set nearest_distance $distance
    }
  }
  return $nearest
}
