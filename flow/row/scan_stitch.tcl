# Row scan stitch after global placement
source $::env(FLOW_ROOT)/flow/scripts/scan.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set ::scan_lockups 0

# Each row chain runs through the eight tiles' chains of the same number,
# west to east, with the top's own flops at its two ends: those west of the
# middle before u_tile_0 and those east of it after u_tile_7. The tiles'
# chains start and end in the core domain.
set flops [scan_flops]
set domains {}
foreach item $flops {
  dict incr domains [lindex $item 1]
}
set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set west {}
set east {}
foreach item $flops {
  if {[lindex $item 2] < $middle} {
    lappend west $item
  } else {
    lappend east $item
  }
}
set west [lsort -integer -index 3 $west]
set east [lsort -integer -index 3 $east]

set first_tile [$block findInst u_tile_0]
set last_tile [$block findInst u_tile_7]
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [chain_order [lrange $west [expr {$chain * [llength $west] / $chains}] \
    [expr {($chain + 1) * [llength $west] / $chains - 1}]] $main]
  set tail [chain_order [lrange $east [expr {$chain * [llength $east] / $chains}] \
    [expr {($chain + 1) * [llength $east] / $chains - 1}]] $main]

  # scan_in to the western flops, then into u_tile_0
  set tile_in [$first_tile findITerm "scan_in\[$chain\]"]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [link_chain $head $in_net scan_west_$chain]
  $tile_in disconnect
  $tile_in connect $net

  # out of u_tile_7 through the eastern flops to scan_out
  set tile_out [$last_tile findITerm "scan_out\[$chain\]"]
  set net [$tile_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_tiles_$chain]
    $tile_out connect $net
  }
  set net [link_chain $tail $net scan_east_$chain]
  drive_scan_out "scan_out\[$chain\]" $net {*}[lrange [lindex $tail end] 2 3]
  utl::report "Scan chain $chain: [llength $head] flops, the tiles, [llength $tail] flops"
}
utl::report "Scan: [llength $flops] top flops, main domain $main, $::scan_lockups lockup latches"
utl::report "Scan enable tree: [scan_enable_tree scan_en]"
