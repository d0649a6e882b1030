# Placed design: DEF, cell counts, Vt mix, utilization and timing

write_def $::env(RESULTS_DIR)/3_place.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set physical 0
set area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $report "placed cells $cells (and $physical taps)"
dict for {vt number} $vt_counts {
  puts $report [format "Vt %-2s %6d  %5.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
}
puts $report [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" $area $core_area [expr {100 * $area / $core_area}]]
close $report
report_wns -digits 1 >> $::env(REPORTS_DIR)/place_summary.txt
report_tns -digits 1 >> $::env(REPORTS_DIR)/place_summary.txt
puts [exec cat $::env(REPORTS_DIR)/place_summary.txt]

report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/place_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/place_worst_path.txt

# where each unit landed, as the centre and spread of its cells
if {[info exists ::env(PLACE_UNITS)]} {
  set units {}
  foreach inst [$block getInsts] {
    foreach prefix $::env(PLACE_UNITS) {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
        set box [$inst getBBox]
        dict lappend units $prefix [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        break
      }
    }
  }
  set report [open $::env(REPORTS_DIR)/place_units.txt w]
  puts $report [format "%-28s %6s %8s %8s %8s %8s" unit cells x y sigma_x sigma_y]
  dict for {prefix points} $units {
    set count [llength $points]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set var_x 0.0
    set var_y 0.0
    foreach point $points {
      set var_x [expr {$var_x + ([lindex $point 0] - $mean_x) ** 2}]
      set var_y [expr {$var_y + ([lindex $point 1] - $mean_y) ** 2}]
    }
    puts $report [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $prefix $count $mean_x $mean_y \
      [expr {sqrt($var_x / $count)}] [expr {sqrt($var_y / $count)}]]
  }
  close $report
}
