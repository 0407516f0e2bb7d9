# Steps that the slice and top ECO stages share: the start state, the
# netlist change, placement into fill, fill laid again and the count of
# changes. Each works on ::block.

proc is_fill {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc wire_length {} {
  set length 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
  }
  return $length
}

proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
}

# start state
# Fill stays in place unless a new cell needs its sites, and no placed cell
# may move, so every fill cell is held while the router's edits run.
proc eco_hold_start {} {
  set ::start_cells {}
  set ::start_status {}
  foreach inst [$::block getInsts] {
    dict set ::start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[is_fill $inst]} {
      $inst setPlacementStatus FIRM
    } else {
      dict set ::start_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set ::start_length [wire_length]
}

proc eco_release_start {} {
  dict for {name status} $::start_status {
    [$::block findInst $name] setPlacementStatus $status
  }
}

# netlist change
# Cells come from a hand-written netlist of ASAP7 cells. Its ports name the
# hookups (::hookup, port name to existing net), its assigns alias nets, and
# every other net is created under the stage's prefix.
proc eco_resolve {name} {
  while {[dict exists $::aliases $name]} { set name [dict get $::aliases $name] }
  return $name
}

proc eco_net {name} {
  set name [eco_resolve $name]
  if {[dict exists $::hookup $name]} { return [dict get $::hookup $name] }
  set db_net_name "${::eco_prefix}_net_[string map {[ _ ] {}} $name]"
  set net [$::block findNet $db_net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $db_net_name] }
  return $net
}

proc eco_add_netlist {netlist} {
  set source [open $netlist]
  set text [read $source]
  close $source
  regsub -all {//[^\n]*} $text {} text
  set ::aliases {}
  foreach {- target value} [regexp -all -inline {assign\s+([^\s=]+)\s*=\s*([^\s;]+)\s*;} $text] {
    dict set ::aliases $target $value
  }
  set cells {}
  set cell_pattern {\n\s*(\w+_ASAP7_75t_L)\s+(\\\S+|\w+)\s*\(([^;]*)\);}
  foreach {- master_name name pins} [regexp -all -inline $cell_pattern $text] {
    set name [string trimleft $name \\]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "$::eco_prefix: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      if {$net eq "clk"} continue
      [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend cells $inst
  }
  return $cells
}

# placement
# Each new cell goes to the mean of the pins that it reaches, found by
# relaxing the new cells against the fixed ones, and then to the nearest
# run of fill sites that holds it. Cells named in beside_source stay next
# to the driver of their input A. Rows within block_halo of a macro or a
# block take no new cell.
proc eco_place {new_cells beside_source block_halo} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  set ::is_new {}
  foreach inst $new_cells { dict set ::is_new [$inst getName] 1 }
  set position {}
  set fixed_sum {}
  foreach inst $new_cells {
    set x 0.0; set y 0.0; set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[dict exists $::is_new [$other_inst getName]]} continue
        lassign [center $other_inst] ox oy
        set x [expr {$x + $ox}]; set y [expr {$y + $oy}]; incr count
      }
    }
    dict set fixed_sum [$inst getName] [list $x $y $count]
    dict set position [$inst getName] [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
  }
  set pinned {}
  foreach inst $new_cells {
    if {[lsearch -exact $beside_source [$inst getName]] < 0} continue
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set position [$inst getName] [center [$iterm getInst]]
        dict set pinned [$inst getName] 1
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
      if {[dict exists $pinned [$inst getName]]} continue
      lassign [dict get $fixed_sum [$inst getName]] x y count
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name eq [$inst getName] || ![dict exists $::is_new $other_name]} continue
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
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
  }
  set halo [expr {round($block_halo * $dbu)}]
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
  set ::row_blocked {}
  set row_fill {}
  foreach inst [$block getInsts] {
    if {[dict exists $::is_new [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $window_low || [$box yMin] >= $window_high} continue
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
      if {[is_fill $inst]} {
        dict lappend row_fill [$row getName] $inst
      } else {
        dict lappend ::row_blocked [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }

  set ::fill_removed {}
  set order [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $new_cells]
  foreach inst $order {
    lassign [dict get $position [$inst getName]] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      set row_box [$row getBBox]
      set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $target_y)}]
      set spot [eco_free_spot $row $width [expr {round($target_x - $width / 2)}]]
      if {$spot eq {}} continue
      set cost [expr {[lindex $spot 1] + $dy}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $row [lindex $spot 0]] }
    }
    if {$best eq {}} { error "$::eco_prefix: no free sites for [$inst getName]" }
    lassign $best - row x
    set row_box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus PLACED
    dict lappend ::row_blocked [$row getName] [list $x [expr {$x + $width}]]
    puts "$::eco_prefix: [$inst getName] at [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] in [$row getName]"

    # fill under the cell goes, and fill cut by its edges is laid again
    set kept {}
    foreach fill [expr {[dict exists $row_fill [$row getName]] ? [dict get $row_fill [$row getName]] : {}}] {
      set box [$fill getBBox]
      if {[$box xMax] <= $x || [$box xMin] >= $x + $width} { lappend kept $fill; continue }
      set pieces {}
      if {[$box xMin] < $x} { lappend pieces [$box xMin] [expr {$x - [$box xMin]}] }
      if {[$box xMax] > $x + $width} { lappend pieces [expr {$x + $width}] [expr {[$box xMax] - $x - $width}] }
      set fill_master [[$fill getMaster] getName]
      lappend ::fill_removed [list [$fill getName] $fill_master [$box xMin] [$box yMin]]
      set fill_orient [$fill getOrient]
      odb::dbInst_destroy $fill
      foreach {piece_x piece_width} $pieces {
        set piece [eco_lay_fill [eco_fill_master $fill_master $piece_width] $piece_x [$row_box yMin] $fill_orient]
        lappend kept $piece
      }
    }
    dict set row_fill [$row getName] $kept
  }
  puts "$::eco_prefix: [llength $::fill_removed] fill cells removed, $::fill_added laid again"
}

proc eco_free_spot {row width target_x} {
  set site [$row getSite]
  set step [$site getWidth]
  set box [$row getBBox]
  set spans [expr {[dict exists $::row_blocked [$row getName]] ? [dict get $::row_blocked [$row getName]] : {}}]
  # A row that a macro cuts short shares its height with cells beyond its end.
  set spans [lmap span $spans {
    if {[lindex $span 1] <= [$box xMin] || [lindex $span 0] >= [$box xMax]} continue
    set span
  }]
  set blocked [lsort -integer -index 0 $spans]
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

# fill of the same threshold voltage as the piece it replaces
proc eco_fill_master {old_master width} {
  set flavor [expr {[string match *_SL $old_master] ? "SL" : "L"}]
  foreach name [list FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor] {
    set master [[ord::get_db] findMaster $name]
    if {[$master getWidth] == $width} { return $master }
  }
  error "$::eco_prefix: no fill cell $width wide"
}

set ::fill_added 0
proc eco_lay_fill {master x y orient} {
  set piece [odb::dbInst_create $::block $master ${::eco_prefix}_fill_$::fill_added]
  incr ::fill_added
  $piece setOrient $orient
  $piece setLocation $x $y
  $piece setPlacementStatus FIRM
  return $piece
}

# Everything but the new cells and the stage's own nets is held, so that
# timing repair sizes and buffers only those.
proc eco_hold_all_but_new {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::is_new [$inst getName]] && ![is_fill $inst]} { $inst setDoNotTouch 1 }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![string match ${::eco_prefix}_* [$net getName]]} { $net setDoNotTouch 1 }
  }
}

# Fill that the repair narrowed under a new cell is taken out and laid again
# at its new width, so that fill is only ever removed and added.
proc eco_relay_narrowed_fill {} {
  foreach inst [$::block getInsts] {
    if {![is_fill $inst] || ![dict exists $::start_cells [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getName] eq [lindex [dict get $::start_cells [$inst getName]] 2]} continue
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    eco_lay_fill $master $x $y $orient
  }
}

# what changed against the start
# Only fill may go, and no start cell may move or change its size.
proc eco_count_changes {file_name} {
  set file [open $file_name w]
  set counts {added 0 added_fill 0 removed_fill 0 moved 0 removed 0 resized 0}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::start_cells $name]} {
      dict incr counts [expr {[is_fill $inst] ? "added_fill" : "added"}]
      puts $file "added\t$name\t$master\t[$inst getLocation]"
      continue
    }
    lassign [dict get $::start_cells $name] location orient start_master
    if {$master ne $start_master} { dict incr counts resized; puts $file "resized\t$name\t$start_master\t$master" }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { dict incr counts moved; puts $file "moved\t$name\t$location\t[$inst getLocation]" }
  }
  dict for {name cell} $::start_cells {
    if {[$::block findInst $name] ne "NULL"} continue
    set fill [string match FILLER* [lindex $cell 2]]
    dict incr counts [expr {$fill ? "removed_fill" : "removed"}]
    puts $file "removed\t$name\t[lindex $cell 2]\t[lindex $cell 0]"
  }
  close $file
  puts "$::eco_prefix: changes $counts"
  if {[dict get $counts moved] || [dict get $counts removed] || [dict get $counts resized]} {
    error "$::eco_prefix: start cells moved, removed or resized"
  }
  return $counts
}

# worst slack of a scene, over its path groups
proc scene_slack {scene delay} {
  with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format slack_only }
  set worst {}
  foreach {line group value} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)$} $text] {
    lappend worst $value
  }
  if {![llength $worst]} { error "$::eco_prefix: no slack in scene $scene" }
  tcl::mathfunc::min {*}$worst
}

# timing repair on the new cells and nets only, the count of changes, and
# the final views with their reports for each scene
proc eco_repair_and_finish {scenes} {
  set build $::build
  eco_hold_all_but_new
  unset_dont_use {HB*xp67_ASAP7_75t_L}
  repair_changed_timing 5 0 $::rules
  eco_relay_narrowed_fill
  extract_and_read ${::eco_prefix}_repaired
  report_worst_slack -max
  report_worst_slack -min
  check_placement -verbose
  eco_release_start

  write_db $build/${::eco_prefix}_edit.odb
  set counts [eco_count_changes $build/reports/${::eco_prefix}_changes.tsv]

  global_connect
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v
  drt::check_drc -output_file $build/reports/final.drc.rpt
  extract_and_read final

  set out $build/reports/final
  foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock -digits 1 > $out.hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
  return $counts
}
