# Tile outline from the synthesized cell area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core height in whole rows and width in whole sites, with a margin of four
# rows for the end caps, the grid's ends and the pins' access.
set row_height 0.270
set site_width 0.054
set margin 1.080
set core_area [expr {$cell_area / $::env(TILE_UTILIZATION)}]
set core_height [expr {round(sqrt($core_area / $::env(TILE_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::report "Tile: [llength [$block getInsts]] cells, [format %.1f $cell_area] um2, die [format {%.3f x %.3f} $die_width $die_height] um"
