# Worst hold and setup slack of the existing sinks on each clk leaf that
# ECO 1 joined, on a final database and its SPEF (LEAF_DB, LEAF_SPEF, LEAVES)
source flow/top/setup.tcl
add_fast_corner
set ::clock_tree_built 1
read_db $::env(LEAF_DB)
read_sdc constraints/top_func.sdc
source $platform/setRC.tcl
read_modes
define_scenes
read_spef $::env(LEAF_SPEF)

set block [ord::get_db_block]
foreach name $::env(LEAVES) {
  set hold 1e9
  set setup 1e9
  set sinks 0
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match u_load_errors* [$inst getName]]} continue
    incr sinks
    foreach pin {D SI} {
      if {[$inst findITerm $pin] eq "NULL"} continue
      set found [get_pins "[$inst getName]/$pin"]
      set hold [expr {min($hold, [get_property $found slack_min])}]
      set setup [expr {min($setup, [get_property $found slack_max])}]
    }
  }
  puts [format "leaf %s: %d existing sinks, worst hold %.1f ps, worst setup %.1f ps" $name $sinks $hold $setup]
}
