# Row outline from the tile's size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster rtr_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

# The width is a whole number of bump periods, so that every abutting copy
# sees the same bumps; what the tiles and channels leave goes to the two ends.
set pitch $::env(ROW_PITCH)
set channel $::env(ROW_CHANNEL)
set tiles_width [expr {8 * $tile_width + 7 * $channel}]
set die_width [expr {ceil(($tiles_width + 2 * $::env(ROW_END_MIN)) / $pitch) * $pitch}]
set die_height [expr {ceil(($tile_height + $::env(ROW_NORTH_STRIP) + 5.0) / $pitch) * $pitch}]

set margin 1.080
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::report [format "Row: die %.0f x %.0f um, tiles %.3f x %.3f um, ends %.1f um" $die_width $die_height \
  $tile_width $tile_height [expr {($die_width - $tiles_width) / 2}]]
