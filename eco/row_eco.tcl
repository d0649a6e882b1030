# Release 1.1 ECO of the routed row
#
# eco/patches/rtl.patch has the ring master write its row registers into data
# bits 15:0 of each update that it passes to the tiles: the staged ones for an
# update to node 15, which commits them in the same edge, and the committed
# ones for an update to one tile. Each of those 16 frame registers keeps its
# release 1.0 next state for every other frame, through an AO222 at its D pin
# whose selects come from a decode of the incoming frame. New nets that reach
# from one group of the master's registers to the other are buffered.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

source [file join [file dirname [info script]] eco_procs.tcl]

set new_cells {}
set touched_nets {}

# The flops give QN, so each row register's value comes from a new inverter
# beside it. The inverters that the registers already feed drive long nets
# to the tiles, and a further load on them breaks the slew limit.
proc register_value {inst} {
  upvar new_cells new_cells touched_nets touched_nets
  set name [string map {\\ {} [ _ ] {}} [lindex [split [$inst getName] \$] 0]]
  regsub {^u_ring_master\.} $name {} name
  set value [new_net eco_${name}_value]
  add_cell INVx2_ASAP7_75t_R eco_${name}_inv [$inst getLocation] [list A [output_net $inst] Y $value]
  return $value
}

# The ring master's registers lie in two groups 300 um apart, so a new net
# whose loads are far from its driver gets a chain of buffers to each group
# of loads, one buffer for every 100 um of the way.
proc buffer_far_loads {net} {
  upvar new_cells new_cells touched_nets touched_nets
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {100 * $microns}]
  set group_gap [expr {60 * $microns}]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  lassign [$driver getLocation] driver_x driver_y

  # loads in groups along x
  set by_x [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set groups {}
  set group {}
  set last_x {}
  foreach entry $by_x {
    lassign $entry iterm x
    if {$last_x ne {} && $x - $last_x > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
    set last_x $x
  }
  lappend groups $group

  set chain 0
  foreach group $groups {
    lassign [centre [lmap iterm $group {$iterm getInst}]] group_x group_y
    set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
    set buffers [expr {$distance / $step}]
    if {$buffers == 0} {
      continue
    }
    set feed $net
    for {set index 1} {$index <= $buffers} {incr index} {
      set fraction [expr {double($index) / ($buffers + 1)}]
      set x [expr {round($driver_x + ($group_x - $driver_x) * $fraction)}]
      set y [expr {round($driver_y + ($group_y - $driver_y) * $fraction)}]
      set name [$net getName]_chain${chain}_$index
      set out [new_net $name]
      add_cell BUFx4_ASAP7_75t_R ${name}_buf [list $x $y] [list A $feed Y $out]
      set feed $out
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $feed
    }
    incr chain
  }
}

set locked [eco_start]

# registers of the change
set frame_registers {}
set staged_values {}
set committed_values {}
foreach staged {x_base_staged y_staged} committed {row_x_base row_y} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend staged_values [register_value [find_register "u_ring_master.$staged\\\[$bit\\\]\$_DFFE_PP_"]]
    lappend committed_values [register_value [find_register "u_ring_master.$committed\\\[$bit\\\]\$_DFFE_PP_"]]
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend frame_registers [find_register "u_ring_master.ring_out_data\\\[$bit\\\]\$_DFF_P_"]
}

# frame fields: data 31:0, addr 39:32, node 43:40, row 49:44, op 51:50
proc frame_field {first count} {
  set nets {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend nets [buffered_port "ring_in_data\[$bit\]"]
  }
  return $nets
}

lassign [frame_field 40 4] node0 node1 node2 node3
lassign [frame_field 44 6] row0 row1 row2 row3 row4 row5
lassign [frame_field 50 2] op0 op1
# Every port of the row meets a buffer first, so the decode reads each frame
# bit after it.
set valid [buffered_port ring_in_valid]
set port_buffers [list [port_buffer ring_in_valid]]
for {set bit 40} {$bit < 52} {incr bit} {
  lappend port_buffers [port_buffer "ring_in_data\[$bit\]"]
}
set decode_place [centre $port_buffers]

# update for this row: valid, op 2, row field 0
set row_zero_low [new_net eco_row_zero_low]
add_cell NOR3x1_ASAP7_75t_R eco_row_zero_low_nor $decode_place \
  [list A $row0 B $row1 C $row2 Y $row_zero_low]
set row_zero_high [new_net eco_row_zero_high]
add_cell NOR3x1_ASAP7_75t_R eco_row_zero_high_nor $decode_place \
  [list A $row3 B $row4 C $row5 Y $row_zero_high]
set op_low_clear [new_net eco_op_low_clear]
add_cell INVx1_ASAP7_75t_R eco_op_low_clear_inv $decode_place [list A $op0 Y $op_low_clear]
set row_update [new_net eco_row_update]
add_cell AND5x1_ASAP7_75t_R eco_row_update_and $decode_place \
  [list A $valid B $op1 C $op_low_clear D $row_zero_low E $row_zero_high Y $row_update]

# node 1 to 8 (a tile) and node 15 (all)
set node_low_any [new_net eco_node_low_any]
add_cell OR3x1_ASAP7_75t_R eco_node_low_any_or $decode_place \
  [list A $node0 B $node1 C $node2 Y $node_low_any]
# node 1 to 8 is node3 != (node & 7 != 0), written without an XOR, whose
# arcs the fast corner's Liberty leaves out
set node_over_7_low [new_net eco_node_over_7_low]
add_cell NAND2x1_ASAP7_75t_R eco_node_over_7_low_nand $decode_place [list A $node3 B $node_low_any Y $node_over_7_low]
set to_tile [new_net eco_to_tile]
add_cell OA21x2_ASAP7_75t_R eco_to_tile_oa $decode_place \
  [list A1 $node3 A2 $node_low_any B $node_over_7_low Y $to_tile]
set to_all [new_net eco_to_all]
add_cell AND4x1_ASAP7_75t_R eco_to_all_and $decode_place \
  [list A $node0 B $node1 C $node2 D $node3 Y $to_all]

# selects: staged for node 15, committed for one tile, else the old next state
set take_staged [new_net eco_take_staged]
add_cell AND2x4_ASAP7_75t_R eco_take_staged_and $decode_place [list A $row_update B $to_all Y $take_staged]
set take_committed [new_net eco_take_committed]
add_cell AND2x4_ASAP7_75t_R eco_take_committed_and $decode_place [list A $row_update B $to_tile Y $take_committed]
set keep_frame [new_net eco_keep_frame]
add_cell NOR2x2_ASAP7_75t_R eco_keep_frame_nor $decode_place [list A $take_staged B $take_committed Y $keep_frame]

# D = keep_frame & old next state | take_staged & staged | take_committed & committed
foreach register $frame_registers staged $staged_values committed $committed_values {
  set d_pin [$register findITerm D]
  set old_d [$d_pin getNet]
  set bit [lsearch -exact $frame_registers $register]
  set new_d [new_net eco_ring_out_data_${bit}_d]
  $d_pin disconnect
  $d_pin connect $new_d
  add_cell AO222x2_ASAP7_75t_R eco_ring_out_data_${bit}_row [$register getLocation] \
    [list A1 $keep_frame A2 $old_d B1 $take_staged B2 $staged C1 $take_committed C2 $committed Y $new_d]
}

# buffers on the new nets that reach far
foreach net [lsort -unique $touched_nets] {
  if {[string match eco_* [$net getName]]} {
    buffer_far_loads $net
  }
}
utl::report "ECO: [llength $new_cells] cells added"

eco_finish row $locked $new_cells $touched_nets
