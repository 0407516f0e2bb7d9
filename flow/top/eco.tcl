# Setup ECO on the routed database
source flow/top/setup.tcl

# Flat timing counts the port budgets from the mean clock arrival of every
# register, the slices' included, which lies up to 7 ps later at SS than the
# top's own mean. Paths below 15 ps at SS are mended here on extracted wires,
# and the final extraction may take back about 2 ps. A layout above the
# margin leaves this stage unchanged.
set ::input_hold_margin 10
# A build may set its own margins in a settings file of its own.
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} { source $::env(TOP_SETTINGS) }
set setup_margin 15

add_fast_corner
set ::clock_tree_built 1
read_stage route
read_modes
define_scenes
unset_dont_use {HB*xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7

repair_setup_on_extracted_wires $setup_margin 5 $platform/rcx_patterns.rules
check_antennas
report_worst_slack -max
report_worst_slack -min

write_stage eco
