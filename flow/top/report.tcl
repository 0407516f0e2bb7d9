# Placed top: timing at SS on the slices' views, area, cell counts, feed points
source flow/top/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "detail_place"}]
read_stage $stage
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $build/reports/$stage
file mkdir $build/reports

# timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out.ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

# cell counts
set kinds {slice 0 tap 0 flop 0 scan_flop 0 clock_gate 0 port_buffer 0 buffer 0 inverter 0 tie 0 logic 0}
set area [dict map {kind count} $kinds {expr 0.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { set kind slice
  } elseif {[string match TAPCELL* $name]} { set kind tap
  } elseif {[string match SDFH* $name]} { set kind scan_flop
  } elseif {[string match DFF* $name]} { set kind flop
  } elseif {[string match ICG* $name]} { set kind clock_gate
  } elseif {[string match TIE* $name]} { set kind tie
  } elseif {[regexp {^(input|output)\d+$} [$inst getName]]} { set kind port_buffer
  } elseif {[regexp {^(BUF|HB)} $name]} { set kind buffer
  } elseif {[regexp {^INV} $name]} { set kind inverter
  } else { set kind logic }
  dict incr kinds $kind
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# utilization
# The top's own cells, taps aside, over the core less the slices' outlines.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]
set slice_area [dict get $area slice]
set tap_area [dict get $area tap]
set cell_area [expr {[tcl::mathop::+ {*}[dict values $area]] - $slice_area - $tap_area}]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}

set summary [open $out.summary.rpt w]
puts $summary "stage $stage"
puts $summary [format "die %.3f x %.3f um, core %.1f um2, slices %.1f um2" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area $slice_area]
puts $summary [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "top cells %d, %.1f um2, utilization %.1f%% of the core outside the slices" \
  $cells $cell_area [expr {100 * $cell_area / ($core_area - $slice_area)}]]
puts $summary [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
dict for {kind count} $kinds {
  puts $summary [format "%-12s %7d %10.1f um2" $kind $count [dict get $area $kind]]
}
close $summary
puts [exec cat $out.summary.rpt]

# feed points
# Bumps stand on a 50 um grid centred on the die, each net's under its own
# M9 straps. A bump is 16 um across, so it feeds its strap at three points.
set bump_pitch 50.0
set die_height [expr {[$die dy] / double($dbu)}]
set first_row [expr {fmod($die_height / 2 - $bump_pitch / 2, $bump_pitch)}]
set points {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y $first_row} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        foreach offset {-7.0 0.0 7.0} {
          set point [expr {$y + $offset}]
          if {$point * $dbu > [$box yMin] && $point * $dbu < [$box yMax]} {
            dict lappend points $net [format {["M9", %.3f, %.3f]} $x $point]
          }
        }
      }
    }
  }
}
set sources [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $sources
puts "feed points: [llength [dict get $points VDD]] on VDD, [llength [dict get $points VSS]] on VSS"
