# Flat timing of the row with its tile copies, one mode at one corner

foreach name {FLAT_LIBS FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TILE_SDC FLAT_ROW_NETLIST FLAT_ROW_SPEF
              FLAT_SDC FLAT_RUN FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list {*}$::env(FLAT_LIBS) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_TILE_SDC) \
                $::env(FLAT_ROW_NETLIST) $::env(FLAT_ROW_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set details $::env(FLAT_OUT)/$::env(FLAT_RUN).rpt
set partial $::env(FLAT_OUT)/$::env(FLAT_RUN).partial
set results [open $partial w]
close [open $details w]

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_ROW_NETLIST)
link_design -hier rtr_row

# A tile that the tile netlist does not define links as an empty box, so
# every copy must come out hierarchical.
set tiles [get_cells * -filter "ref_name == rtr_tile"]
if {![llength $tiles]} {
  error "the row netlist has no rtr_tile instance"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    error "[get_full_name $tile] is an empty box: rtr_tile is not defined by $::env(FLAT_TILE_NETLIST)"
  }
}

# parasitics, the row's own nets and then each tile copy
read_spef $::env(FLAT_ROW_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# constraints
# The SDC's port delays count from the mean arrival of the built trees.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# unannotated drivers
# A driver whose net has no load needs no parasitics, and the routed
# netlists keep a few such dangling outputs.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
}
puts $results "unannotated [llength $missing] [join [lrange $missing 0 4] ,]"

# setup and hold over all endpoints
set far 1e29
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  if {$worst > $far} {
    error "no $check check is timed in $::env(FLAT_SDC)"
  }
  set failing {}
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      dict set failing [get_full_name [get_property $end endpoint]] 1
    }
  }
  puts $results [format "slack %s %.2f %.2f %d" $check $worst [total_negative_slack -$delay] [dict size $failing]]

  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  foreach end [lrange $ends 0 4] {
    puts $results [format "path %s %.2f %s %s" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap} -digits 2 >> $details
}

# express segments at the row's edges
# Each runs between a tile's express pins and the stage at the row's edge:
# about 414 um from u_tile_3 and u_tile_4, and 6 um from u_tile_0 and
# u_tile_7. The tiles' other express pins meet the stages in the channels.
# The wire figure is the delay outside the tile on the worst setup path,
# from the tile's boundary cell to the stage or back, derated late.
proc outside_delay {end} {
  set total 0.0
  set previous {}
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    set outside [expr {![string match u_tile_*/* [get_full_name [get_property $point pin]]]}]
    if {$previous ne "" && ($outside || [lindex $previous 1])} {
      set total [expr {$total + $arrival - [lindex $previous 0]}]
    }
    set previous [list $arrival $outside]
  }
  return $total
}
proc segment {name patterns} {
  global results details
  foreach {direction flow} {output out input in} {
    set pins [get_pins -quiet $patterns -filter "direction == $direction"]
    if {![llength $pins]} {
      error "no express pins match $patterns"
    }
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -through $pins -sort_by_slack -group_path_count 1]
      if {![llength $ends]} {
        error "no timed path through $patterns ($direction)"
      }
      lappend slacks [get_property [lindex $ends 0] slack]
      if {$delay eq "max"} {
        set wire [outside_delay [lindex $ends 0]]
      }
      set channel [open $details a]
      puts $channel "\nExpress segment $name, tile $direction, [expr {$delay eq "max" ? "setup" : "hold"}]"
      close $channel
      report_checks -path_delay $delay -through $pins -format full_clock_expanded -fields {slew cap} -digits 2 >> $details
    }
    puts $results [format "segment %s %s %.2f %.2f %.2f" $name $flow {*}$slacks $wire]
  }
}
segment u_tile_3_west_414um u_tile_3/west_express_*
segment u_tile_4_east_414um u_tile_4/east_express_*
segment u_tile_0_west_6um u_tile_0/west_express_*
segment u_tile_7_east_6um u_tile_7/east_express_*
segment channels {u_tile_0/east_express_* u_tile_1/east_express_* u_tile_2/east_express_* u_tile_3/east_express_*
  u_tile_4/west_express_* u_tile_5/west_express_* u_tile_6/west_express_* u_tile_7/west_express_*}

# hold inside the tiles, flat and alone
# Register to register within one tile copy, so that the port paths, whose
# budgets differ between the levels, stay out of the comparison.
proc inside_hold {from to same_tile} {
  set ends [find_timing_paths -path_delay min -from $from -to $to -sort_by_slack -group_path_count 200 \
    -endpoint_path_count 1]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {!$same_tile || [lindex [split $start /] 0] eq [lindex [split $finish /] 0]} {
      return [list [get_property $end slack] $start $finish]
    }
  }
  error "no register to register hold path inside a tile"
}
proc in_tiles {pins} {
  lmap pin $pins {expr {[string match u_tile_* [get_full_name $pin]] ? $pin : [continue]}}
}
set flat [inside_hold [in_tiles [all_registers -clock_pins]] [in_tiles [all_registers -data_pins]] 1]

link_design -hier rtr_tile
read_spef $::env(FLAT_TILE_SPEF)
read_sdc $::env(FLAT_TILE_SDC)
set_propagated_clock [all_clocks]
set alone [inside_hold [all_registers -clock_pins] [all_registers -data_pins] 0]
puts $results [format "inside_hold %.2f %.2f %s %s" [lindex $flat 0] [lindex $alone 0] [lindex $flat 1] [lindex $flat 2]]

close $results
file rename -force $partial $::env(FLAT_OUT)/$::env(FLAT_RUN).txt
