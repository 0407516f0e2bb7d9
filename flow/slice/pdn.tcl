# Power grid: M1 and M2 rails, M5 and M6 straps, block pins on M6
source flow/slice/setup.tcl
read_stage tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.216 -pitch 2.7 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.256 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supply pins are M4 bars across the whole macro, reached from the M5
# straps that run over them.
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn
