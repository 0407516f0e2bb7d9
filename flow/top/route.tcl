# Global route, repair on its wires, antennas and detailed route
source flow/top/setup.tcl

# Paths from the inputs are repaired to 10 ps more hold slack than the rest
# (constraints/top_func.sdc, "Minimum input delay"). Flat timing of B missed
# hold by 6.9 ps on such paths where the top's own report gave +4.1 ps.
set ::input_hold_margin 10
# A build may set its own margins in a settings file of its own.
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} { source $::env(TOP_SETTINGS) }

# slow and fast corners, both modes
add_fast_corner

set ::clock_tree_built 1
read_stage cts
read_modes
define_scenes
unset_dont_use {HB*xp67_ASAP7_75t_L}
file mkdir $build/reports

# layers
# Over the slices only M7 is open, so every horizontal wire runs in the
# spine and the edge strips. The reserve is kept small on M4 and M6, which
# carry the buses along the spine, and larger on M2 and M3, which carry the
# pin access of the spine's cells.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1

# global route
global_route -congestion_report_file $build/reports/route.congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes
# Slew and load are left to the tree stage, which keeps loads well under
# their limits. Repaired here, they also brought the repair's own cure for
# wires over the slices, which no limit asks for (11,800 buffers). Only ends
# that miss the hold margin are mended. Padding the ends that meet it
# narrowly took another 3,700 buffers.
repair_timing -setup -setup_margin 5
repair_missed_hold 5
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/route.congestion.rpt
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
# Slew and load are left alone for the same reason (2,300 buffers here).
repair_hold_on_extracted_wires 5 $platform/rcx_patterns.rules
check_antennas

write_stage route
