# Power grid: rails and straps for the top's cells, M7 to M9 mesh over the die
source flow/top/setup.tcl
read_stage tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells in the spine and channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.216 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.256 -pitch 5.4 -offset 1.35 -snap_to_grid

# mesh
# Each net's bumps stand in columns 50 um apart, and the nets alternate every
# 25 um. M9 is thin and may be at most 2 um wide, so each bump column gets
# three 1.6 um straps side by side under its 16 um pad, which cut the static
# drop that a single strap gave (3.6%). M8 straps repeat every 12.5 um.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]
set bump_pitch 50.0
set m9_offset [expr {fmod($die_width / 2 - $bump_pitch / 2, $bump_pitch) - 0.8}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 5.0
foreach shift {-5.5 0.0 5.5} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch \
    -offset [expr {$m9_offset + $shift}]
}

# Vias above M6 need a wider cut pitch than pdngen's default, or V6 spacing
# and the V8 arrays break the deck's rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Their supply pins are M6 straps across the whole outline, reached from the
# M7 straps that run over them.
define_pdn_grid -name slices -macro -cells {svr_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn
