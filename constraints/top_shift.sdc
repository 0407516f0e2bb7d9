# svr_top, scan shift mode (ps, fF)

# clk and reg_clk, both at 100 MHz and in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds the scan shift enable high.
set_case_analysis 1 [get_ports scan_en]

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

# Pins are driven and strobed at 40% of the shift cycle, each on the clock
# of the logic behind it.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# The layout flow's hold margin of the inputs, as in functional mode; 0 ps
# without it.
if {![info exists ::input_hold_margin]} { set ::input_hold_margin 0 }
set input_min [expr {-$::input_hold_margin}]
set core_inputs [get_ports {rst_n scan_in* ld_valid ld_data* ld_last ld_rows* res_ready}]
set core_outputs [get_ports {scan_out* ld_ready res_valid res_data* res_last}]
set register_inputs [get_ports {reg_rst_n s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min $input_min [get_ports {rst_n scan_in* ld_valid ld_data* ld_last ld_rows*}]
# res_ready takes half the margin, as in functional mode, since its hold
# cells also delay its functional setup paths.
set_input_delay {*}$core_clock -min [expr {$input_min / 2.0}] [get_ports res_ready]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min $input_min $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs
