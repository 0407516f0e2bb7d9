# Hold cells of a placed or routed database, by the kind of path they delay
#
# Each cell named hold* is followed through buffers to the pins it feeds: a
# hardened block's input (spine into a slice), the SI pin of a scan flop
# (scan link), a register that takes an input port (port register), or any
# other register or memory pin.

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc port_fed {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} { return 0 }
    set net NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { set net [$pin getNet] }
    }
  }
  return 0
}

proc sinks {inst} {
  set found {}
  set todo [list $inst]
  while {[llength $todo]} {
    set current [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[is_buffer $next] && ![[$next getMaster] isBlock]} {
          lappend todo $next
        } else {
          lappend found $load
        }
      }
      if {[llength [$net getBTerms]]} { lappend found port }
    }
  }
  return $found
}

set counts [dict create]
foreach kind {slice_input scan_link port_register other_register output_port} { dict set counts $kind 0 }
set slice_pins [dict create]
set port_units [dict create]
set other_units [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set kinds {}
  foreach sink [sinks $inst] {
    if {$sink eq "port"} {
      lappend kinds output_port
      continue
    }
    set target [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {[[$target getMaster] isBlock] && [string match u_slice* [$target getName]]} {
      lappend kinds slice_input
      regsub {\[.*} $pin {} bus
      dict incr slice_pins $bus
    } elseif {$pin eq "SI"} {
      lappend kinds scan_link
    } elseif {[port_fed $sink]} {
      lappend kinds port_register
      regsub {\..*} [$target getName] {} unit
      dict incr port_units $unit
    } else {
      lappend kinds other_register
      regsub {\..*} [$target getName] {} unit
      dict incr other_units "$unit/$pin"
    }
  }
  foreach kind {slice_input scan_link port_register output_port other_register} {
    if {$kind in $kinds} {
      dict incr counts $kind
      break
    }
  }
}

set total 0
dict for {kind count} $counts {
  puts [format "hold_cells: %-15s %6d" $kind $count]
  incr total $count
}
puts [format "hold_cells: %-15s %6d" total $total]
dict for {bus count} $slice_pins {
  puts [format "hold_cells: slice pin %-12s %6d" $bus $count]
}
dict for {unit count} $port_units {
  puts [format "hold_cells: port registers in %-12s %6d" $unit $count]
}
dict for {unit count} $other_units {
  if {$count >= 10} { puts [format "hold_cells: other registers in %-24s %6d" $unit $count] }
}
