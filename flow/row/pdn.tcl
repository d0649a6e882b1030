# Row power grid: M6 and M7 over everything, M8 and M9 for power alone

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bump pads
# The package's bumps sit at (25 + 50i, 25 + 50j) um, VDD where i + j is
# even, each on a 16 um pad on M9. The pads alternate along both axes, so M9
# cannot run in full straps: each pad gets its own M9 patch of three straps,
# joined to the M8 straps of its net below.
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire($net_name) [odb::dbSWire_create $net ROUTED]
  set bterm($net_name) [$net getBTerms]
  if {[llength $bterm($net_name)] == 0} {
    set bterm($net_name) [odb::dbBTerm_create $net $net_name]
    $bterm($net_name) setIoType INOUT
    $bterm($net_name) setSigType [$net getSigType]
  }
}
set pads 0
for {set i 0} {25 + 50 * $i < [$die xMax] / $dbu} {incr i} {
  for {set j 0} {25 + 50 * $j < [$die yMax] / $dbu} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {round((25 + 50 * $i) * $dbu)}]
    set y [expr {round((25 + 50 * $j) * $dbu)}]
    set half_pad [expr {round(8.0 * $dbu)}]
    set half_strap [expr {round(1.0 * $dbu)}]
    # the supply pins are the patch's own straps, so that every pin shape is drawn
    set pin [odb::dbBPin_create [lindex $bterm($net_name) 0]]
    foreach offset {-6.0 0.0 6.0} {
      set centre [expr {$x + round($offset * $dbu)}]
      set strap [list [expr {$centre - $half_strap}] [expr {$y - $half_pad}] \
        [expr {$centre + $half_strap}] [expr {$y + $half_pad}]]
      odb::dbSBox_create $wire($net_name) $m9 {*}$strap STRIPE
      odb::dbBox_create $pin $m9 {*}$strap
    }
    $pin setPlacementStatus FIRM
    incr pads

    # M9 runs out of the pad towards the row's edge and the next pad, which
    # belongs to the other net: the outer strap (west for VDD, east for VSS)
    # up to 3 um short of that pad, the middle one up to 1.5 um short of the
    # midpoint.
    set outer [expr {$net_name eq "VDD" ? -6.0 : 6.0}]
    set next_pad [expr {$j == 0 ? 75.0 : 25.0}]
    set edge [expr {$j == 0 ? 0.5 : [$die yMax] / double($dbu) - 0.5}]
    foreach {offset far} [list $outer [expr {$next_pad + ($j == 0 ? -11.0 : 11.0)}] \
                               0.0 [expr {50.0 + ($j == 0 ? -1.5 : 1.5)}]] {
      set centre [expr {$x + round($offset * $dbu)}]
      foreach end [list $far $edge] {
        set y0 [expr {min($y, round($end * $dbu))}]
        set y1 [expr {max($y, round($end * $dbu))}]
        odb::dbSBox_create $wire($net_name) $m9 [expr {$centre - $half_strap}] $y0 \
          [expr {$centre + $half_strap}] $y1 STRIPE
      }
    }
  }
}
utl::report "Row grid: $pads bump pads"

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name row -voltage_domains CORE

# rails and M5 straps where the top's cells stand: channels, ends and strips
add_pdn_stripe -grid row -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid row -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid row -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300

# M6 crosses the tiles' M5 pins every 5.4 um
add_pdn_stripe -grid row -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid row -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 -offset 2.000

# M8 in pairs every 6.4 um, so that each pad's span of 16 um holds straps of
# both nets
add_pdn_stripe -grid row -layer M8 -width 1.600 -spacing 1.600 -pitch 6.400 -offset 1.600

add_pdn_connect -grid row -layers {M1 M2}
add_pdn_connect -grid row -layers {M2 M5}
add_pdn_connect -grid row -layers {M5 M6}
# Vias between M6 and M7 at the default cut pitch break the via spacing rule.
add_pdn_connect -grid row -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid row -layers {M7 M8}

# tiles: their M5 pins to the row's M6
define_pdn_grid -name tiles -macro -cells rtr_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# M9 patches to M8; a larger cut pitch keeps those vias within the GDS's rules
define_pdn_grid -name pads -existing
add_pdn_connect -grid pads -layers {M8 M9} -cut_pitch 0.114
