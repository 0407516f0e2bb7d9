# Clock slew at TT on the clock pins of ECO 1's flops, from a final database
# and its SPEF (SLEW_DB, SLEW_SPEF); sign-off allows 60 ps on clock pins
set platform $::env(PLATFORM_DIR)
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
read_liberty $::env(SLICE_ABSTRACT)/svr_slice_tt.lib
read_db $::env(SLEW_DB)
read_sdc constraints/top_func.sdc
set ::clock_tree_built 1
read_spef $::env(SLEW_SPEF)
set_propagated_clock [all_clocks]

set pins [get_pins -hierarchical u_load_errors*/CLK]
if {[llength $pins] == 0} { error "no clock pin of u_load_errors in $::env(SLEW_DB)" }
set worst 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
  set worst [expr {max($worst, $slew)}]
}
puts [format "clock slew at TT, %d flops of ECO 1: worst %.1f ps" [llength $pins] $worst]
