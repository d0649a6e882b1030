# Release 1.1 ECO of the routed tile
#
# eco/patches/rtl.patch clears u_config_sync.shadow and shadow_valid when
# drop_copy = ring_reset_sync && wait_count != 64. Each of those 64 registers
# keeps its release 1.0 next-state logic, and an AND2 at its D pin takes it to
# zero while drop_copy is high. The new gates go into the gaps that the fillers
# leave, with every release 1.0 cell locked in place. The patch also has an
# update commit the row registers from its frame, which moves 16 gate inputs
# and adds no cell.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

source [file join [file dirname [info script]] eco_procs.tcl]

set new_cells {}
set touched_nets {}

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

set locked [eco_start]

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

# An update commits the row registers from its own frame, data bits 15:0,
# rather than from the row_x_base and row_y ports. Each port's input buffer
# feeds one gate of the committed register's next state, which moves to the
# buffered ring_in_data bit. The port buffers stay, so that the tile's pins
# load the row as before.
set rewired 0
foreach port {row_x_base row_y} first_data_bit {0 8} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set old_net [buffered_port "$port\[$bit\]"]
    set loads {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 957 "ECO: $port\[$bit\] has [llength $loads] loads, not one."
    }
    set data_bit [expr {$first_data_bit + $bit}]
    set new_net [buffered_port "ring_in_data\[$data_bit\]"]
    set load [lindex $loads 0]
    $load disconnect
    $load connect $new_net
    lappend touched_nets $old_net $new_net
    incr rewired
  }
}
utl::report "ECO: $rewired row register inputs moved to the update frame"

eco_finish tile $locked $new_cells $touched_nets
