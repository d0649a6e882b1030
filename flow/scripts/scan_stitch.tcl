# Tile scan stitch by location after global placement
source $::env(FLOW_ROOT)/flow/scripts/scan.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set ::scan_lockups 0

# the core clock's flops are the main domain
lassign [sync_pairs [scan_flops]] flops followers
set flops [lsort -integer -index 3 $flops]
set count [llength $flops]

# Chains take equal shares of the flops in bands from south to north, each in
# on the west edge and out on the east edge.
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [with_followers [chain_order [lrange $flops $first $last] clk] $followers]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [link_chain $band $in_net scan_$chain]
  drive_scan_out "scan_out\[$chain\]" $out_net {*}[lrange [lindex $band end] 2 3]
  utl::report "Scan chain $chain: [llength $band] flops"
}
utl::report "Scan: [expr {$count + [dict size $followers]}] flops in $chains chains, [dict size $followers] synchronizers, $::scan_lockups lockup latches"
utl::report "Scan enable tree: [scan_enable_tree scan_en]"
