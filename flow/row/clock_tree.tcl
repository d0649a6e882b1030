# Core clock tree: an H-tree along the north strip whose eight leaves are the
# tiles' clock pins, and taps beside the leaves for the top's own registers

source $::env(FLOW_ROOT)/flow/row/gaps.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tiles [lmap index {0 1 2 3 4 5 6 7} {$block findInst u_tile_$index}]

# the net that a clock mux drives from a clock port
proc mux_output {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal]} {
        return [$pin getNet]
      }
    }
  }
  utl::error FLW 906 "No clock mux behind $port."
}

# A net never shares its driver's name: parasitics files name both from one
# map, and a net so named was read with none.
proc clock_buffer {name x y input {keep 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ROW_CLOCK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch $keep
  return $net
}

# equal segments from x0 to x1, with a buffer at the end of each
proc clock_run {name net x0 x1 y} {
  set segments [expr {max(1, round(abs($x1 - $x0) / $::segment))}]
  for {set index 1} {$index <= $segments} {incr index} {
    set net [clock_buffer ${name}_$index [expr {$x0 + ($x1 - $x0) * $index / double($segments)}] $y $net]
  }
  return $net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# trunk height and the tiles' clock pins
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set trunk_y [expr {($tile_top + [[$block getCoreArea] yMax]) / 2}]
set pins {}
foreach tile $tiles {
  set box [[$tile findITerm clk] getBBox]
  lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Every register and tile pin comes off the mux output, which then drives
# the root buffer alone.
set root_net [mux_output clk]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}

# H-tree
# The root sits midway between the outer pins, each half's node midway
# between its four, each pair's between its two. With the tiles at one pitch
# the branches from the root, the halves and the pairs are two pitches, one
# and half a pitch long, and each is cut into segments of at most half a
# pitch, so that every leaf has the same buffers and wire. With whole-pitch
# segments a fork's 260 um of wire read up to 103 ps of slew at its far ends
# at SS, even at double width.
set ::segment [expr {([lindex $pins 1] - [lindex $pins 0]) / 2}]
set middle [expr {([lindex $pins 0] + [lindex $pins 7]) / 2.0}]
set root [clock_buffer clock_root $middle $trunk_y $root_net]
set leaves {}
foreach half {0 1} {
  set first [expr {4 * $half}]
  set half_x [mean [lrange $pins $first [expr {$first + 3}]]]
  set half_net [clock_run clock_half_$half $root $middle $half_x $trunk_y]
  foreach pair {0 1} {
    set first [expr {4 * $half + 2 * $pair}]
    set pair_x [mean [lrange $pins $first [expr {$first + 1}]]]
    set pair_net [clock_run clock_pair_[expr {$first / 2}] $half_net $half_x $pair_x $trunk_y]
    foreach index [list $first [expr {$first + 1}]] {
      set leaf [clock_run clock_leaf_$index $pair_net $pair_x [lindex $pins $index] $trunk_y]
      [[lindex $tiles $index] findITerm clk] connect $leaf
      lappend leaves $leaf
    }
  }
}

# The H-tree's nets are routed at twice the width and spacing.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|half|pair|leaf)_} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}

# Taps
# The top's registers are grouped by the gap they stand in: the west end,
# channel j east of u_tile_j, the east end; the north strip's join the
# nearest gap. Each gap hangs on a tap buffer beside the leaf of the tile
# west of it (u_tile_0 for the west end), so that every leaf net carries
# about the same load. The tree builder then builds each gap's own tree, and
# the tap is lengthened after it to the tiles' insertion delay, after which
# the tap too is kept from later steps.
set edges [row_gap_edges $block]
set gap_sinks {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "rtr_tile"} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest [nearest_gap $edges $x]
  dict lappend gap_sinks $nearest $iterm
}

set ::clock_taps {}
set tap_nets {}
dict for {gap members} $gap_sinks {
  set tile [expr {max(0, min(7, $gap - 1))}]
  set tap [clock_buffer clock_tap_$gap [lindex $pins $tile] $trunk_y [lindex $leaves $tile] 0]
  foreach iterm $members {
    $iterm connect $tap
  }
  dict set ::clock_taps $gap [list clock_tap_$gap [lmap iterm $members {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  lappend tap_nets [$tap getName]
}
utl::report [format "Clock: H-tree of %d buffers, %.1f um segments, taps for %s" \
  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_*]] \
  [expr {$::segment / $dbu}] [join [lmap {gap members} $gap_sinks {
    string cat "gap $gap ([llength $members])"}] ", "]]

# The tree builder works on the gaps' nets and on the ring clock, which gets
# a tree of its own built for slew. It aims at 60 ps, below the SDC's 80 ps,
# since extraction reads the finished tree's inner nets a little slower.
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets [[mux_output ring_clk] getName]] \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable -repair_clock_nets -max_slew 60]
