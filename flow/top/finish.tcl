# Fill, final database, DEF and netlist, and timing on extracted wires
source flow/top/setup.tcl

# slow and fast corners, both modes
add_fast_corner

set ::clock_tree_built 1
read_stage eco
read_modes
define_scenes
set block [ord::get_db_block]

# fill
# Plain fillers only, because decap cells placed after routing can come too
# close to the wires on M1. Gaps beside SLVT cells take the SLVT fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# final views
# They are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
file mkdir $build/reports
drt::check_drc -output_file $build/reports/final.drc.rpt

# extracted timing
# One extraction serves both corners, since the kit has one set of rules.
# The timer takes it through the SPEF, as other sessions do.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_modes

set out $build/reports/final
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock -digits 1 > $out.hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
report_clock_skew > $out.clock.rpt
report_clock_skew -hold >> $out.clock.rpt
report_clock_latency -include_internal_latency >> $out.clock.rpt

# summary
proc slack {scene delay} {
  with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format slack_only }
  set worst {}
  foreach {line group value} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)$} $text] {
    lappend worst $value
  }
  tcl::mathfunc::min {*}$worst
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return slice }
  switch -glob $name {
    TAPCELL* { return tap }
    FILLER* { return fill }
    SDFH* - DFF* { return flop }
    ICG* { return clock_gate }
  }
  switch -glob [$inst getName] {
    clkbuf* - reg_clk_delay_* { return clock }
    hold* { return hold }
    input* - output* { return port_buffer }
  }
  return logic
}

set kinds {slice 0 tap 0 fill 0 flop 0 clock_gate 0 clock 0 hold 0 port_buffer 0 logic 0}
set area [dict map {kind count} $kinds {expr 0.0}]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $inst]
  dict incr kinds $kind
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set slice_area [dict get $area slice]
set cells 0
set cell_area 0.0
foreach kind {flop clock_gate clock hold port_buffer logic} {
  incr cells [dict get $kinds $kind]
  set cell_area [expr {$cell_area + [dict get $area $kind]}]
}
set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/final.drc.rpt]]]

set summary [open $out.summary.rpt w]
puts $summary "stage final, extracted wires, propagated clocks"
foreach scene {ss ff shift_ss shift_ff} {
  puts $summary [format "%s: setup wns %.1f ps, hold wns %.1f ps" $scene [slack $scene max] [slack $scene min]]
}
puts $summary [format "setup tns %.1f ps, hold tns %.1f ps (worst scene)" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "core %.1f um2, slices %.1f um2, standard cells %.1f um2 without taps and fill" $core_area $slice_area $cell_area]
puts $summary [format "utilization %.1f%% (standard cells over the core less the slices)" \
  [expr {100 * $cell_area / ($core_area - $slice_area)}]]
set electrical [llength [regexp -all -inline -line {VIOLATED} [exec cat $out.electrical.rpt]]]
puts $summary "placed cells $cells, router markers $markers, pins over a slew, load or fanout limit $electrical"
dict for {kind count} $kinds {
  puts $summary [format "%-12s %7d %10.1f um2" $kind $count [dict get $area $kind]]
}
close $summary
puts [exec cat $out.summary.rpt]
