# Release 1.1 ECO of the routed tile: a ring reset seen during the start-up wait clears the shadow copy
#
# eco/patches/rtl.patch clears u_config_sync.shadow and shadow_valid when
# drop_copy = ring_reset_sync && wait_count != 64. Each of those 64 registers
# keeps its release 1.0 next-state logic, and an AND2 at its D pin takes it to
# zero while drop_copy is high. The new gates go into the gaps that the fillers
# leave, with every release 1.0 cell locked in place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]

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

set new_cells {}
set touched_nets {}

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

# registers that the change clears
set cleared {}
for {set bit 0} {$bit < 63} {incr bit} {
  lappend cleared [find_register "u_config_sync.shadow\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
lappend cleared [find_register "u_config_sync.shadow_valid\$_SDFFE_PP0P_"]

# inputs of drop_copy
set ring_reset_sync [find_register "u_config_sync.u_ring_reset_sync.q\$_DFF_P_"]
set wait_count {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend wait_count [find_register "wait_count\\\[$bit\\\]\$_SDFFE_PP0P_"]
}

# Fillers come out first, and every release 1.0 cell is locked, so that
# legalization moves only the new gates into the freed sites.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# wait_done = wait_count == 64; the flops give QN, so bits 0 to 5 are taken
# as they are and bit 6 through an inverter
set wait_place [centre $wait_count]
set wait_low [new_net eco_wait_low_zero]
set pins {}
foreach bit {1 2 3 4 5} pin {A B C D E} {
  lappend pins $pin [output_net [lindex $wait_count $bit]]
}
add_cell AND5x1_ASAP7_75t_R eco_wait_low_zero_and $wait_place [concat $pins [list Y $wait_low]]

set wait_top [new_net eco_wait_top]
add_cell INVx1_ASAP7_75t_R eco_wait_top_inv $wait_place \
  [list A [output_net [lindex $wait_count 6]] Y $wait_top]

set wait_done [new_net eco_wait_done]
add_cell AND3x1_ASAP7_75t_R eco_wait_done_and $wait_place \
  [list A $wait_low B [output_net [lindex $wait_count 0]] C $wait_top Y $wait_done]

# keep_copy = !drop_copy = !ring_reset_sync || wait_done, one gate for each
# quarter of the cleared registers (sorted by x), placed at their centre
set ring_reset_low [output_net $ring_reset_sync]
set by_x [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $cleared]
set group_size [expr {([llength $by_x] + 3) / 4}]
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $by_x [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set keep [new_net eco_keep_copy_$group]
  add_cell OR2x2_ASAP7_75t_R eco_keep_copy_${group}_or [centre $members] \
    [list A $ring_reset_low B $wait_done Y $keep]

  # next state AND keep_copy at each D pin
  foreach register $members {
    set d_pin [$register findITerm D]
    set old_d [$d_pin getNet]
    set name [string map {\\ {} [ _ ] {}} [lindex [split [$register getName] \$] 0]]
    regsub {^u_config_sync\.} $name {} name
    set new_d [new_net eco_${name}_d]
    $d_pin disconnect
    $d_pin connect $new_d
    add_cell AND2x2_ASAP7_75t_R eco_${name}_clear [$register getLocation] \
      [list A $old_d B $keep Y $new_d]
  }
}
utl::report "ECO: [llength $new_cells] cells added"

# legalize the new cells only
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
  utl::error FLW 953 "ECO: the tile has unrouted nets."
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
