# ECO 1 on the released slice's final layout
source flow/slice/setup.tcl
source tools/eco_hooks.tcl
source flow/eco_steps.tcl
source flow/slice/eco1_hookup.tcl

set start $::env(ECO_START)
set netlist $::env(ECO_NETLIST)
set rules $platform/rcx_patterns.rules
set eco_prefix eco1
file mkdir $build/reports

add_fast_corner
set ::clock_tree_built 1
read_db $start
read_sdc constraints/slice_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

eco_hold_start
extract_and_read eco1_start
report_worst_slack -max
report_worst_slack -min

# endpoints that the read selects feed, for the before and after reports
proc select_endpoints {} {
  set pins {}
  foreach {slot hookup} $::hookups {
    foreach iterm [[lindex $hookup 0] getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach sink [eco1_slice_cone $iterm] {
        set inst [$::block findInst [db_name $sink]]
        if {![[$inst getMaster] isSequential]} continue
        dict set pins "[$inst getName]/D" 1
      }
    }
  }
  get_pins [dict keys $pins]
}

proc report_select_paths {name} {
  foreach scene {ss ff} {
    set delay [expr {$scene eq "ss" ? "max" : "min"}]
    report_checks -scenes $scene -path_delay $delay -to [select_endpoints] -group_path_count 200 \
      -format end -digits 1 > $::build/reports/eco1_${name}_paths_$scene.rpt
  }
}

# hookups
# Each window load of a select moves to the new output of its slot, at the
# polarity at which it took the select.
set hookups [eco1_slice_hookups $block 16]
set hookup {}
set moves {}
dict for {slot entry} $hookups {
  lassign $entry select_net loads
  dict set hookup "read_valid\[$slot\]" $select_net
  foreach {iterm polarity} $loads {
    set port [expr {$polarity ? "leading_valid\[$slot\]" : "leading_valid_n\[$slot\]"}]
    lappend moves $iterm $port
    puts "eco1: slot $slot, [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to $port"
  }
}
report_select_paths start

# netlist change
set new_cells [eco_add_netlist $netlist]
foreach {iterm port} $moves {
  $iterm disconnect
  $iterm connect [eco_net $port]
}

# Every net of the change has one driver and a load, so a slot whose
# polarity the netlist misreads stops the stage here.
foreach net [$block getNets] {
  if {![string match eco1_net_* [$net getName]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} { error "eco1: net [$net getName] has $drivers drivers and $loads loads" }
}
puts "eco1: [llength $new_cells] cells, [expr {[llength $moves] / 2}] window loads moved"

# placement, routing and repair of what changed
eco_place $new_cells {} 0
check_placement -verbose
route_changed_nets $rules
extract_and_read eco1_routed
report_worst_slack -max
report_worst_slack -min

set counts [eco_repair_and_finish {ss ff}]
set out $build/reports/final
report_clock_skew > $out.clock.rpt
report_clock_skew -hold >> $out.clock.rpt
report_clock_latency >> $out.clock.rpt
report_select_paths final

set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/final.drc.rpt]]]
set electrical [llength [regexp -all -inline -line {VIOLATED} [exec cat $out.electrical.rpt]]]
set area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $out.summary.rpt w]
puts $summary "stage final of ECO 1 in the slice, extracted wires, propagated clocks"
foreach scene {ss ff} {
  puts $summary [format "%s: setup wns %.1f ps, hold wns %.1f ps" $scene [scene_slack $scene max] [scene_slack $scene min]]
}
puts $summary [format "wire %.1f um (start %.1f um), router markers %d, pins over a slew, load or fanout limit %d" \
  [expr {[wire_length] / double($dbu)}] [expr {$::start_length / double($dbu)}] $markers $electrical]
puts $summary "cells: [dict get $counts added] added, [dict get $counts added_fill] fill added, [dict get $counts removed_fill] fill removed, [dict get $counts moved] moved, [dict get $counts resized] resized"
puts $summary [format "netlist cells %d, %.2f um2" [llength $new_cells] $area]
close $summary
puts [exec cat $out.summary.rpt]
