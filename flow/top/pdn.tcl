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
# three 1.6 um straps side by side under its 16 um pad.
#
# The drop analysis draws a slice's current at the middle of each of its M6
# supply pins, and 0.288 um of M6 drops about 4 mV per um at 2.8 mA, so the
# M6 between the nearest via and that point took most of the drop (run tB).
# One VDD and one VSS M7 strap therefore straddle the middle of every slice,
# with nine more pairs at the same pitch across each slice and the spine.
# The straps are 0.544 um wide: the kit's deck allows M7 up to 0.64 um and
# no even multiple of 32 nm (M7.W.2, M7.W.3), and the 1 um of an earlier
# trial broke M7.W.2 at sign-off (run tF). M8 straps repeat every 6.25 um, so
# that the M7 straps are fed often.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bump_pitch 50.0
set m9_offset [expr {fmod($die_width / 2 - $bump_pitch / 2, $bump_pitch) - 0.8}]

set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set middles [lsort -real -unique $middles]
set m7_width 0.544
set m7_spacing 0.36
set m7_pitch [expr {([lindex $middles 1] - [lindex $middles 0]) / 10}]
set m7_offset [expr {fmod([lindex $middles 0] - ($m7_width + $m7_spacing) / 2 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 5.0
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
