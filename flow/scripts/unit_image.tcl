# Picture of the placed tile with each unit's cells in its own colour
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# highlight group of each unit: green, yellow, cyan, magenta, red and blue
set colours {g_input 0 g_output 1 u_crossbar 2 u_vc_allocator 3 u_switch_allocator 4
  u_ring_node 7 u_config_sync 7 u_status_counters 7}
set port_names {N S E W EX WX L}

set prefixes {}
foreach prefix $::env(IMAGE_UNITS) {
  if {![regexp {^(\w+)(?:\[(\d+)\])?\.$} $prefix -> base port]} {
    error "unit prefix $prefix is not of the form name. or name\[N\]."
  }
  if {![dict exists $colours $base]} {
    error "unit $base has no colour"
  }
  if {$port ne ""} {
    set label "[expr {$base eq "g_input" ? "in" : "out"}] [lindex $port_names $port]"
  } else {
    set label [string map {u_ "" _allocator "" vc VA switch SA crossbar xbar _counters "" _sync "" _node ""} $base]
  }
  lappend prefixes $prefix [dict get $colours $base] $label
}

# Cells that the layout added stay grey. Remapped cells are logic that setup
# repair rebuilt, so they keep the colour of their unit.
set added {^(hold|rebuffer|input|output|load_slew|max_cap|max_length|wire|split|clkbuf|clock_|ring_clk_delay|ring_delay|port_buffer|scan_|TAP_|PHY_|FILLER)}

set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {prefix group label} $prefixes {
    if {[string first $prefix $name] == 0} {
      dict set unit $inst $prefix
      lappend queue $inst
      break
    }
  }
}

# Synthesis named only the registers and clock gates of each unit. A logic
# cell takes the unit of the nearest named cell that it feeds, found by a
# search back from every named cell at once, through the added buffers.
set next 0
while {$next < [llength $queue]} {
  set inst [lindex $queue $next]
  incr next
  set prefix [dict get $unit $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $unit $source] || [[$source getMaster] isSequential]} {
        continue
      }
      dict set unit $source $prefix
      lappend queue $source
    }
  }
}

# Cells and centre of each unit. An output port's logic is spread over the
# centre, so its label is left out and only its colour marks it. A label
# that would cover another is moved below it.
set members [dict create]
set centres [dict create]
dict for {inst prefix} $unit {
  if {[regexp $added [$inst getName]]} {
    continue
  }
  dict lappend members $prefix [$inst getName]
  set box [$inst getBBox]
  dict lappend centres $prefix [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set labels {}
foreach {prefix group label} $prefixes {
  set sum_x 0.0
  set sum_y 0.0
  set points [dict get $centres $prefix]
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {![string match out* $label]} {
    foreach {other_x other_y other} $labels {
      if {abs($other_x - $x) < 10.0 && abs($other_y - $y) < 3.0} {
        set y [expr {$other_y - 3.0}]
      }
    }
    lappend labels $x $y $label
  }
  puts [format "%-22s %-6s group %d %6d cells at (%5.1f, %5.1f)" $prefix $label $group $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Highlights exist only while the window does, so they are drawn and saved by
# a script that the window runs before it closes.
proc draw_units {prefixes members labels} {
  foreach {prefix group label} $prefixes {
    foreach name [dict get $members $prefix] {
      gui::highlight_inst $name $group
    }
  }
  foreach {x y label} $labels {
    gui::add_label $x $y $label center white 14
  }
  set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
  save_image -width $width -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $::env(IMAGE_PNG)
  gui::hide
}
gui::show [list draw_units $prefixes $members $labels] false
