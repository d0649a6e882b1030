# Scan chain helpers shared by the tile and the row

# Root of the clock at a flop: an input port, or the first cell that is not a
# buffer, inverter or clock gate (a clock mux), named by its instance.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    if {$pin eq "NULL"} {
      return [$driver getName]
    }
    set net [$pin getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops as {inst domain x y}
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops [list $inst [clock_source [[$inst findITerm CLK] getNet]] {*}[centre $inst]]
    }
  }
  return $flops
}

# Orders one chain's flops west to east. Where flops of other domains lie, the
# stretch between the first and the last of them takes those first, so that
# the chain changes domain at most twice, and both ends stay in the main
# domain so that chains of several blocks join without a latch.
proc chain_order {flops main} {
  set band [lsort -integer -index 2 $flops]
  set others [lsearch -all -not -index 1 -exact $band $main]
  if {[llength $others] > 0} {
    set from [lindex $others 0]
    set to [lindex $others end]
    set stretch [lrange $band $from $to]
    set band [concat [lrange $band 0 [expr {$from - 1}]] \
      [lsort -index 1 [lsearch -all -inline -not -index 1 -exact $stretch $main]] \
      [lsearch -all -inline -index 1 -exact $stretch $main] \
      [lrange $band [expr {$to + 1}] end]]
  }
  set mains [lsearch -all -index 1 -exact $band $main]
  if {[llength $mains] > 0 && [lindex $band 0 1] ne $main} {
    set first [lindex $mains 0]
    set band [linsert [lreplace $band $first $first] 0 [lindex $band $first]]
  }
  set mains [lsearch -all -index 1 -exact $band $main]
  if {[llength $mains] > 0 && [lindex $band end 1] ne $main} {
    set last [lindex $mains end]
    set band [concat [lreplace $band $last $last] [list [lindex $band $last]]]
  }

  # Do not end a chain on a synchronizer's first stage, whose D comes from
  # another domain: the crossings check fails it.
  set end_flop [lindex $band end 0]
  foreach iterm [[[$end_flop findITerm D] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^SDFH} [[$driver getMaster] getName]]
        && [clock_source [[$driver findITerm CLK] getNet]] ne [lindex $band end 1]
        && [llength $band] > 1} {
      set band [linsert [lrange $band 0 end-1] end-1 [lindex $band end]]
    }
  }
  return $band
}

# Synchronizer pairs
# A synchronizer's first stage may feed nothing but its own second stage, so
# each second stage leaves the flop list and is linked right behind its first.
# Returns the other flops and a dict from a first stage's name to its second.
proc sync_pairs {flops} {
  set names [lmap item $flops {[lindex $item 0] getName}]
  set followers {}
  foreach item $flops name $names {
    if {![regexp {^(.+)\.meta\$} $name -> prefix]} {
      continue
    }
    set key "$prefix.q\$"
    foreach other $flops other_name $names {
      if {[string equal -length [string length $key] $key $other_name] && [lindex $other 1] eq [lindex $item 1]} {
        dict set followers $name $other
      }
    }
  }
  set seconds [lmap entry [dict values $followers] {[lindex $entry 0] getName}]
  set rest [lmap item $flops name $names {
    if {$name in $seconds} continue
    set item
  }]
  return [list $rest $followers]
}

proc with_followers {band followers} {
  set out {}
  foreach item $band {
    lappend out $item
    set name [[lindex $item 0] getName]
    if {[dict exists $followers $name]} {
      lappend out [dict get $followers $name]
    }
  }
  return $out
}

# Links ordered flops from a start net, with a lockup latch wherever the
# chain passes to another clock tree; returns the net of the last output.
proc link_chain {band net name} {
  set block [ord::get_db_block]
  set previous ""
  set lockup 0
  foreach item $band {
    lassign $item inst domain x y
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      # The latch is open while the launching clock is low, so the bit is
      # held for half a cycle across the skew between the two trees.
      set latch [new_cell DLLx1_ASAP7_75t_L ${name}_lockup_$lockup \
        [expr {([lindex $previous 2] + $x) / 2}] [expr {([lindex $previous 3] + $y) / 2}]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_lockup_${lockup}_q]
      [$latch findITerm Q] connect $net
      incr lockup
      incr ::scan_lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $item
  }
  return $net
}

# The RTL ties each scan output low: the tie cell gives way to a buffer from
# the chain's end.
proc drive_scan_out {port net x y} {
  set block [ord::get_db_block]
  set out_net [[$block findBTerm $port] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [new_cell BUFx2_ASAP7_75t_L [string map {[ _ ] {}} $port]_buffer $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

# Case analysis holds scan_en in the functional SDC. The placer's repair
# buffers its net all the same; where it has not, a tree by location keeps
# each buffer's load local: clusters of up to 24 sinks on a grid, level by
# level, until the port drives at most 8.
proc buffer_level {net level pitch} {
  set block [ord::get_db_block]
  set bins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      dict lappend bins "[expr {$x / $pitch}],[expr {$y / $pitch}]" $iterm
    }
  }
  set index 0
  dict for {key sinks} $bins {
    for {set start 0} {$start < [llength $sinks]} {incr start 24} {
      set group [lrange $sinks $start [expr {$start + 23}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [new_cell BUFx4f_ASAP7_75t_L scan_enable_buffer_${level}_$index \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set branch [odb::dbNet_create $block scan_enable_${level}_$index]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      incr index
    }
  }
  return $index
}

proc scan_enable_tree {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set root $net
  while {[llength [$net getITerms]] == 1} {
    set sink [lindex [$net getITerms] 0]
    if {![regexp {^BUF} [[[$sink getInst] getMaster] getName]]} {
      break
    }
    set net [[[$sink getInst] findITerm Y] getNet]
  }
  if {[llength [$net getITerms]] > 64} {
    set level 0
    set pitch [expr {6 * [$block getDbUnitsPerMicron]}]
    while {[buffer_level $net $level $pitch] > 8} {
      incr level
      set pitch [expr {$pitch * 3}]
    }
  }

  # depth, largest fanout and sinks of the tree as it stands
  set frontier [list $root]
  set depth 0
  set largest 0
  set sinks 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set largest [expr {max($largest, $fanout)}]
    }
    set frontier $next
    incr depth
  }
  return "$sinks sinks, $depth levels, fanout at most $largest"
}
