# Static drop of one level's supply grid, for the placement table

set out $::env(IR_OUT)
set scale $::env(IR_SCALE)

read_db $::env(IR_DB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The platform gives M8 and M9 no resistance, and the analysis stops on a
# layer without one.
foreach layer {M8 M9} {
  if {[$tech findLayer $layer] ne "NULL"} {
    set_layer_rc -layer $layer -resistance $::env(IR_UPPER_RESISTANCE)
  }
}
report_layer_rc

# hardened blocks
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
    set is_block([$inst getName]) 1
  }
}
set placements [open $out/placements.csv w]
puts $placements "instance,master,x_um,y_um,width_um,height_um"
set dbu [$block getDbUnitsPerMicron]
foreach inst $blocks {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $placements [join [list [$inst getName] [$master getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]] ,]
}
close $placements

# Cell power
# A recorded table of the workload's power gives each cell its own figure.
# Without one, the router's estimate at its default activity stands in.
set cell_watts 0.0
set cells 0
if {$::env(IR_INSTANCE_POWER) ne ""} {
  set table [open $::env(IR_INSTANCE_POWER)]
  gets $table
  set unknown {}
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend unknown $name
      continue
    }
    set listed([$inst getName]) 1
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
    set cell_watts [expr {$cell_watts + $scale * $watts}]
    incr cells
  }
  close $table
  set unlisted {}
  foreach inst [$block getInsts] {
    if {![info exists listed([$inst getName])] && ![info exists is_block([$inst getName])]} {
      lappend unlisted [$inst getName]
    }
  }
  if {[llength $unknown] > 0 || [llength $unlisted] > 0} {
    puts "IR ERROR $::env(IR_INSTANCE_POWER) is of another layout: [llength $unknown] of its\
      cells are not in the database (first [lrange $unknown 0 2]) and [llength $unlisted] cells\
      have no entry (first [lrange $unlisted 0 2]); rerun the power check on this layout"
    exit 1
  }
} else {
  read_sdc $::env(IR_SDC)
  read_spef $::env(IR_SPEF)
  foreach inst [get_cells *] {
    if {[info exists is_block([get_name $inst])]} {
      continue
    }
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {$watts > 0} {
      set_pdnsim_inst_power -inst [get_name $inst] -power [expr {$scale * $watts}]
      set cell_watts [expr {$cell_watts + $scale * $watts}]
      incr cells
    }
  }
}
puts "IR cells $cells drawing $cell_watts W"

# each hardened block draws its own recorded power
if {[llength $blocks] > 0} {
  set block_watts [expr {$scale * $::env(IR_BLOCK_POWER_W)}]
  foreach inst $blocks {
    set_pdnsim_inst_power -inst [$inst getName] -power $block_watts
  }
  puts "IR blocks [llength $blocks] drawing $block_watts W each"
}

# Drop per net
# Without a list of feed points the net is fed over its own pins. A hardened
# block's current is spread over its pin shapes, and its line in the voltage
# file holds the worst of their nodes.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set sources {}
  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set sources [list -vsrc $::env(IR_SOURCES)/$net.vsrc]
  }
  analyze_power_grid -net $net {*}$sources -error_file $out/$net.errors.txt \
    -voltage_file $out/$net.voltage.csv
  puts "IR done $net"
}
