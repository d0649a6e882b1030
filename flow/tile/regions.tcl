# Placement regions: buffers and output registers against their own edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]

# The cells that TILE_REGION_CELLS names go with the edge of their port's
# link. Port numbers follow the package: 0 north, 1 south, 2 east, 3 west,
# 4 east express, 5 west express, 6 local.
set edge_ports {north {0} south {1 6} east {2 4} west {3 5}}
set members {}
set area [dict create north 0 south 0 east 0 west 0]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$::env(TILE_REGION_CELLS) ne "" && [regexp $::env(TILE_REGION_CELLS) $name -> kind port]} {
    dict for {edge ports} $edge_ports {
      if {$port in $ports} {
        dict lappend members $edge $inst
        set master [$inst getMaster]
        dict incr area $edge [expr {[$master getWidth] * [$master getHeight]}]
      }
    }
  }
}

# Strip depths from the cells they hold. The placer closes a region that
# holds cells to every other cell, clock and repair buffers too, so the
# strips are packed close to the placement density and the centre band that
# they leave takes the crossbar, the allocators, the rest of each port and
# all buffers. East and west
# strips run the full height, north and south ones between them.
set density $::env(TILE_REGION_DENSITY)
set row [expr {round(0.270 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
proc snapped {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
set west_depth [snapped [expr {[dict get $area west] / ($y1 - $y0) / $density}] $site]
set east_depth [snapped [expr {[dict get $area east] / ($y1 - $y0) / $density}] $site]
set inner_width [expr {$x1 - $x0 - $west_depth - $east_depth}]
set north_depth [snapped [expr {[dict get $area north] / $inner_width / $density}] $row]
set south_depth [snapped [expr {[dict get $area south] / $inner_width / $density}] $row]

set boxes [dict create \
  west [list $x0 $y0 [expr {$x0 + $west_depth}] $y1] \
  east [list [expr {$x1 - $east_depth}] $y0 $x1 $y1] \
  north [list [expr {$x0 + $west_depth}] [expr {$y1 - $north_depth}] [expr {$x1 - $east_depth}] $y1] \
  south [list [expr {$x0 + $west_depth}] $y0 [expr {$x1 - $east_depth}] [expr {$y0 + $south_depth}]]]

dict for {name box} $boxes {
  if {![dict exists $members $name]} {
    continue
  }
  set region [odb::dbRegion_create $block ${name}_band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${name}_band]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  utl::report [format "Region %-6s %4d cells in %.1f x %.1f um" $name [llength [dict get $members $name]] \
    [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
}
