# Worst hold and setup slack of the existing sinks on each clk leaf that
# ECO 1 joined, on a final database and its SPEF (LEAF_DB, LEAF_SPEF, LEAVES),
# and the worst hold of every endpoint that the leaf clocks: its own flops,
# the flops below clock gates and tree buffers, and the data inputs of
# slices and clock gates
source flow/top/setup.tcl
add_fast_corner
set ::clock_tree_built 1
read_db $::env(LEAF_DB)
read_sdc constraints/top_func.sdc
source $platform/setRC.tcl
read_modes
define_scenes
read_spef $::env(LEAF_SPEF)

proc pin_hold {inst pin} {
  set slack [get_property [get_pins "[$inst getName]/$pin"] slack_min]
  if {![string is double -strict $slack]} { return 1e9 }
  return $slack
}

proc own_hold {sinks} {
  set worst 1e9
  foreach iterm $sinks {
    set inst [$iterm getInst]
    foreach pin {D SI} {
      if {[$inst findITerm $pin] ne "NULL"} { set worst [expr {min($worst, [pin_hold $inst $pin])}] }
    }
  }
  return $worst
}

proc clocked_hold {sinks {depth 0}} {
  set worst 1e9
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst findITerm D] ne "NULL"} {
      set worst [expr {min($worst, [own_hold [list $iterm]])}]
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [$pin getNet] eq [$iterm getNet]} continue
      set worst [expr {min($worst, [pin_hold $inst [[$pin getMTerm] getName]])}]
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    if {$depth > 4} { error "clock below [[$iterm getNet] getName] deeper than 4 cells" }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set below {}
      foreach next [[$out getNet] getITerms] { if {![$next isOutputSignal]} { lappend below $next } }
      set worst [expr {min($worst, [clocked_hold $below [expr {$depth + 1}]])}]
    }
  }
  return $worst
}

set block [ord::get_db_block]
foreach name $::env(LEAVES) {
  set hold 1e9
  set setup 1e9
  set sinks 0
  set existing {}
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match u_load_errors* [$inst getName]]} continue
    incr sinks
    lappend existing $iterm
    foreach pin {D SI} {
      if {[$inst findITerm $pin] eq "NULL"} continue
      set found [get_pins "[$inst getName]/$pin"]
      set hold [expr {min($hold, [get_property $found slack_min])}]
      set setup [expr {min($setup, [get_property $found slack_max])}]
    }
  }
  set figures [lmap value [list $hold $setup [clocked_hold $existing]] {
    expr {$value >= 1e9 ? "none" : [format %.1f $value]}
  }]
  puts [format "leaf %s: %d existing sinks, worst hold %s ps, worst setup %s ps, every endpoint's hold %s ps" \
    $name $sinks {*}$figures]
}
