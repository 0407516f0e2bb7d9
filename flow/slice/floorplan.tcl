# Slice floorplan: die, rows, macros and pins
source flow/slice/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $build/synth/svr_slice.v
link_design svr_slice
read_sdc constraints/slice_func.sdc

# die and core
# The width is the slice's share of the spine and the depth holds the bank
# array over the vector memories. Both are whole sites and rows.
set site_width 0.054
set row_height 0.27
set die_width [expr {1860 * $site_width}]
set die_height [expr {556 * $row_height}]
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_tracks
set_routing_layers -signal M2-M6 -clock M2-M6

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap {value step} { expr {round($value / $step) * $step} }

# bank array
# Four columns in two facing pairs: the left bank of a pair is mirrored so
# that both pin edges face the pair's channel. The crossbar and lanes sit in
# the gap between the pairs.
set banks [macros_of fakeram_256x64]
set bank_width 16.72
set bank_height 42.0
set channel 10.8
set columns [list $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_right - 2 * $bank_width - $channel}] \
  [expr {$core_right - $bank_width}]]
set orients {MY R0 MY R0}
set row_bottoms [list [expr {$core_top - $bank_height}] [expr {$core_top - 2 * $bank_height - 2 * $row_height}]]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [snap [lindex $columns $column] $site_width]
  set y [snap [lindex $row_bottoms [expr {$index / 4}]] $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orients $column]
}

# vector memories
# They face each other across the issue unit and compactor, and leave a
# strip along the pin edge for the port registers and result drain.
set vectors [macros_of fakeram7_64x256]
set vector_width 33.25
set vector_height 46.8
set vector_bottom [snap [expr {[lindex $row_bottoms 1] - $vector_height - 2.16}] $row_height]
place_macro -macro_name [[lindex $vectors 0] getName] \
  -location [list [snap $core_left $site_width] $vector_bottom] -orientation MY
place_macro -macro_name [[lindex $vectors 1] getName] \
  -location [list [snap [expr {$core_right - $vector_width}] $site_width] $vector_bottom] -orientation R0

foreach inst [concat $banks $vectors] { $inst setPlacementStatus FIRM }

# keep-outs in front of the memory pins
# Cells right against a pin edge block the M4 pin access, so the first
# micron in front of every pin edge stays free.
foreach inst [concat $banks $vectors] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $dbu}]
  } else {
    set x1 [expr {[$box xMin] - $dbu}]
    set x2 [$box xMin]
  }
  odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]
}

# pins
# Every pin is on the bottom edge, which faces the spine in both rows, in
# the order load bus, result, table, status, then clock, reset and scan.
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
  expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}
set groups {ld_* res_* pt_* st_* *}
set placed {}
set ordered {}
foreach pattern $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $placed} { lappend names $name }
  }
  foreach name [lsort -command bit_order $names] {
    lappend ordered $name
    lappend placed $name
  }
}
set pin_pitch [expr {($core_right - $core_left - 2.0) / ([llength $ordered] - 1)}]
set x [expr {$core_left + 1.0}]
foreach name $ordered {
  place_pin -pin_name $name -layer M5 -location [list [snap $x 0.048] 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

write_stage floorplan
