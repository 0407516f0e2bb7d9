# Cell mix and areas (SIZE_TASK cells) or clock arrivals (SIZE_TASK clocks) of one database
set platform $::env(PLATFORM_DIR)
set task $::env(SIZE_TASK)
set out [open $::env(SIZE_OUT) w]
set_thread_count $::env(SIZE_THREADS)

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  switch -glob $name {
    TAPCELL* { return tap }
    FILLER* { return fill }
    DECAP* { return decap }
    SDF* - DFF* { return flop }
    ICG* { return clock_gate }
  }
  # A buffer or inverter that drives a clock net belongs to the tree.
  if {[regexp {^(BUF|HB|INV)} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock_tree
      }
    }
  }
  set instance [$inst getName]
  if {[string match hold* $instance]} { return hold }
  if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output|input_buffer|output_buffer|remap|gate_clone)_?\d+} $instance]} {
    return repair
  }
  return logic
}

if {$task eq "cells"} {
  read_db $::env(SIZE_DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {}
  array set area {}
  array set slvt {}
  foreach kind {macro tap fill decap flop clock_gate clock_tree hold repair logic} {
    set count($kind) 0
    set area($kind) 0.0
    set slvt($kind) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $inst]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt($kind) }
  }
  set core [$block getCoreArea]
  puts $out [format "CORE %.3f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
  foreach kind [lsort [array names count]] {
    puts $out [format "KIND %s %d %.3f %d" $kind $count($kind) $area($kind) $slvt($kind)]
  }
  close $out
  exit
}

# clocks
set corner $::env(SIZE_CORNER)
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {$::env(SIZE_LEVEL) eq "top"} {
  read_liberty $::env(SLICE_ABSTRACT)/svr_slice_[string tolower $corner].lib
}
read_db $::env(SIZE_DATABASE)
read_spef $::env(SIZE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(SIZE_LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Mean of the early and late rising arrival at one clock pin
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  list $clock [expr {($early + $late) / 2.0}]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [get_property $inst ref_name]
}

# every flop and memory
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [get_cells -of_objects $pin]
  set kind [expr {[is_flop $inst] ? "flops" : "macros"}]
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    lassign $arrival clock value
    lappend arrivals($clock,$kind) $value
  }
}
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] clock kind
  set values [lsort -real $arrivals($key)]
  puts $out [format "LATENCY %s %s %d %.2f %.2f" $clock $kind [llength $values] [lindex $values 0] [lindex $values end]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach check {setup hold} {
    with_output_to_variable text { report_clock_skew -$check -clocks $clock -digits 2 }
    if {[regexp {([-0-9.]+)\s+(setup|hold) skew} $text -> skew]} {
      puts $out "SKEW $name $check $skew"
    }
  }
}

# port registers of each interface
# The flops that take an input port through logic alone or drive an output port.
foreach {interface ports} $::env(SIZE_INTERFACES) {
  set flops [dict create]
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[is_flop $inst]} { dict set flops [get_full_name $inst] 1 }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[is_flop $inst]} { dict set flops [get_full_name $inst] 1 }
    }
  }
  set clocks [dict create]
  foreach name [dict keys $flops] {
    set arrival [clock_arrival [get_pins $name/CLK]]
    if {$arrival eq ""} continue
    lassign $arrival clock value
    dict lappend clocks $clock $value
  }
  if {![dict size $clocks]} {
    puts $out "PORTS $interface none 0 0 0"
  }
  dict for {clock values} $clocks {
    set values [lsort -real $values]
    puts $out [format "PORTS %s %s %d %.2f %.2f" $interface $clock [llength $values] [lindex $values 0] [lindex $values end]]
  }
}
close $out
