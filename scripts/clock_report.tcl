# Clock trees of one routed level at one corner and mode

foreach name {CLOCK_LIBS CLOCK_DB CLOCK_SPEF CLOCK_SDC CLOCK_RUN CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set macro_lefs [expr {[info exists ::env(CLOCK_MACRO_LEFS)] ? $::env(CLOCK_MACRO_LEFS) : ""}]
foreach file [list {*}$::env(CLOCK_LIBS) {*}$macro_lefs $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set details $::env(CLOCK_OUT)/$::env(CLOCK_RUN).rpt
set partial $::env(CLOCK_OUT)/$::env(CLOCK_RUN).partial
set results [open $partial w]
set report [open $details w]

# libraries and layout
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro abstracts
# The database keeps the macro masters that it was routed with, so an
# abstract on disk is read only where one is missing, and must otherwise
# have the same outline as the database's.
foreach lef $macro_lefs {
  set text [read [set channel [open $lef]]]
  close $channel
  if {![regexp {MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> macro width height]} {
    error "$lef holds no macro with a size"
  }
  set master [$db findMaster $macro]
  if {$master eq "NULL"} {
    read_lef $lef
    continue
  }
  set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  if {abs([lindex $size 0] - $width) > 1e-3 || abs([lindex $size 1] - $height) > 1e-3} {
    error "$macro is $width x $height um in $lef but [join $size { x }] um in $::env(CLOCK_DB)"
  }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      error "macro [$master getName] has no Liberty view in CLOCK_LIBS"
    }
  }
}

# parasitics and constraints
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# cell area over core area, fill and decap left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $results [format "utilization %.1f %.1f %.2f" [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
  [expr {100 * $cell_area / $core_area}]]

# clock-path slew limits as loaded
# The timer's own copy of the constraints shows the limit that each clock
# took, whatever form the SDC gave it in.
set written $::env(CLOCK_OUT)/$::env(CLOCK_RUN).sdc
write_sdc $written
set channel [open $written]
set limits {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set_max_transition\s+-clock_path\s+(?:-(?:rise|fall)\s+)?(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} \
         $line -> value names]} {
    foreach clock $names {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
}
close $channel
if {![dict size $limits]} {
  error "the SDC sets no clock-path slew limit"
}

# every pin of a clock's tree, from its source to the register and macro clock pins
proc clock_names {object} {
  lmap clock [get_property $object clocks] {get_name $clock}
}
proc tree_pins {clock} {
  set name [get_name $clock]
  set queue [get_property $clock sources]
  set found {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [get_nets -quiet -of_objects [lindex $queue $index]]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[dict exists $found [get_full_name $pin]] || $name ni [clock_names $pin]} continue
      dict set found [get_full_name $pin] $pin
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {$name in [clock_names $output] && ![dict exists $found [get_full_name $output]]} {
          dict set found [get_full_name $output] $output
          lappend queue $output
        }
      }
    }
  }
  return [dict values $found]
}

# arrival midway between early and late, so that the derates cancel
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc extremes {pins} {
  if {![llength $pins]} {
    return "- -"
  }
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  format "%.1f %.1f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}
proc spread {values} {
  if {![llength $values]} {
    return "0 - - -"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%d %.1f %.1f %.1f" [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# data ports, without the clocks, resets, test controls and straps
set data_inputs {}
set data_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {[regexp {^(clk|ring_clk|scan_clk|.*rst.*|test_mode|scan_.*|tile_index.*)$} $port_name]} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
if {![llength $data_inputs] || ![llength $data_outputs]} {
  error "no data ports found"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [tree_pins $clock]
  if {![llength $pins]} {
    puts $results "clock $name reaches no pin"
    continue
  }
  if {![dict exists $limits $name]} {
    error "the SDC sets no clock-path slew limit on $name"
  }
  set limit [dict get $limits $name]

  # sinks
  set registers {}
  set macros {}
  set register_pins {}
  set macro_pins {}
  set sink_of {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$name ni [clock_names $pin]} continue
    set cell [get_cells -of_objects $pin]
    dict set sink_of [get_full_name $cell] $pin
    if {[get_property $cell is_macro]} {
      lappend macros [arrival $pin]
      lappend macro_pins $pin
    } else {
      lappend registers [arrival $pin]
      lappend register_pins $pin
    }
  }
  puts $results "sinks $name registers [spread $registers] macros [spread $macros]"
  puts $results "insertion $name registers [extremes $register_pins] macros [extremes $macro_pins]"
  puts $results [format "source_slew %s %.1f" $name \
    [tcl::mathfunc::max {*}[lmap source [get_property $clock sources] {get_property $source slew_max}]]]

  # Sinks next to the data ports: the first register after an input and
  # the last before an output, with no other register between.
  set edge_cells {}
  foreach object [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {[catch {get_cells -of_objects $object} cell] || $cell eq ""} continue
    dict set edge_cells [get_full_name $cell] 1
  }
  set edge_registers {}
  set edge_macros {}
  set edge_register_pins {}
  set edge_macro_pins {}
  foreach cell [dict keys $edge_cells] {
    if {![dict exists $sink_of $cell]} continue
    set pin [dict get $sink_of $cell]
    if {[get_property [get_cells $cell] is_macro]} {
      lappend edge_macros [arrival $pin]
      lappend edge_macro_pins $pin
    } else {
      lappend edge_registers [arrival $pin]
      lappend edge_register_pins $pin
    }
  }
  puts $results "edge $name registers [spread $edge_registers] macros [spread $edge_macros]"
  puts $results "edge_insertion $name registers [extremes $edge_register_pins] macros [extremes $edge_macro_pins]"

  # slew at each tree pin, the source port included
  set worst {0 -}
  set over {}
  foreach object [concat [get_property $clock sources] $pins] {
    set slew [get_property $object slew_max]
    set pin_name [get_full_name $object]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $pin_name]
    }
    if {$slew > $limit} {
      lappend over [list $slew $pin_name]
    }
  }
  puts $results [format "slew %s %d %.1f %s %s %d" $name [llength $pins] [lindex $worst 0] [lindex $worst 1] $limit \
    [llength $over]]
  puts $report "Clock $name: [llength $pins] tree pins, limit $limit, worst [lindex $worst 1] [lindex $worst 0]"
  foreach entry [lsort -real -decreasing -index 0 $over] {
    puts $report [format "  over the limit %8.1f  %s" {*}$entry]
  }
}
close $report
close $results
file rename -force $partial $::env(CLOCK_OUT)/$::env(CLOCK_RUN).txt
