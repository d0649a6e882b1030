# Express stage flops on fixed sites, before global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tiles [lmap index {0 1 2 3 4 5 6 7} {[$block findInst u_tile_$index] getBBox}]

# x span of each place: the two ends and the seven channels
set spans [dict create west_end [list [$die xMin] [[lindex $tiles 0] xMin]] \
  east_end [list [[lindex $tiles 7] xMax] [$die xMax]]]
for {set channel 0} {$channel < 7} {incr channel} {
  dict set spans channel_$channel [list [[lindex $tiles $channel] xMax] [[lindex $tiles [expr {$channel + 1}]] xMin]]
}

# y of the tile pins and row ports that a net reaches, straight or through
# one inverter or buffer, which synthesis leaves on some of the QN outputs
proc pin_heights {net {depth 0}} {
  set heights {}
  if {$net eq "NULL"} {
    return $heights
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "rtr_tile"} {
      set box [$iterm getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {$depth == 0 && [regexp {^(INV|BUF)} $master]} {
      set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
      lappend heights {*}[pin_heights [[$inst findITerm $other] getNet] 1]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $heights
}

# Express link k runs from tile k to tile k + 4 (east) or k - 4 (west). Its
# two stages sit in the channels that split it in thirds; channel j lies east
# of u_tile_j. The stages of links that leave the row are the row's port
# registers and stay at its ends. Each flop aims at the height of the pins on
# its D and QN nets, so that its wires run straight.
set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_express_east_(\d)_stage_(\d)\.} $name -> source stage]} {
    set place channel_[expr {$source + 1 + $stage}]
  } elseif {[regexp {^u_express_west_(\d)_stage_(\d)\.} $name -> source stage]} {
    set place channel_[expr {$source - 2 - $stage}]
  } elseif {[regexp {^u_west_express_} $name]} {
    set place west_end
  } elseif {[regexp {^u_east_express_} $name]} {
    set place east_end
  } else {
    continue
  }
  set heights [concat [pin_heights [[$inst findITerm D] getNet]] [pin_heights [[$inst findITerm QN] getNet]]]
  set stage [lindex [split $name .] 0]
  if {[llength $heights] > 0} {
    set aim [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    dict lappend aims $stage $aim
  } else {
    set aim ""
  }
  dict lappend members $place [list $inst $stage $aim]
}

# taps and end caps already in the rows
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Rows of each place, with room for a few flops each and the rest of the row
# left to repeaters and the clock tree: two flops in a channel's row of about
# 6 um, eight at the ends. A flop that reaches no pin directly (a valid bit
# behind its reset gate) takes the middle of its stage.
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set gap [expr {round(0.216 * $dbu)}]
set fixed 0
dict for {place flops} $members {
  lassign [dict get $spans $place] left right
  set per_row [expr {[string match channel_* $place] ? 2 : 8}]
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right} {
      continue
    }
    set xs {}
    set x [expr {[$box xMin] + $gap}]
    while {[llength $xs] < $per_row && $x + $flop_width + $gap <= [$box xMax]} {
      set clear 1
      if {[dict exists $taken [$box yMin]]} {
        foreach span [dict get $taken [$box yMin]] {
          if {[lindex $span 0] < $x + $flop_width + $gap && [lindex $span 1] + $gap > $x} {
            set clear 0
            set x [expr {[lindex $span 1] + $gap}]
            break
          }
        }
      }
      if {$clear} {
        lappend xs $x
        set x [expr {$x + $flop_width + $gap}]
      }
    }
    lappend slots [list [$box yMin] [$row getOrient] $xs]
  }
  set slots [lsort -integer -index 0 $slots]

  set placed_flops {}
  foreach flop $flops {
    lassign $flop inst stage aim
    if {$aim eq "" && [dict exists $aims $stage]} {
      set stage_aims [lsort -integer [dict get $aims $stage]]
      set aim [lindex $stage_aims [expr {[llength $stage_aims] / 2}]]
    } elseif {$aim eq ""} {
      set aim [expr {([[lindex $tiles 0] yMin] + [[lindex $tiles 0] yMax]) / 2}]
    }
    lappend placed_flops [list $inst $aim]
  }

  # nearest row with a free slot, in order of height
  foreach flop [lsort -integer -index 1 $placed_flops] {
    lassign $flop inst aim
    set best -1
    set best_distance ""
    for {set index 0} {$index < [llength $slots]} {incr index} {
      lassign [lindex $slots $index] y orient xs
      if {[llength $xs] == 0} {
        continue
      }
      set distance [expr {abs($y - $aim)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      utl::error FLW 905 "No room for [$inst getName] in $place."
    }
    lassign [lindex $slots $best] y orient xs
    $inst setOrient $orient
    $inst setLocation [lindex $xs 0] $y
    $inst setPlacementStatus FIRM
    lset slots $best [list $y $orient [lrange $xs 1 end]]
    incr fixed
  }
  utl::report [format "Stages %-10s %4d flops" $place [llength $flops]]
}
utl::report "Stages: $fixed flops fixed in the channels and at the ends"
