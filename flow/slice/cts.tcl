# Clock tree with an early branch for the memories, and repair behind it
#
# The ten memories are taken off the clock while the register tree is built,
# then clocked from a branch of their own that starts at the clock port.
# Delay buffers at the root of one tree or the other bring the memories
# about 35 ps ahead of the mean register arrival at FF. The address and
# write stages hold only wire and absorb the early edge, the read stages
# gain it, and hold into the memories costs far fewer delay cells.
source flow/slice/setup.tcl

# slow and fast corners
add_fast_corner

read_stage detail_place

# The platform prices clock wires at 51 ohm/um, which fits M2. The tree is
# routed on M5 and M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# port buffers
# Sign-off wants a buffer between a switching port and any logic, a flop's
# D pin included, so every port but the clock and the scan enable gets one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
buffer_ports -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk scan_en}} continue
  if {![llength [$net getITerms]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
    -buffer_name input_buffer -net_name input_net
}
detailed_placement
estimate_parasitics -placement

# memories off the clock
# Where a memory has a clock gate of its own, the gate is the branch's sink
# and is placed at the memory's clock pin.
set memory_pins {}
set branch_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend memory_pins $pin
  set sink $pin
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
      set sink [$gate findITerm CLK]
      lassign [$pin getAvgXY] found pin_x pin_y
      set box [$inst getBBox]
      set toward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
      set row [expr {round(($pin_y - 2 * $dbu) / (0.27 * $dbu))}]
      $gate setLocation [expr {$pin_x + $toward * 2 * $dbu}] [expr {round($row * 0.27 * $dbu)}]
      $gate setPlacementStatus PLACED
    }
  }
  lappend branch_pins $sink
  $sink disconnect
}

# register tree
# A skew bound keeps the tree from spending skew on timing, which would move
# the port registers off the mean arrival.
build_clock_tree 10
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc
set_propagated_clock [all_clocks]

proc arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# scan order by clock leaf
# Hold on a scan link costs delay cells only where its two flops hang on
# different leaf buffers. We stitch the chains again now that the leaves
# are known, with their ports and lengths kept, so that every chain keeps
# its inversion.
source flow/slice/scan_order.tcl
estimate_parasitics -placement

# memory branch
# The tree builder needed five levels and 115 ps at FF to reach the
# memories from the port. Built by hand, the branch has a trunk at the
# port, a repeater, a hub at the memories' centre and one strong buffer for
# each facing pair of banks and for each vector memory.
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc memory_arrival {scene} {
  set sum 0.0
  foreach pin $::memory_pins { set sum [expr {$sum + [arrival [sta_pin $pin] $scene]}] }
  expr {$sum / [llength $::memory_pins]}
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_place $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  list $x $y
}

proc branch_buffer {cell loads place name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads { sta_pin $iterm }] \
    -location $place -buffer_name $name -net_name $name]
  set inst [$::block findInst [get_full_name $buffer]]
  lappend ::branch_cells $inst
  return $inst
}

# Pins closer than 20 um share a buffer.
set groups {}
foreach pin $branch_pins {
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [pin_place $pin] x y
    lassign [pin_place [lindex $groups $index 0]] other_x other_y
    if {abs($x - $other_x) + abs($y - $other_y) < 20.0} {
      lset groups $index end+1 $pin
      set joined 1
      break
    }
  }
  if {!$joined} { lappend groups [list $pin] }
}

set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set port_place [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 2.0}]]

set branch_cells {}
foreach pin $branch_pins { $pin connect [$port getNet] }
set group_inputs {}
set number 0
# Every memory's clock pin is at its top corner. The drivers stand 4 um
# below and 4 um towards the die's centre, off the short rows between the
# memories, where a BUFx16f broke the 1% limit of static drop. A single
# memory takes a smaller cell.
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
if {$branch_pins ne $memory_pins} {
  # A gate alone took 68 ps at FF to drive a memory's clock pin, so each
  # gate drives its memory through a buffer of its own, and the hub drives
  # the gates' small inputs directly.
  foreach pin $memory_pins gate_pin $branch_pins {
    branch_buffer BUFx12f_ASAP7_75t_SL [list $pin] [pin_place $gate_pin] memory_clock_$number
    incr number
  }
  set group_inputs $branch_pins
} else {
  foreach members $groups {
    lassign [centre_of $members] x y
    set x [expr {$x + ($x < $die_centre ? 4.0 : -4.0)}]
    set y [expr {$y - 4.0}]
    set cell [expr {[llength $members] > 1 ? "BUFx16f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
    set driver [branch_buffer $cell $members [list $x $y] memory_clock_$number]
    lappend group_inputs [$driver findITerm A]
    incr number
  }
}
set hub_place [centre_of $group_inputs]
set hub [branch_buffer BUFx16f_ASAP7_75t_SL $group_inputs $hub_place memory_hub]
set repeater_place [list [expr {([lindex $port_place 0] + [lindex $hub_place 0]) / 2}] \
  [expr {([lindex $port_place 1] + [lindex $hub_place 1]) / 2}]]
set repeater [branch_buffer BUFx12f_ASAP7_75t_SL [list [$hub findITerm A]] $repeater_place memory_repeater]
set trunk [branch_buffer BUFx12f_ASAP7_75t_SL [list [$repeater findITerm A]] $port_place memory_trunk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lead
# A delay buffer in front of the memory trunk makes the memories later, one
# in front of the register tree's root makes the registers later. Each adds
# about 10 ps at FF, against a window of 10 ps. The branch cannot reach the
# memories much before 115 ps (estimated at FF), so with a short register
# tree it is the registers that wait.
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm getInst] ne $trunk} { set register_root $iterm }
}
set memory_lead 35.0
set delays 0
while {$delays < 12} {
  set mean_fast [mean_clock_arrival clk ff]
  set target [expr {$mean_fast - $memory_lead}]
  set memories [memory_arrival ff]
  puts [format "cts: mean register arrival at FF %.1f ps, memories %.1f ps, target %.1f ps" $mean_fast $memories $target]
  if {$memories < $target - 5.0} {
    branch_buffer BUFx4f_ASAP7_75t_SL [list [$trunk findITerm A]] $port_place memory_delay_$delays
  } elseif {$memories > $target + 5.0} {
    set buffer [branch_buffer BUFx4f_ASAP7_75t_SL [list $register_root] $port_place register_delay_$delays]
    set register_root [$buffer findITerm A]
  } else {
    break
  }
  estimate_parasitics -placement
  incr delays
}
foreach inst $branch_cells { set_dont_touch [get_cells [$inst getName]] }

# Port budgets follow the tree as it now stands.
read_sdc constraints/slice_func.sdc
set_propagated_clock [all_clocks]

# timing repair
# Hold is only mended here. Its margin is added on extracted wires after
# routing, where the estimates' errors no longer cost cells.
repair_timing -setup -setup_margin 10
# Delay cells take the place of several buffers on the port registers'
# inputs, which hold a minimum input delay of 0 against the mean arrival.
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 0

# A delay cell on a long wire came within 5 ps of the 320 ps slew limit at
# sign-off, so the limits keep a fifth in hand.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# memory clock report
# Each memory's clock against the mean register arrival, and its worst hold
# path with the clock of the register that launches it.
file mkdir $build/reports
set report [open $build/reports/cts.memories.rpt w]
foreach scene {ff ss} {
  puts $report [format "%s: mean register arrival %.1f ps" $scene [mean_clock_arrival clk $scene]]
  puts $report [format "  %-38s %7s %7s %7s  %s" memory clock launch "hold" "launching register"]
  foreach pin $memory_pins {
    set name [get_full_name [[sta_pin $pin] instance]]
    set inputs [get_pins -of_objects [[sta_pin $pin] instance] -filter "direction == input"]
    set path [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -scenes $scene] 0]
    set launch [get_full_name [[$path startpoint] instance]]
    puts $report [format "  %-38s %7.1f %7.1f %7.1f  %s" $name [arrival [sta_pin $pin] $scene] \
      [arrival [get_pins $launch/CLK] $scene] [sta::time_sta_ui [$path slack]] $launch]
  }
}
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
puts $report "hold cells $hold_cells"
close $report
puts [exec cat $build/reports/cts.memories.rpt]

write_stage cts
