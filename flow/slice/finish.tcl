# Fill, final database, DEF and netlist, and timing on extracted wires
source flow/slice/setup.tcl

# slow and fast corners
add_fast_corner

set ::clock_tree_built 1
read_stage route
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
# The timer takes the extraction through the SPEF, as other sessions do.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_sdc constraints/slice_func.sdc
set_propagated_clock [all_clocks]

set out $build/reports/final
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock -digits 1 > $out.hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
report_clock_skew > $out.clock.rpt
report_clock_skew -hold >> $out.clock.rpt
report_clock_latency >> $out.clock.rpt

# summary
proc slack {scene delay} {
  with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format slack_only }
  regexp {clk\s+([-0-9.]+)} $text -> value
  return $value
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  switch -glob $name {
    TAPCELL* { return tap }
    FILLER* { return fill }
    SDFH* - DFF* { return flop }
    ICG* { return clock_gate }
  }
  switch -glob [$inst getName] {
    clkbuf* - memory_* - register_delay_* { return clock }
    hold* { return hold }
  }
  return logic
}

set kinds {macro 0 tap 0 fill 0 flop 0 clock_gate 0 clock 0 hold 0 logic 0}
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
set macro_area [dict get $area macro]
set cells 0
set cell_area 0.0
foreach kind {flop clock_gate clock hold logic} {
  incr cells [dict get $kinds $kind]
  set cell_area [expr {$cell_area + [dict get $area $kind]}]
}

proc memory_lead {scene} {
  set sum 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins "[$inst getName]/clk"] }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  expr {[mean_clock_arrival clk $scene] - $sum / $count}
}

proc memory_hold {scene} {
  set inputs {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] }
  }
  sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -scenes $scene] 0] slack]
}

set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/final.drc.rpt]]]

set summary [open $out.summary.rpt w]
puts $summary "stage final, extracted wires, propagated clocks"
foreach scene {ss ff} {
  puts $summary [format "%s: setup wns %.1f ps, hold wns %.1f ps" $scene [slack $scene max] [slack $scene min]]
}
puts $summary [format "memories ahead of the mean register arrival: %.1f ps at FF, %.1f ps at SS" \
  [memory_lead ff] [memory_lead ss]]
puts $summary [format "worst hold into the memories: %.1f ps at FF, %.1f ps at SS" [memory_hold ff] [memory_hold ss]]
puts $summary [format "setup tns %.1f ps, hold tns %.1f ps (worst scene)" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2 without taps and fill" $core_area $macro_area $cell_area]
puts $summary [format "utilization %.1f%% (standard cells over the core less the macros)" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $summary "placed cells $cells, router markers $markers"
dict for {kind count} $kinds {
  puts $summary [format "%-10s %7d %10.1f um2" $kind $count [dict get $area $kind]]
}
close $summary
puts [exec cat $out.summary.rpt]
