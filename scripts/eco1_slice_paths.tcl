# Slack of the paths that ECO 1's slice change lengthens, on a slice's final
# database with its extracted wires: for each slot, the worst setup slack at
# SS and hold slack at FF at the issue window's loads of the read select,
# and the worst at the drain's. SLICE_BUILD names the slice build.
source flow/slice/setup.tcl
source flow/slice/eco1_hookup.tcl
add_fast_corner
set ::clock_tree_built 1
read_db $build/final.odb
read_spef $build/final.spef
read_sdc constraints/slice_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc pin_slack {iterm scene delay} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
  if {![llength $paths]} { error "no $delay path through [get_full_name $pin]" }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

set worst_setup 1e9
set worst_hold 1e9
puts "slot  setup at SS (ps)  hold at FF (ps)  read select, window loads (+ on the select, - behind its inverter)"
dict for {slot hookup} [eco1_slice_hookups $block 16] {
  lassign $hookup net loads
  if {$slot == 0} continue
  set setup 1e9
  set hold 1e9
  set kinds {}
  foreach {iterm polarity} $loads {
    lappend kinds [expr {$polarity ? "+" : "-"}][[[$iterm getInst] getMaster] getName]
    set setup [expr {min($setup, [pin_slack $iterm ss max])}]
    set hold [expr {min($hold, [pin_slack $iterm ff min])}]
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "%4d  %16.1f  %15.1f  %-12s %s" $slot $setup $hold [$net getName] $kinds]
}
puts [format "worst: setup %.1f ps at SS, hold %.1f ps at FF" $worst_setup $worst_hold]
