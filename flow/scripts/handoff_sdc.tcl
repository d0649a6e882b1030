# Stand-alone copy of an SDC, with the mean clock arrival written out

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(HANDOFF_DEF)

# The platform has one RC rule set, so every corner reads the same SPEF.
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# run the SDC
# Commands run one at a time, so that each clock's arrival is taken with
# exactly the clocks and case analysis that the SDC has set up to that point.
set ::clock_tree_built 1
set source_file [open $::env(HANDOFF_SDC_IN)]
set lines [split [string trimright [read $source_file] \n] \n]
close $source_file

set helper {^\s*source\s+\S*/signoff/sdc\.tcl\s*$}
set use {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set resolved {}
set command ""
set first 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  append command [lindex $lines $index] \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp $use $command -> name clock]} {
    set words [uplevel #0 [list at_mean_arrival $clock]]
    uplevel #0 [list set $name $words]
    set means {}
    foreach corner {ss tt ff} {
      lappend means [format %.1f [mean_clock_arrival $clock $corner]]
    }
    dict set resolved $first [list $name $clock $words $means]
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $command]} {
    error "line [expr {$first + 1}]: only 'set NAME \[at_mean_arrival CLOCK\]' can be resolved"
  } else {
    uplevel #0 $command
  }
  set command ""
  set first [expr {$index + 1}]
}

# write the copy
set output [open $::env(HANDOFF_SDC_OUT) w]
puts $output "# Written by flow/scripts/handoff_sdc.tcl from sdc/[file tail $::env(HANDOFF_SDC_IN)] and the final layout."
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp $helper $line]} {
    puts $output "# The clock arrival helper was sourced here. It propagates every clock once"
    puts $output "# the tree is built, and the lines it fed are written out below."
    puts $output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {![dict exists $resolved $number]} {
    puts $output $line
    continue
  }
  lassign [dict get $resolved $number] name clock words means
  lassign $means ss tt ff
  set reference [lsearch -exact $words -reference_pin]
  if {$reference < 0} {
    puts $output "# $clock reaches no register of this layout, so its delays count from the clock edge."
    puts $output "set $name {-clock $clock}"
    continue
  }
  set pin [sta::get_full_name [lindex $words $reference+1]]
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "$pin does not name exactly one pin"
  }
  puts $output "# $clock reaches its registers in the routed layout at a mean of $ss ps at SS,"
  puts $output "# $tt ps at TT and $ff ps at FF. The reference is the register clock pin"
  puts $output "# nearest that mean at every corner."
  puts $output "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  utl::report "$name: $clock from $pin, mean $ss / $tt / $ff ps at SS / TT / FF"
}
close $output
