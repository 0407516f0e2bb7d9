# Clock trees for clk and reg_clk, their balance, and timing repair after the trees
source flow/top/setup.tcl

# Paths from the inputs are repaired to 10 ps more hold slack than the rest
# (constraints/top_func.sdc, "Minimum input delay"). Flat timing of B missed
# hold by 6.9 ps on such paths where the top's own report gave +4.1 ps.
set ::input_hold_margin 10
# A build may set its own margins in a settings file of its own.
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} { source $::env(TOP_SETTINGS) }

# slow and fast corners, both modes
add_fast_corner

read_stage detail_place
read_modes
define_scenes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Clock nets stay off M2 and M3, which carry the pin access in the spine.
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# port buffers
# Setup repair may take a port's buffer out where the port then drives logic
# directly, which the electrical rules forbid for a port that switches.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { lappend port_buffers [[$iterm getInst] getName] }
  }
}
set_dont_touch [get_cells $port_buffers]

# slice buses
# Timing-driven placement leaves chains of small buffers on the nets into
# and out of the slices (4,800 on the load bus alone), where a plain repair
# for slew and load needs far fewer, because these paths have over 400 ps of
# slack. Their buffers are taken out and the nets repaired again. A buffer
# next to a port stays, whatever its name, because every port that switches
# needs one.
proc is_repeater {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { return 0 }
  }
  return 1
}

proc buffer_tree {net} {
  # root net behind the repeaters, then every repeater below it
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![is_repeater $inst]} continue
      lappend found [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

set repeaters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    foreach name [buffer_tree $net] { dict set repeaters $name 1 }
  }
}
puts "cts: [dict size $repeaters] repeaters on the slice buses taken out"
if {[dict size $repeaters]} {
  remove_buffers {*}[dict keys $repeaters]
}
estimate_parasitics -placement

# The slices' output pins allow 23 fF. On the result wires, which run in
# dense bundles, the extracted load came out up to 1.4 times the estimate, so
# loads are kept 35% under their limits here. Later repairs leave slew and
# load alone.
repair_design -cap_margin 35
detailed_placement
estimate_parasitics -placement

# trees
# Each slice's clk pin feeds the slice's own tree, whose delay its
# timing views give as max_clock_tree_path (160 to 170 ps at SS). The builder
# reads it and feeds the slice pins early by that much, so that the slices'
# registers and ours are clocked together. The skew bound keeps it from
# spending skew on timing, which would move the port registers off the mean
# arrival.
build_clock_tree 20
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# scan order by clock leaf
# Hold on a scan link costs delay cells mostly where its two flops hang on
# different leaves. We stitch chains 16 to 23 again now that the leaves are
# known, each within its clock and with its ports and length kept, so that
# every chain keeps its inversion.
source flow/top/scan_order.tcl
estimate_parasitics -placement

proc arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slice_tree_delay {scene slew} {
  set text [exec cat $::abstract/svr_slice_$scene.lib]
  set at [string first "max_clock_tree_path" $text]
  regexp -start $at {values\("([^"]+)"\)} $text -> values
  set slews {0 5 10 20 40 80 160 320}
  set values [split $values ,]
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set x0 [lindex $slews [expr {$index - 1}]]
  set x1 [lindex $slews $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / double($x1 - $x0)}
}

# reg_clk against clk
# The paths between the two clocks are timed as synchronous, but the builder
# balances each tree alone, and reg_clk's smaller tree comes about 100 ps
# early. Delay buffers go in front of its root buffer, next to the port, until
# the mean arrivals meet. They are SLVT like most of the tree, and what is
# left over is split evenly between SS and FF, because the buffers still
# scale a little differently from the tree. Bringing reg_clk 12 ps later than
# clk on purpose saved no hold cells.
proc root_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "no tree behind $port"
}

proc mean_gap {scene} {
  expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival reg_clk $scene]}
}

set root [root_buffer reg_clk]
set root_place [[$root getInst] getLocation]
set root_place [list [expr {[lindex $root_place 0] / double($dbu)}] [expr {[lindex $root_place 1] / double($dbu)}]]
puts [format "cts: reg_clk ahead of clk by %.1f ps at SS, %.1f ps at FF before balancing" [mean_gap ss] [mean_gap ff]]
set delays 0
while {$delays < 24} {
  set gap [expr {([mean_gap ss] + [mean_gap ff]) / 2}]
  if {$gap < 5.0} break
  set cell [expr {$gap > 20.0 ? "BUFx2_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
  insert_buffer -buffer_cell $cell -load_pins [sta_pin [root_buffer reg_clk]] \
    -location $root_place -buffer_name reg_clk_delay_$delays -net_name reg_clk_delay_$delays
  estimate_parasitics -placement
  incr delays
}
puts [format "cts: %d delay buffers ahead of the reg_clk tree, which is now ahead by %.1f ps at SS, %.1f ps at FF" $delays [mean_gap ss] [mean_gap ff]]
foreach inst [$block getInsts] {
  if {[string match reg_clk_delay_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# launch clocks of the slice inputs
# The slices' own trees clock their registers 10 to 25 ps after our mean at
# FF. The registers that launch into a slice input get delay buffers on their
# clock until they are at least 20 ps later than the latest slice they feed,
# so every slice input changes no sooner than that plus one clock-to-output
# after the slice's own edge. The slice's budget counts on 40 ps as its
# minimum input delay and carries no hold cells for it. The top's timing
# against the slice's views holds us to it. The scan inputs are left out,
# because they carry no such promise.
proc slice_register_arrival {inst scene} {
  set pin [get_pins $inst/clk]
  expr {[arrival $pin clk $scene] + [slice_tree_delay $scene [get_property $pin slew_max]]}
}

set slice_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne "clk" && ![string match scan_* $name]} { lappend slice_inputs [sta_pin $iterm] }
  }
}
# Registers that take an input port stay at the mean, as their budgets ask.
# What they launch into a slice gets its delay on the top's bus, once for all
# eight slices, from the hold repair.
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {ld_* res_ready s_axil_*} -filter "direction == input"] -endpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set launch_targets [dict create]
foreach pin $slice_inputs {
  set slice [get_full_name [get_cells -of_objects $pin]]
  set target [expr {[slice_register_arrival $slice ff] + 20.0}]
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_property $start is_port]} continue
    set cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $port_registers $cell]} continue
    if {![dict exists $launch_targets $cell] || [dict get $launch_targets $cell] < $target} {
      dict set launch_targets $cell $target
    }
  }
}
puts "cts: [dict size $launch_targets] registers launch into slice inputs"

# Each late leaf net gets one delay buffer a round. Where every load of the
# net is late and a buffer drives it, the delay buffer goes ahead of that
# buffer, which still drives the registers with its own edge; a BUFx2 that
# drove a whole leaf of 38 registers itself gave them a 118 ps edge at TT
# (run tF, against sign-off's 60 ps). Where only some loads are late, a copy
# of the leaf's own buffer drives them, or a BUFx2 for six or fewer. No
# register goes later than 25 ps after the mean at SS, since these registers
# also count as port registers at the slice pins, whose skew sign-off bounds
# at 44 ps (tF had one at 46 ps).
set launch_cap [expr {[mean_clock_arrival clk ss] + 25.0}]
set launch_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set late {}
  dict for {cell target} $launch_targets {
    set clock_pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock == 1"]
    if {[arrival $clock_pin clk ff] < $target - 3.0 && [arrival $clock_pin clk ss] < $launch_cap - 10.0} {
      dict lappend late [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
  }
  if {![dict size $late]} break
  dict for {net pins} $late {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    set driver_cell [get_cells -of_objects $driver]
    set driver_inst [$block findInst [get_full_name $driver_cell]]
    set master [[$driver_inst getMaster] getName]
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set place [$driver_inst getLocation]
    set place [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
    if {[llength $loads] == [llength $pins] && [string match BUF* $master]} {
      set cell BUFx2_ASAP7_75t_SL
      set pins [get_pins -of_objects $driver_cell -filter "direction == input"]
    } elseif {[llength $pins] > 6 && [string match BUF* $master]} {
      set cell $master
    } else {
      set cell BUFx2_ASAP7_75t_SL
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location $place \
      -buffer_name launch_delay_$launch_buffers -net_name launch_delay_$launch_buffers
    incr launch_buffers
  }
  estimate_parasitics -placement
}
puts "cts: $launch_buffers delay buffers on the launch clocks of the slice inputs"
foreach inst [$block getInsts] {
  if {[string match launch_delay_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}


# Port budgets follow the tree as it now stands.
read_modes
estimate_parasitics -placement

# timing repair
# The hold margin covers the gap between estimated and extracted wires, which
# was under 5 ps here. Repairing every end, not only those that miss, pads ends
# that already meet the margin, which cost 3,000 buffers more. Hold cells are
# freed for this, as in the slice.
repair_timing -setup -setup_margin 10
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_missed_hold 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock report
# Port registers are those that take a load, result or register port, or
# drive one. Slices are shown at their pin plus their own tree's delay.
set data_inputs [get_ports {ld_* res_ready s_axil_*} -filter "direction == input"]
set data_outputs [get_ports {ld_ready res_* s_axil_*} -filter "direction == output"]
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} { dict set port_cells [get_full_name $cell] in }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} { dict set port_cells [get_full_name $cell] out }
}


set report [open $build/reports/cts.clock.rpt w]
foreach scene {ss ff} {
  set clk_mean [mean_clock_arrival clk $scene]
  set reg_mean [mean_clock_arrival reg_clk $scene]
  puts $report [format "%s: clk mean register arrival %.1f ps, reg_clk %.1f ps (%+.1f ps)" $scene $clk_mean $reg_mean [expr {$reg_mean - $clk_mean}]]
  foreach inst [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]] {
    set pin [get_pins $inst/clk]
    set time [arrival $pin clk $scene]
    set slew [get_property $pin slew_max]
    set inside [slice_tree_delay $scene $slew]
    puts $report [format "  %-10s pin %6.1f ps, inside %6.1f ps, registers %+6.1f ps against the mean" \
      $inst $time $inside [expr {$time + $inside - $clk_mean}]]
  }
  foreach clock {clk reg_clk} {
    set mean [mean_clock_arrival $clock $scene]
    set offsets {}
    dict for {cell side} $port_cells {
      set pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock == 1"]
      if {[catch { arrival $pin $clock $scene } time]} continue
      lappend offsets [list [expr {$time - $mean}] $cell]
    }
    if {![llength $offsets]} continue
    set offsets [lsort -real -index 0 $offsets]
    puts $report [format "  %s port registers: %d, from %+.1f ps (%s) to %+.1f ps (%s) against the mean" $clock [llength $offsets] \
      {*}[lindex $offsets 0] {*}[lindex $offsets end]]
  }
}
close $report

set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
report_clock_skew > $build/reports/cts.skew.rpt
report_clock_skew -hold >> $build/reports/cts.skew.rpt
report_clock_latency -include_internal_latency >> $build/reports/cts.skew.rpt
report_checks -path_delay max -group_path_count 10 -scenes ss -digits 1 > $build/reports/cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes ff -format full_clock -digits 1 > $build/reports/cts.hold.rpt
proc slack {scene delay} {
  with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format slack_only }
  set worst {}
  foreach {line group value} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)$} $text] {
    lappend worst $value
  }
  tcl::mathfunc::min {*}$worst
}

set summary [open $build/reports/cts.summary.rpt w]
foreach scene {ss ff shift_ss shift_ff} {
  puts $summary [format "%s: setup wns %.1f ps, hold wns %.1f ps" $scene [slack $scene max] [slack $scene min]]
}
puts $summary "hold cells $hold_cells"
close $summary
puts [exec cat $build/reports/cts.clock.rpt $build/reports/cts.summary.rpt]

write_stage cts
