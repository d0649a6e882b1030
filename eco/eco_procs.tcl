# Procedures of the release 1.1 ECO stages of the tile and the row

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO: no register $name in the start database."
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 951 "ECO: $name is a [[$inst getMaster] getName], not a scan flop."
  }
  return $inst
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 952 "ECO: [$inst getName] drives no net."
  }
  return $net
}

proc add_cell {master_name name location pins} {
  upvar new_cells new_cells touched_nets touched_nets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Fillers come out first, and every placed cell is locked, so that
# legalization moves only the new gates into the freed sites.
proc eco_start {} {
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  return $locked
}

# A port's one load, which the flow made a buffer
proc port_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 955 "ECO: no port $port."
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match {[BH][UB]*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 956 "ECO: $port does not feed exactly one buffer."
  }
  return [[lindex $loads 0] getInst]
}

proc buffered_port {port} {
  return [[[port_buffer $port] findITerm Y] getNet]
}

# Legalize the new cells only, reroute every net whose pins changed, fill,
# and write the database as the stage's result.
proc eco_finish {level locked new_cells touched_nets} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -instances $new_cells -left 2 -right 2
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # reroute every net whose pins changed
  set touched_nets [lsort -unique $touched_nets]
  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO: [llength $touched_nets] nets rerouted"
  global_route -end_incremental

  set droute_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend droute_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$droute_args

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  if {![design_is_routed]} {
    utl::error FLW 953 "ECO: the $level has unrouted nets."
  }

  # every new cell on the grid
  set unpowered 0
  foreach inst $new_cells {
    foreach supply {VDD VSS} {
      if {[[$inst findITerm $supply] getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered > 0} {
    utl::error FLW 954 "ECO: $unpowered supply pins of new cells are open."
  }

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
