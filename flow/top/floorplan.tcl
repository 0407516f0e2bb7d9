# Top floorplan: die, slices, spine and pins
source flow/top/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $abstract/svr_slice.lef
read_verilog $build/synth/svr_top.v
link_design svr_top
read_sdc constraints/top_func.sdc

set db [ord::get_db]
set row_height 0.27
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# slices, by master and instance name
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "svr_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 8} { error "expected 8 instances of svr_slice, found [llength $slices]" }
set master [[lindex $slices 0] getMaster]
set dbu [$db getDbuPerMicron]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# die
# Slice origins step on 0.432 um, a whole number of sites and of M5 tracks,
# so every copy's pins land on the top's tracks. Channels are the widest that
# keeps that step and stays within 12 um, and a strip of about 12 um round
# the slices holds the port buffers and the edge of the power grid.
set origin_step 0.432
set slice_pitch [snap_down [expr {$slice_width + 12.0}] $origin_step]
set channel [expr {$slice_pitch - $slice_width}]
set spine [snap 50.0 $row_height]
set array_width [expr {3 * $slice_pitch + $slice_width}]
set array_height [expr {2 * $slice_height + $spine}]
set edge 12.0
set die_width [snap [expr {$array_width + 2 * $edge}] $origin_step]
set die_height [snap [expr {$array_height + 2 * $edge}] $row_height]
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
# Default tracks, as in the slice, so that its pins lie on the top's tracks
make_tracks

set block [ord::get_db_block]

# slice rows
# Copies 0 to 3 go in the north row as drawn, 4 to 7 in the south row
# mirrored about x, so that every pin edge faces the spine.
set west [snap [expr {($die_width - $array_width) / 2}] $origin_step]
set south [snap [expr {($die_height - $array_height) / 2}] $row_height]
set spine_bottom [expr {$south + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set x [expr {$west + ($index % 4) * $slice_pitch}]
  if {$index < 4} {
    set location [list $x $spine_top]
    set orient R0
  } else {
    set location [list $x $south]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, channels %.3f um, spine %.3f um from y = %.3f" \
  $die_width $die_height $slice_width $slice_height $channel $spine $spine_bottom]

# Cells belong in the spine. Soft blockages over the channels and edge
# strips keep the placer out of them while buffers and port cells may still
# go there, so the wires to the north and south pins keep their room.
set core [$block getCoreArea]
foreach {bottom top} [list [$core yMin] [expr {round($spine_bottom * $dbu)}] [expr {round($spine_top * $dbu)}] [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
  $blockage setSoft
}

# pins
# Each group sits centred on its own stretch of edge, alternating between
# two layers so that neighbours are two tracks apart on each layer.
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
  expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} { lappend group $name }
    }
    lappend names {*}[lsort -command bit_order $group]
  }
  return $names
}

proc place_pin_row {names edge centre span layers} {
  set step [snap_down [expr {$span / [llength $names]}] 0.096]
  set step [expr {min(max($step, 0.096), 0.384)}]
  set first [expr {$centre - $step * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [snap [expr {$first + $index * $step}] 0.004]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set centre_channel [expr {$west + $slice_pitch + $slice_width + $channel / 2}]

place_pin_row [ports_matching {ld_*}] west $spine_centre $spine {M4 M6}
place_pin_row [ports_matching {res_*}] east $spine_centre $spine {M4 M6}
place_pin_row [ports_matching {s_axil_*}] north $centre_channel $channel {M5 M7}
place_pin_row [ports_matching {scan_in* clk reg_clk rst_n reg_rst_n scan_en scan_out*}] south $centre_channel $channel {M5 M7}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} { error "ports without a place: [lrange $unplaced 0 9]" }

write_stage floorplan
