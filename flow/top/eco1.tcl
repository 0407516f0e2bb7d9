# ECO 1 on the released top's final layout
source flow/top/setup.tcl
source tools/eco_hooks.tcl
source flow/eco_steps.tcl

set start $::env(ECO_START)
set netlist eco/eco1-netlist.v
set rules $platform/rcx_patterns.rules
set eco_prefix eco1
file mkdir $build/reports

# Paths from the inputs are repaired with the same hold margin as the top's
# own repair stages, because flat timing counts port budgets from a mean
# clock arrival that lies a few picoseconds earlier.
set ::input_hold_margin 10

add_fast_corner
set ::clock_tree_built 1
read_db $start
read_sdc constraints/top_func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
read_modes
define_scenes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_net {inst_name pin} {
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} { error "eco1: no instance $inst_name" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: $inst_name/$pin is not connected" }
  return $net
}

eco_hold_start
extract_and_read eco1_start
report_worst_slack -max
report_worst_slack -min

# hookups by instance and pin name
set hookup [dict create \
  west_valid_n [pin_net {u_load.west_valid_q$_SDFF_PP0_} QN] \
  west_last_n [pin_net {u_load.west_last_q$_DFF_P_} QN] \
  load_reset [pin_net {u_resets.core_stage3_q[0]$_DFF_P_} QN]]
for {set bit 0} {$bit <= 10} {incr bit} {
  dict set hookup "west_rows_n\[$bit\]" [pin_net "u_load.west_rows_q\[$bit\]\$_DFF_P_" QN]
}
for {set bit 2} {$bit <= 11} {incr bit} {
  set port_net [[$block findBTerm "s_axil_araddr\[$bit\]"] getNet]
  set buffered {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { lappend buffered [$out getNet] }
    }
  }
  if {[llength $buffered] != 1} { error "eco1: s_axil_araddr\[$bit\] has no single port buffer" }
  dict set hookup "araddr\[$bit\]" [lindex $buffered 0]
}

# The new OR gates go between the read mux and the hold cells in front of
# each read data flop, so that the count's path to the flop, which starts on
# the early clk tree, shares those hold cells.
set read_pins {}
for {set bit 0} {$bit <= 16} {incr bit} {
  set inst [$block findInst [db_name "u_regs.rdata_q\[$bit\]\$_DFFE_PP_"]]
  set iterm [$inst findITerm D]
  while 1 {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq {} || ![string match HB* [[$driver getMaster] getName]]} break
    set iterm [$driver findITerm A]
  }
  dict set hookup "read_value\[$bit\]" [$iterm getNet]
  $iterm disconnect
  lappend read_pins $bit $iterm
  puts "eco1: read bit $bit joins at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# netlist change
set new_cells [eco_add_netlist $netlist]
set flops [lmap inst $new_cells { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }]
# The scan segment takes its input through a buffer of its own, so that
# hold repair in shift mode can pad the new link.
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco1_scan_in_buf]
lappend new_cells $scan_buffer
foreach {bit iterm} $read_pins {
  $iterm connect [eco_net "read_data\[$bit\]"]
}
puts "eco1: [llength $new_cells] cells, [llength $flops] flops"

# placement
# The west stage's buffers stay beside their flops. Rows beside the slices
# lie inside their halos, so only rows that keep 5 um from every slice take
# new cells.
set beside_source [lmap inst $new_cells {
  set name [$inst getName]
  if {![regexp {^eco1_\w+_buf(_\d+)?$} $name] || $name eq "eco1_scan_in_buf"} continue
  set name
}]
eco_place $new_cells $beside_source 5

# clock leaves
# Each flop joins the nearest ungated clk leaf that has room and whose own
# sinks have hold margin at FF.
set leaf_margin 15.0
set leaf_room 4
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
  }
  if {$driver eq {}} continue
  lappend leaves [list $net $driver $sinks]
}
proc leaf_hold {sinks} {
  set worst 1e9
  foreach iterm $sinks {
    set inst [$iterm getInst]
    foreach pin {D SI} {
      set data [$inst findITerm $pin]
      if {$data eq "NULL"} continue
      set pin_name "[$inst getName]/$pin"
      set slack [get_property [get_pins $pin_name] slack_min]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
set leaf_use {}
set leaf_slack {}
foreach flop $flops {
  lassign [center $flop] fx fy
  set choice {}
  foreach leaf [lsort -real -index 0 [lmap leaf $leaves {
      lassign [center [lindex $leaf 1]] lx ly
      list [expr {abs($lx - $fx) + abs($ly - $fy)}] {*}$leaf }]] {
    lassign $leaf distance net driver sinks
    set name [$net getName]
    if {[dict exists $leaf_use $name] && [dict get $leaf_use $name] >= $leaf_room} continue
    if {![dict exists $leaf_slack $name]} { dict set leaf_slack $name [leaf_hold $sinks] }
    if {[dict get $leaf_slack $name] < $leaf_margin} continue
    set choice $net
    break
  }
  if {$choice eq {}} { error "eco1: no clock leaf for [$flop getName]" }
  [$flop findITerm CLK] connect $choice
  dict incr leaf_use [$choice getName]
}
dict for {name used} $leaf_use {
  puts [format "eco1: leaf %s gains %d sinks, its sinks' hold slack at FF %.1f ps" $name $used [dict get $leaf_slack $name]]
}

# scan segment
# The new flops go into the clk chain in front of a flop on the same leaf
# as the segment's last flop, grouped by leaf so that few links cross
# between leaves, and take that flop's scan enable.
set flop_leaf {}
foreach flop $flops { dict lappend flop_leaf [[[$flop findITerm CLK] getNet] getName] $flop }
set chain {}
set here [center [lindex $flops 0]]
set groups [dict keys $flop_leaf]
while {[llength $groups]} {
  set best {}
  foreach group $groups {
    foreach flop [dict get $flop_leaf $group] {
      lassign [center $flop] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $group] }
    }
  }
  set group [lindex $best 1]
  set groups [lsearch -all -inline -not -exact $groups $group]
  set remaining [dict get $flop_leaf $group]
  while {[llength $remaining]} {
    set best {}
    foreach flop $remaining {
      lassign [center $flop] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $flop] }
    }
    set flop [lindex $best 1]
    lappend chain $flop
    set remaining [lsearch -all -inline -not -exact $remaining $flop]
    set here [center $flop]
  }
}
set link {}
foreach flop [lreverse $chain] {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $::is_new [$inst getName]]} continue
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$link eq {} || $distance < [lindex $link 0]} { set link [list $distance $inst] }
  }
  if {$link ne {}} break
  set chain [concat [list $flop] [lrange $chain 0 end-1]]
}
if {$link eq {}} { error "eco1: no scan flop on the new flops' leaves" }
set link_flop [lindex $link 1]
set link_in [[$link_flop findITerm SI] getNet]
set scan_enable [[$link_flop findITerm SE] getNet]
[$scan_buffer findITerm A] connect $link_in
set previous [odb::dbNet_create $block eco1_net_scan_in]
[$scan_buffer findITerm Y] connect $previous
foreach flop $chain {
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
[$link_flop findITerm SI] disconnect
[$link_flop findITerm SI] connect $previous
puts "eco1: scan segment of [llength $chain] flops before [$link_flop getName]"

# placement check, then routing of what changed
check_placement -verbose
route_changed_nets $rules
extract_and_read eco1_routed
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# repair of the new cells and nets, and the final views
set counts [eco_repair_and_finish {ss ff shift_ss shift_ff}]
set out $build/reports/final

# the paths that the new cells make
set new_pins {}
foreach inst $new_cells {
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL"} { lappend new_pins "[$inst getName]/$pin" }
  }
}
for {set bit 0} {$bit <= 16} {incr bit} { lappend new_pins "u_regs.rdata_q\[$bit\]\$_DFFE_PP_/D" }
lappend new_pins [$link_flop getName]/SI
foreach scene {ss ff shift_ss shift_ff} {
  set delay [expr {[string match *ss $scene] ? "max" : "min"}]
  report_checks -scenes $scene -path_delay $delay -to [get_pins $new_pins] -group_path_count 400 -format end -digits 1 > $build/reports/eco1_paths_$scene.rpt
}

set length [wire_length]
set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/final.drc.rpt]]]
set electrical [llength [regexp -all -inline -line {VIOLATED} [exec cat $out.electrical.rpt]]]
set summary [open $out.summary.rpt w]
puts $summary "stage final of ECO 1, extracted wires, propagated clocks"
foreach scene {ss ff shift_ss shift_ff} {
  puts $summary [format "%s: setup wns %.1f ps, hold wns %.1f ps" $scene [scene_slack $scene max] [scene_slack $scene min]]
}
puts $summary [format "wire %.1f um (start %.1f um), router markers %d, pins over a slew, load or fanout limit %d" \
  [expr {$length / double($dbu)}] [expr {$::start_length / double($dbu)}] $markers $electrical]
puts $summary "cells: [dict get $counts added] added, [dict get $counts added_fill] fill added, [dict get $counts removed_fill] fill removed, [dict get $counts moved] moved, [dict get $counts resized] resized"
close $summary
puts [exec cat $out.summary.rpt]
