# Tile outline, fixed at the RTL freeze

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The core is whole rows high and whole sites wide, with a margin of four
# rows for the end caps, the grid's ends and the pins' access. The row is
# drawn around this outline, so a netlist that no longer fits at the start
# utilization below is refused here rather than at routing.
set margin 1.080
set core_width $::env(TILE_CORE_WIDTH)
set core_height $::env(TILE_CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::report [format "Tile: %d cells, %.1f um2, die %.3f x %.3f um, start utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > $::env(TILE_MAX_UTILIZATION)} {
  error [format "start utilization %.1f%% is over %.0f%%: the netlist no longer fits the tile's outline" \
    [expr {100 * $utilization}] [expr {100 * $::env(TILE_MAX_UTILIZATION)}]]
}
