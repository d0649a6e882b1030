# Tile power grid on M1 to M5, pins on the M5 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# The crossbar and the buffers' read muxes draw their current from the rails,
# and every rail reaches an M5 strap within 2.7 um through a V2 to V4 stack.
# M3 and M4 carry no straps, so that their tracks stay with the crossbar's
# wiring; the row's M6 straps land on the M5 pins.
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
