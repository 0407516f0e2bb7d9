# svr_top, functional mode (ps, fF)

# clk and reg_clk
# reg_clk is divided from clk outside the cluster and rises on every second
# clk edge, so both are created on one time origin and their crossings are
# timed as ordinary paths.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name reg_clk -period 1778 -waveform {0 889} [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Minimum input delay
# The budget is 0 ps. The layout flow sets input_hold_margin (ps) in its
# repair stages, so that the paths from the inputs are repaired to that much
# more than the rest: flat timing of the cluster counts the budgets from a
# mean clock arrival taken over the slices' registers as well, which lies
# about 4 ps earlier at FF, and the scan chains begin on registers whose
# clock is delayed for the slice inputs. Sign-off and the project's checks
# read this file without the variable.
if {![info exists ::input_hold_margin]} { set ::input_hold_margin 0 }
set input_min [expr {-$::input_hold_margin}]

# load stream
set_input_delay {*}$core_clock -max 400 [get_ports {ld_valid ld_data* ld_last ld_rows*}]
set_input_delay {*}$core_clock -min $input_min [get_ports {ld_valid ld_data* ld_last ld_rows*}]
set_output_delay {*}$core_clock -max 400 [get_ports ld_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ld_ready]

# result stream
set_input_delay {*}$core_clock -max 578 [get_ports res_ready]
# res_ready reaches its flops through the same gates for setup and hold, so
# each picosecond of hold margin there costs about two of setup at SS; it
# takes half the margin. Flat timing missed it by 1.6 ps without any.
set_input_delay {*}$core_clock -min [expr {$input_min / 2.0}] [get_ports res_ready]
set_output_delay {*}$core_clock -max 578 [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data* res_last}]

# register port
set_input_delay {*}$register_clock -max 890 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$register_clock -min $input_min [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$register_clock -max 890 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$register_clock -min 0 [get_ports -filter "direction == output" s_axil_*]

# scan pins
# The chip holds the scan pins still in this mode, so they get only 100 ps of
# outside delay. The pins sit in the south centre channel up to 400 um from
# the far slices, and a share like the load stream's does not fit.
set_input_delay {*}$core_clock -max 100 [get_ports scan_in*]
set_input_delay {*}$core_clock -min $input_min [get_ports scan_in*]
set_output_delay {*}$core_clock -max 100 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
# Each reset pin is asserted asynchronously and sampled only by the first
# flop of its synchronizer, so it is bound to one period of its clock and
# has no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is sampled the same way on reg_clk.
set_max_delay 1778 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
