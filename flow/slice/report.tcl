# Placed slice: timing at SS, area and cell counts
source flow/slice/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "detail_place"}]
read_stage $stage
estimate_parasitics -placement

set block [ord::get_db_block]
file mkdir $build/reports
set out $build/reports/$stage

# timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out.ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

# cell counts
proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  switch -glob $name {
    TAPCELL* { return tap }
    SDFH* { return scan_flop }
    DFF* { return flop }
    ICG* { return clock_gate }
    TIE* { return tie }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock }
  }
  if {[string match hold* [$inst getName]]} { return hold }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  if {[string match INV* $name]} { return inverter }
  return logic
}

set kinds {macro 0 tap 0 flop 0 scan_flop 0 clock_gate 0 clock 0 hold 0 buffer 0 inverter 0 tie 0 logic 0}
set area [dict map {kind count} $kinds {expr 0.0}]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $inst]
  dict incr kinds $kind
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area [dict get $area macro]
set cell_area [expr {[tcl::mathop::+ {*}[dict values $area]] - $macro_area - [dict get $area tap]}]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}

set summary [open $out.summary.rpt w]
puts $summary "stage $stage"
puts $summary [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2 without taps" $core_area $macro_area $cell_area]
puts $summary [format "utilization %.1f%% (standard cells over the core less the macros)" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
dict for {kind count} $kinds {
  puts $summary [format "%-10s %7d %10.1f um2" $kind $count [dict get $area $kind]]
}
close $summary
puts [exec cat $out.summary.rpt]
