# ECO 1 on the released top's final layout
source flow/top/setup.tcl
source tools/eco_hooks.tcl

set start $::env(ECO_START)
set netlist eco/eco1-netlist.v
set rules $platform/rcx_patterns.rules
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

proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
}

proc is_fill {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc pin_net {inst_name pin} {
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} { error "eco1: no instance $inst_name" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: $inst_name/$pin is not connected" }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# start state
# Fill stays in place unless a new cell needs its sites, and no placed cell
# may move, so every fill cell is held while the router's edits run.
set start_cells {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[is_fill $inst]} {
    $inst setPlacementStatus FIRM
  } else {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set start_length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr start_length [$wire getLength] }
}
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
set source [open $netlist]
set text [read $source]
close $source
regsub -all {//[^\n]*} $text {} text
set aliases {}
foreach {- target value} [regexp -all -inline {assign\s+([^\s=]+)\s*=\s*([^\s;]+)\s*;} $text] {
  dict set aliases $target $value
}
proc resolve {name} {
  while {[dict exists $::aliases $name]} { set name [dict get $::aliases $name] }
  return $name
}
proc eco_net {name} {
  set name [resolve $name]
  if {[dict exists $::hookup $name]} { return [dict get $::hookup $name] }
  set db_net_name "eco1_net_[string map {[ _ ] {}} $name]"
  set net [$::block findNet $db_net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $db_net_name] }
  return $net
}

set new_cells {}
set flops {}
set cell_pattern {\n\s*(\w+_ASAP7_75t_L)\s+(\\\S+|\w+)\s*\(([^;]*)\);}
foreach {- master_name name pins} [regexp -all -inline $cell_pattern $text] {
  set name [string trimleft $name \\]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no cell $master_name" }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    if {$net eq "clk"} continue
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_cells $inst
  if {[string match SDFH* $master_name]} { lappend flops $inst }
}
# The scan segment takes its input through a buffer of its own, so that
# hold repair in shift mode can pad the new link.
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco1_scan_in_buf]
lappend new_cells $scan_buffer
foreach {bit iterm} $read_pins {
  $iterm connect [eco_net "read_data\[$bit\]"]
}
puts "eco1: [llength $new_cells] cells, [llength $flops] flops"

# placement
# Each new cell goes to the mean of the pins that it reaches, found by
# relaxing the new cells against the fixed ones, and then to the nearest
# run of fill sites that holds it.
set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set position {}
set fixed_sum {}
foreach inst $new_cells {
  set x 0.0; set y 0.0; set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $is_new [$other_inst getName]]} continue
      lassign [center $other_inst] ox oy
      set x [expr {$x + $ox}]; set y [expr {$y + $oy}]; incr count
    }
  }
  dict set fixed_sum [$inst getName] [list $x $y $count]
  dict set position [$inst getName] [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}
set beside_source {}
foreach inst $new_cells {
  if {![regexp {^eco1_\w+_buf(_\d+)?$} [$inst getName]] || [$inst getName] eq "eco1_scan_in_buf"} continue
  set input [[$inst findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set position [$inst getName] [center [$iterm getInst]]
      dict set beside_source [$inst getName] 1
    }
  }
}
set known [lmap {name place} $position { if {$place eq {}} continue; set place }]
set mean_x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap p $known {lindex $p 0}]] [llength $known]]
set mean_y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap p $known {lindex $p 1}]] [llength $known]]
dict for {name place} $position {
  if {$place eq {}} { dict set position $name [list $mean_x $mean_y] }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $beside_source [$inst getName]]} continue
    lassign [dict get $fixed_sum [$inst getName]] x y count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq [$inst getName] || ![dict exists $is_new $other_name]} continue
        lassign [dict get $position $other_name] ox oy
        set x [expr {$x + $ox}]; set y [expr {$y + $oy}]; incr count
      }
    }
    if {$count} { dict set position [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}

# free runs of sites in the rows around the new cells
set ys [lmap {name place} $position {lindex $place 1}]
set window_low [expr {[tcl::mathfunc::min {*}$ys] - 20 * $dbu}]
set window_high [expr {[tcl::mathfunc::max {*}$ys] + 20 * $dbu}]
# Rows beside the slices lie inside their halos, so only rows that keep
# 5 um from every slice take new cells.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
set halo [expr {5 * $dbu}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $window_low || [$box yMin] > $window_high} continue
  set near 0
  foreach block_box $blocks {
    if {[$box xMax] > [$block_box xMin] - $halo && [$box xMin] < [$block_box xMax] + $halo
        && [$box yMax] > [$block_box yMin] - $halo && [$box yMin] < [$block_box yMax] + $halo} { set near 1; break }
  }
  if {!$near} { lappend rows $row }
}
set row_blocked {}
set row_fill {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $window_low || [$box yMin] >= $window_high} continue
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    if {[is_fill $inst]} {
      dict lappend row_fill [$row getName] $inst
    } else {
      dict lappend row_blocked [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_spot {row width target_x} {
  set site [$row getSite]
  set step [$site getWidth]
  set box [$row getBBox]
  set blocked [lsort -integer -index 0 [expr {[dict exists $::row_blocked [$row getName]] ? [dict get $::row_blocked [$row getName]] : {}}]]
  set best {}
  set from [$box xMin]
  foreach span [concat $blocked [list [list [$box xMax] [$box xMax]]]] {
    lassign $span low high
    if {$low - $from >= $width} {
      set x [expr {max($from, min($low - $width, $target_x))}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
      if {$x < $from} { incr x $step }
      if {$x + $width <= $low && ($best eq {} || abs($x - $target_x) < abs([lindex $best 0] - $target_x))} {
        set best [list $x [expr {abs($x - $target_x)}]]
      }
    }
    set from [expr {max($from, $high)}]
  }
  return $best
}

set fill_removed {}
set fill_added 0
set fill_masters {}
foreach name {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $name]
  dict set fill_masters [$master getWidth] $master
}
set order [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $new_cells]
foreach inst $order {
  lassign [dict get $position [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    set row_box [$row getBBox]
    set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $target_y)}]
    set spot [free_spot $row $width [expr {round($target_x - $width / 2)}]]
    if {$spot eq {}} continue
    set cost [expr {[lindex $spot 1] + $dy}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $row [lindex $spot 0]] }
  }
  if {$best eq {}} { error "eco1: no free sites for [$inst getName]" }
  lassign $best - row x
  set row_box [$row getBBox]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus PLACED
  dict lappend row_blocked [$row getName] [list $x [expr {$x + $width}]]
  puts "eco1: [$inst getName] at [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] in [$row getName]"

  # fill under the cell goes, and fill cut by its edges is laid again
  set kept {}
  foreach fill [expr {[dict exists $row_fill [$row getName]] ? [dict get $row_fill [$row getName]] : {}}] {
    set box [$fill getBBox]
    if {[$box xMax] <= $x || [$box xMin] >= $x + $width} { lappend kept $fill; continue }
    set pieces {}
    if {[$box xMin] < $x} { lappend pieces [$box xMin] [expr {$x - [$box xMin]}] }
    if {[$box xMax] > $x + $width} { lappend pieces [expr {$x + $width}] [expr {[$box xMax] - $x - $width}] }
    lappend fill_removed [list [$fill getName] [[$fill getMaster] getName] [$box xMin] [$box yMin]]
    set fill_orient [$fill getOrient]
    odb::dbInst_destroy $fill
    foreach {piece_x piece_width} $pieces {
      if {![dict exists $fill_masters $piece_width]} { error "eco1: no fill cell $piece_width wide" }
      set piece [odb::dbInst_create $block [dict get $fill_masters $piece_width] eco1_fill_$fill_added]
      incr fill_added
      $piece setOrient $fill_orient
      $piece setLocation $piece_x [$row_box yMin]
      $piece setPlacementStatus FIRM
      lappend kept $piece
    }
  }
  dict set row_fill [$row getName] $kept
}
puts "eco1: [llength $fill_removed] fill cells removed, $fill_added laid again"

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
    if {[$iterm isOutputSignal] || [dict exists $is_new [$inst getName]]} continue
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

# timing repair on the new cells and nets only
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![is_fill $inst]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![string match eco1_* [$net getName]]} { $net setDoNotTouch 1 }
}
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_changed_timing 5 0 $rules

# Fill that the repair narrowed under a new cell is taken out and laid again
# at its new width, so that fill is only ever removed and added.
foreach inst [$block getInsts] {
  if {![is_fill $inst] || ![dict exists $start_cells [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master getName] eq [lindex [dict get $start_cells [$inst getName]] 2]} continue
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set piece [odb::dbInst_create $block $master eco1_fill_$fill_added]
  incr fill_added
  $piece setOrient $orient
  $piece setLocation $x $y
  $piece setPlacementStatus FIRM
}
extract_and_read eco1_repaired
report_worst_slack -max
report_worst_slack -min
check_placement -verbose
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

write_db $build/eco1_edit.odb

# what changed against the start
# Only fill may go, and no start cell may move or change its size.
set file [open $build/reports/eco1_changes.tsv w]
set counts {added 0 added_fill 0 removed_fill 0 moved 0 removed 0 resized 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    dict incr counts [expr {[is_fill $inst] ? "added_fill" : "added"}]
    puts $file "added\t$name\t$master\t[$inst getLocation]"
    continue
  }
  lassign [dict get $start_cells $name] location orient start_master
  if {$master ne $start_master} { dict incr counts resized; puts $file "resized\t$name\t$start_master\t$master" }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { dict incr counts moved; puts $file "moved\t$name\t$location\t[$inst getLocation]" }
}
dict for {name cell} $start_cells {
  if {[$block findInst $name] ne "NULL"} continue
  set fill [string match FILLER* [lindex $cell 2]]
  dict incr counts [expr {$fill ? "removed_fill" : "removed"}]
  puts $file "removed\t$name\t[lindex $cell 2]\t[lindex $cell 0]"
}
close $file
puts "eco1: changes $counts"
if {[dict get $counts moved] || [dict get $counts removed] || [dict get $counts resized]} {
  error "eco1: start cells moved, removed or resized"
}

# final views
global_connect
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
drt::check_drc -output_file $build/reports/final.drc.rpt
extract_and_read final

set out $build/reports/final
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock -digits 1 > $out.hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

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

proc slack {scene delay} {
  with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format slack_only }
  set worst {}
  foreach {line group value} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)$} $text] {
    lappend worst $value
  }
  tcl::mathfunc::min {*}$worst
}
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr length [$wire getLength] }
}
set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/final.drc.rpt]]]
set electrical [llength [regexp -all -inline -line {VIOLATED} [exec cat $out.electrical.rpt]]]
set summary [open $out.summary.rpt w]
puts $summary "stage final of ECO 1, extracted wires, propagated clocks"
foreach scene {ss ff shift_ss shift_ff} {
  puts $summary [format "%s: setup wns %.1f ps, hold wns %.1f ps" $scene [slack $scene max] [slack $scene min]]
}
puts $summary [format "wire %.1f um (start %.1f um), router markers %d, pins over a slew, load or fanout limit %d" \
  [expr {$length / double($dbu)}] [expr {$start_length / double($dbu)}] $markers $electrical]
puts $summary "cells: [dict get $counts added] added, [dict get $counts added_fill] fill added, [dict get $counts removed_fill] fill removed, [dict get $counts moved] moved, [dict get $counts resized] resized"
close $summary
puts [exec cat $out.summary.rpt]
