# Copy of the top's database with delay buffers ahead of the clock pin of the
# flop that drives DELAY_PORT
set platform $::env(PLATFORM_DIR)
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(SLICE_ABSTRACT)/svr_slice_ss.lib
read_db $::env(DELAY_IN)

set flops {}
foreach pin [get_fanin -to [get_ports $::env(DELAY_PORT)] -startpoints_only] {
  if {![get_property $pin is_port]} { lappend flops [get_full_name [get_cells -of_objects $pin]] }
}
if {[llength $flops] != 1} {
  error "$::env(DELAY_PORT) is driven by [llength $flops] flops"
}
set flop [lindex $flops 0]

for {set index 0} {$index < 6} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $flop/CLK] \
    -buffer_name selftest_delay_$index -net_name selftest_delay_$index
}
puts "six buffers ahead of $flop/CLK"
write_db $::env(DELAY_OUT)
