# ECO 2 on a slice's final layout: the load writer's full flag and the bank
# write enables
source flow/slice/setup.tcl
source tools/eco_hooks.tcl
source flow/eco_steps.tcl

set start $::env(ECO_START)
set netlist eco/eco2-slice-netlist.v
set rules $platform/rcx_patterns.rules
set eco_prefix eco2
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

# ECO 1's repair left every cell and net but its own under dont_touch.
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setDoNotTouch 0 }
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco2: no instance $name" }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco2: $inst_name/$pin is not connected" }
  return $net
}

eco_hold_start
extract_and_read eco2_start
report_worst_slack -max
report_worst_slack -min

# hookups by instance and pin name
set last_flop {u_loader.last_q$_DFF_P_}
set hookup [dict create last_n [pin_net $last_flop QN]]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set hookup "count_n\[$bit\]" [pin_net "u_loader.beat_count_q\[$bit\]\$_DFFE_PP_" QN]
}
set write_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
  set iterm [[find_inst "u_crossbar.g_bank\[$bank\].u_ram.u_macro"] findITerm we_in]
  dict set hookup "write_in\[$bank\]" [$iterm getNet]
  lappend write_pins $bank $iterm
}

# The reset comes from the leaf of the slice's reset tree that is nearest
# the last beat's flop and has the low-active polarity. The tree starts at
# reset_q's QN, which is the low-active reset.
set reset_leaves {}
set front [list [pin_net {reset_q$_DFF_P_} QN] 0]
while {[llength $front]} {
  set next {}
  foreach {net inverted} $front {
    set buffered 0
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        lappend next $output [expr {$inverted ^ [string match INV* [$master getName]]}]
        incr buffered
      } else {
        incr logic
      }
    }
    if {!$inverted && $logic} { lappend reset_leaves $net }
  }
  set front $next
}
lassign [center [find_inst $last_flop]] lx ly
set best {}
foreach net $reset_leaves {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
}
if {$best eq {}} { error "eco2: no low-active reset leaf" }
dict set hookup reset_n [lindex $best 1]
puts "eco2: reset from [[lindex $best 1] getName], [expr {[lindex $best 0] / double($dbu)}] um from $last_flop"

# netlist change
# The memories are held by dont_touch, which is lifted only while their
# write enables move.
set new_cells [eco_add_netlist $netlist]
foreach {bank iterm} $write_pins {
  set macro [$iterm getInst]
  $macro setDoNotTouch 0
  $iterm disconnect
  $iterm connect [eco_net "write\[$bank\]"]
  $macro setDoNotTouch 1
}
set full_flop [find_inst {u_loader.full_q$_DFFE_PP_}]

# The flop is clocked like the beat count, whose clock gate opens on a taken
# beat or the reset, as synthesis gates it.
set count_clock [pin_net {u_loader.beat_count_q[7]$_DFFE_PP_} CLK]
[$full_flop findITerm CLK] connect $count_clock
puts "eco2: [llength $new_cells] cells, full flag clocked from [$count_clock getName]"

# placement
# The flop is placed by its clock net alone, among the sinks of a gate that
# may have no buffer of its own, so that its clock arrives with theirs. The
# placement reads signal nets only, so the clock net counts as one meanwhile.
set full_pins {}
foreach pin {D QN} {
  set iterm [$full_flop findITerm $pin]
  lappend full_pins $iterm [$iterm getNet]
  $iterm disconnect
}
set clock_type [$count_clock getSigType]
$count_clock setSigType SIGNAL
eco_place $new_cells {} 0
$count_clock setSigType $clock_type
foreach {iterm net} $full_pins { $iterm connect $net }

# Every net of the change has one driver and a load.
foreach net [$block getNets] {
  if {![string match eco2_net_* [$net getName]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} { error "eco2: net [$net getName] has $drivers drivers and $loads loads" }
}

# scan link
# The flop goes into the chain in front of the nearest scan flop on its own
# clock net and takes that flop's scan enable.
lassign [center $full_flop] fx fy
set link {}
foreach iterm [$count_clock getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $full_flop || [$inst findITerm SI] eq "NULL"} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$link eq {} || $distance < [lindex $link 0]} { set link [list $distance $inst] }
}
if {$link eq {}} { error "eco2: no scan flop on [$count_clock getName]" }
set link_flop [lindex $link 1]
set link_in [[$link_flop findITerm SI] getNet]
[$full_flop findITerm SE] connect [[$link_flop findITerm SE] getNet]
[$full_flop findITerm SI] connect $link_in
[$link_flop findITerm SI] disconnect
[$link_flop findITerm SI] connect [[$full_flop findITerm QN] getNet]
puts "eco2: full flag joins the chain in front of [$link_flop getName]"

# placement check, then routing of what changed
check_placement -verbose
route_changed_nets $rules
extract_and_read eco2_routed
report_worst_slack -max
report_worst_slack -min

# repair of the new cells and nets, and the final views
set counts [eco_repair_and_finish {ss ff}]
set out $build/reports/final
report_clock_skew > $out.clock.rpt
report_clock_skew -hold >> $out.clock.rpt
report_clock_latency >> $out.clock.rpt

# the paths that the change makes or lengthens
set new_pins [list {u_loader.full_q$_DFFE_PP_/D} [$link_flop getName]/SI]
for {set bank 0} {$bank < 8} {incr bank} { lappend new_pins "u_crossbar.g_bank\[$bank\].u_ram.u_macro/we_in" }
foreach scene {ss ff} {
  set delay [expr {$scene eq "ss" ? "max" : "min"}]
  report_checks -scenes $scene -path_delay $delay -to [get_pins $new_pins] -group_path_count 20 \
    -format end -digits 1 > $build/reports/eco2_paths_$scene.rpt
}

set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/final.drc.rpt]]]
set electrical [llength [regexp -all -inline -line {VIOLATED} [exec cat $out.electrical.rpt]]]
set area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $out.summary.rpt w]
puts $summary "stage final of ECO 2 in the slice, extracted wires, propagated clocks"
foreach scene {ss ff} {
  puts $summary [format "%s: setup wns %.1f ps, hold wns %.1f ps" $scene [scene_slack $scene max] [scene_slack $scene min]]
}
puts $summary [format "wire %.1f um (start %.1f um), router markers %d, pins over a slew, load or fanout limit %d" \
  [expr {[wire_length] / double($dbu)}] [expr {$::start_length / double($dbu)}] $markers $electrical]
puts $summary "cells: [dict get $counts added] added, [dict get $counts added_fill] fill added, [dict get $counts removed_fill] fill removed, [dict get $counts moved] moved, [dict get $counts resized] resized"
puts $summary [format "netlist cells %d, %.2f um2" [llength $new_cells] $area]
close $summary
puts [exec cat $out.summary.rpt]
