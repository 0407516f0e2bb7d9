# Global route, repair on its wires, antennas and detailed route
source flow/slice/setup.tcl

# slow and fast corners
add_fast_corner

set ::clock_tree_built 1
read_stage cts
file mkdir $build/reports

# delay cells for hold, as behind the clock tree
unset_dont_use {HB*xp67_ASAP7_75t_L}

# layers
# Clocks stay on M4 to M6, where the tree was estimated. The reserve is
# largest on M2 and M3, which carry the pin access in the port strip and
# the crossbar, and smallest on M5 and M6. With 0.3 on every layer, 23
# gcell edges overflowed, most of them on M3 and M4 in front of the pins of
# vector memory 1.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1

# global route
global_route -congestion_report_file $build/reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc constraints/slice_func.sdc

# repair on the global routes
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
# The kit's technology LEF states no antenna rules, so this only confirms
# that nothing needs a diode.
repair_antennas
check_antennas

# detailed route
detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1
check_antennas

# repair on extracted wires
# Hold gets its margin only here. The earlier stages mend misses alone,
# because the estimates put the clock leaves up to 25 ps off the extracted
# ones and padding on them cost about a thousand cells more. The wires of
# the new cells take a few picoseconds back, so a second round with a small
# margin follows when less than 4 ps are left.
for {set round 0} {$round < 2} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route.spef
  read_spef $build/route.spef
  read_sdc constraints/slice_func.sdc
  if {$round > 0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= 4.0} break
  global_route -start_incremental
  repair_timing -hold -hold_margin [expr {$round == 0 ? 8 : 3}]
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1
}
check_antennas

write_stage route
