# Row scan stitch after global placement
source $::env(FLOW_ROOT)/flow/scripts/scan.tcl
source $::env(FLOW_ROOT)/flow/row/gaps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chains $::env(SCAN_CHAINS)
set ::scan_lockups 0

set flops [scan_flops]
set domains {}
foreach item $flops {
  dict incr domains [lindex $item 1]
}
set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]

# Gaps along the row: the west end, the seven channels, the east end. Each
# row chain runs through the eight tiles' chains of the same number, west to
# east, and takes in the top's own flops in every gap that it crosses. North
# strip flops join the gap nearest to them.
set tiles [lmap index {0 1 2 3 4 5 6 7} {$block findInst u_tile_$index}]
set edges [row_gap_edges $block]
set gap_count [expr {[llength $tiles] + 1}]
# synchronizer pairs stay together in a chain
lassign [sync_pairs $flops] flops followers

set members {}
foreach item $flops {
  set nearest [nearest_gap $edges [lindex $item 2]]
  dict lappend members $nearest $item
}

# In each gap the flops are shared out by height, chain 0 lowest, as in the
# tiles. A channel's chain runs south to north, so its flops go to
# chain_order, which orders by x, with x and y swapped, and back.
proc swap_xy {items} {
  return [lmap item $items {list {*}[lrange $item 0 1] [lindex $item 3] [lindex $item 2]}]
}

proc gap_band {members gap chain chains main ends} {
  if {![dict exists $members $gap]} {
    return {}
  }
  set sorted [lsort -integer -index 3 [dict get $members $gap]]
  set count [llength $sorted]
  set band [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  return [order_band $band $gap $main $ends]
}

proc order_band {band gap main ends} {
  if {[llength $band] == 0} {
    return {}
  }
  if {$gap in $ends} {
    return [chain_order $band $main]
  }
  return [swap_xy [chain_order [swap_xy $band] $main]]
}

# Lockups at a band's ends
# The tiles' chains begin and end in the core domain. A band that starts or
# ends in the ring domain gets a lockup latch there, clocked like the flop
# before it: the core clock at the entry, the band's last flop at the exit.
set core_clock NULL
foreach item $flops {
  if {[lindex $item 1] eq $main} {
    set core_clock [[[lindex $item 0] findITerm CLK] getNet]
    break
  }
}
proc band_lockup {net clock name x y} {
  set latch [new_cell DLLx1_ASAP7_75t_L $name $x $y]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  set out [odb::dbNet_create [ord::get_db_block] ${name}_q]
  [$latch findITerm Q] connect $out
  incr ::scan_lockups
  return $out
}
proc link_band {band net name main core_clock} {
  if {[llength $band] == 0} {
    return $net
  }
  lassign [lindex $band 0] first domain x y
  if {$domain ne $main} {
    set net [band_lockup $net $core_clock ${name}_lockup_entry $x $y]
  }
  set net [link_chain $band $net $name]
  lassign [lindex $band end] last domain x y
  if {$domain ne $main} {
    set net [band_lockup $net [[$last findITerm CLK] getNet] ${name}_lockup_exit $x $y]
  }
  return $net
}

set ends [list 0 [expr {$gap_count - 1}]]

# Bands of every gap and chain. A tile's scan_in pin takes no lockup from the
# ring domain, so a band that ends at a tile with no core flop of its own
# joins the nearest chain's band in its gap that has one, or else borrows a
# core flop from a nearby gap.
set bands {}
for {set gap 0} {$gap < $gap_count} {incr gap} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    dict set bands $gap,$chain [gap_band $members $gap $chain $chains $main $ends]
  }
}
set joined 0
for {set gap 0} {$gap < $gap_count - 1} {incr gap} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [dict get $bands $gap,$chain]
    if {[llength $band] == 0 || [lsearch -index 1 -exact $band $main] >= 0} {
      continue
    }
    set done 0
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
      set other [expr {$chain + $step}]
      if {$other < 0 || $other >= $chains} {
        continue
      }
      set host [dict get $bands $gap,$other]
      if {[lsearch -index 1 -exact $host $main] >= 0} {
        dict set bands $gap,$other [order_band [concat $host $band] $gap $main $ends]
        dict set bands $gap,$chain {}
        incr joined
        set done 1
        break
      }
    }
    if {$done} {
      continue
    }

    # No band of the gap has a core flop: borrow one from the middle of the
    # same chain's band in the nearest gap that has three or more.
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set other [expr {$gap + $step}]
      if {$other < 0 || $other >= $gap_count} {
        continue
      }
      set host [dict get $bands $other,$chain]
      set cores [lsearch -all -index 1 -exact $host $main]
      if {[llength $cores] >= 3} {
        set index [lindex $cores [expr {[llength $cores] / 2}]]
        set borrowed [lindex $host $index]
        dict set bands $other,$chain [lreplace $host $index $index]
        dict set bands $gap,$chain [order_band [concat $band [list $borrowed]] $gap $main $ends]
        incr joined
        break
      }
    }
  }
}
utl::report "Scan: $joined ring-domain bands joined to a neighbour's or given a core flop"
for {set chain 0} {$chain < $chains} {incr chain} {
  set counts {}

  # scan_in to the west end's flops, then into u_tile_0
  set tile_in [[lindex $tiles 0] findITerm "scan_in\[$chain\]"]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set band [with_followers [dict get $bands 0,$chain] $followers]
  set net [link_band $band $in_net scan_west_$chain $main $core_clock]
  $tile_in disconnect
  $tile_in connect $net
  lappend counts [llength $band]

  # each channel's flops between its two tiles
  for {set gap 1} {$gap < $gap_count - 1} {incr gap} {
    set band [with_followers [dict get $bands $gap,$chain] $followers]
    lappend counts [llength $band]
    if {[llength $band] == 0} {
      continue
    }
    set tile_out [[lindex $tiles [expr {$gap - 1}]] findITerm "scan_out\[$chain\]"]
    set tile_in [[lindex $tiles $gap] findITerm "scan_in\[$chain\]"]
    $tile_in disconnect
    set net [link_band $band [$tile_out getNet] scan_channel_[expr {$gap - 1}]_$chain $main $core_clock]
    $tile_in connect $net
  }

  # out of u_tile_7 through the east end's flops to scan_out
  set tile_out [[lindex $tiles end] findITerm "scan_out\[$chain\]"]
  set net [$tile_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_tiles_$chain]
    $tile_out connect $net
  }
  set band [with_followers [dict get $bands [expr {$gap_count - 1}],$chain] $followers]
  set net [link_band $band $net scan_east_$chain $main $core_clock]
  drive_scan_out "scan_out\[$chain\]" $net {*}[lrange [lindex $band end] 2 3]
  lappend counts [llength $band]
  utl::report "Scan chain $chain: [join $counts {, }] flops in the gaps from west to east"
}
utl::report "Scan: [expr {[llength $flops] + [dict size $followers]}] top flops, [dict size $followers] synchronizers, main domain $main, $::scan_lockups lockup latches"

# Scan enable tree
# Case analysis holds scan_en in both modes, so its tree is built for slew
# alone: a driver for each group of up to 24 nearby pins, a driver for each
# gap over those, and a trunk of repeaters from the port to the gap drivers.
# The tiles' pins join the gap east of them. The cells are kept from later
# repairs, which would take apart a tree on a constant net.
proc drive_group {net_name master sinks} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [new_cell $master ${net_name}_buffer [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  set net [odb::dbNet_create $block $net_name]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  lappend ::scan_enable_buffers $buffer
  return [$buffer findITerm A]
}

# pins behind the buffers that global placement has already put on the net
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[enable_sinks $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set enable [[$block findBTerm scan_en] getNet]
set ::scan_enable_buffers {}
set gap_sinks {}
set gap_inputs {}
set groups 0
foreach iterm [enable_sinks $enable] {
  set x [lindex [centre [$iterm getInst]] 0]
  if {[[[$iterm getInst] getMaster] getName] eq "rtr_tile"} {
    set x [[[$iterm getInst] getBBox] xMin]
  }
  set gap 0
  while {$gap < $gap_count - 1 && $x >= [lindex $edges [expr {2 * $gap + 1}]]} {
    incr gap
  }
  dict lappend gap_sinks $gap $iterm
}
dict for {gap sinks} $gap_sinks {
  set drivers {}
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [centre [$a getInst]] 1] - [lindex [centre [$b getInst]] 1]}}}} $sinks]
  for {set start 0} {$start < [llength $sorted]} {incr start 24} {
    lappend drivers [drive_group scan_enable_${gap}_[expr {$start / 24}] BUFx4f_ASAP7_75t_L \
      [lrange $sorted $start [expr {$start + 23}]]]
  }
  lappend gap_inputs [drive_group scan_enable_$gap BUFx12f_ASAP7_75t_L $drivers]
  incr groups [llength $drivers]
}

# trunk from the port
# Repair left the port's net unbuffered, and sign-off read 1.5 ns of slew at
# the far gap drivers. A chain of repeaters runs out from the port both ways,
# one beside each gap driver and more in between every 150 um.
proc trunk_repeater {name x y input_net} {
  set buffer [new_cell BUFx12f_ASAP7_75t_L $name $x $y]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm Y] connect $net
  lappend ::scan_enable_buffers $buffer
  return $net
}

set port_box [[$block findBTerm scan_en] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_y [expr {[$port_box yMin] - 2 * $row_height}]
set step [expr {150 * [$block getDbUnitsPerMicron]}]
set sides {west {} east {}}
foreach input $gap_inputs {
  set x [lindex [centre [$input getInst]] 0]
  dict lappend sides [expr {$x < $port_x ? "west" : "east"}] [list [expr {abs($x - $port_x)}] $x $input]
}
set repeaters 0
dict for {side inputs} $sides {
  set net $enable
  set last_x $port_x
  set direction [expr {$side eq "west" ? -1 : 1}]
  foreach item [lsort -integer -index 0 $inputs] {
    lassign $item distance x input
    while {abs($x - $last_x) > $step} {
      set last_x [expr {$last_x + $direction * $step}]
      set net [trunk_repeater scan_enable_trunk_${side}_[incr repeaters] $last_x $strip_y $net]
    }
    lassign [centre [$input getInst]] x y
    set net [trunk_repeater scan_enable_trunk_${side}_[incr repeaters] $x $y $net]
    $input connect $net
    set last_x $x
  }
}
foreach buffer $::scan_enable_buffers {
  $buffer setDoNotTouch 1
}
utl::report "Scan enable tree: $repeaters trunk repeaters, [dict size $gap_sinks] gap drivers, $groups group drivers, [llength [concat {*}[dict values $gap_sinks]]] pins"
