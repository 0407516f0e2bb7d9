# svr_slice, functional mode (ps, fF)

# clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have typical views only, so their arcs carry twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# spine interface
# The top level keeps 550 ps of each cycle for its wires along the spine.
set data_inputs [get_ports {rst_n scan_in* ld_* res_ready pt_*}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 $data_inputs
# The top clocks every register that launches into a slice input at least
# 20 ps after the slice's registers at FF, so an input changes no sooner than
# that plus one clock-to-output (about 25 ps at FF) after our own edge. We
# count 40 ps. The scan inputs get no such promise.
set_input_delay {*}$outside -min 40 $data_inputs
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 550 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
