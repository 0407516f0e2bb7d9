# Flat timing of the top with the eight slices' netlists and parasitics
#
# One mode at one corner, set by the driver through FLAT_* variables
set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set_thread_count $::env(FLAT_THREADS)

# libraries of one corner
# The memories have typical views only, so every corner takes them.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design svr_top

# parasitics
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_slice$index $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# constraints
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# results
set results [open $out w]
foreach {check delay} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  puts $results "FLAT $mode $corner $check $wns $tns"
}
close $results
report_checks -path_delay max -group_path_count 5 -digits 1 > [file rootname $out].setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > [file rootname $out].hold.rpt
puts [exec cat $out]
