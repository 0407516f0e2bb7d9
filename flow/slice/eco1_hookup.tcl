# ECO 1 of the slice: where the vector word's row valid bits reach the
# issue window
#
# Each valid bit of the word that the vector port reads (bit 15 of each
# 16-bit slot) comes out of both vector macros and is selected by one gate,
# the read select. That gate's output feeds the result drain and the issue
# window's word register. The change masks the window's copy only, so each
# load of the select output is sorted by the registers that its fan-out
# cone reaches: the window's word and spare registers, or the drain's. A
# load whose cone reaches both, or neither, stops the stage.

proc eco1_slice_db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# registers reached from one input pin through gates, buffers and inverters
proc eco1_slice_cone {iterm} {
  set sinks {}
  set front [list $iterm]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach load $front {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set sinks [string map {\\ {}} [$inst getName]] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set net [$out getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} { lappend next $other }
        }
      }
    }
    set front $next
  }
  dict keys $sinks
}

# dict slot -> {select_net {iterm polarity ...}}, polarity 1 where the
# load takes the select output itself and 0 where it takes its inverse
proc eco1_slice_hookups {block slots} {
  set macros {}
  foreach index {0 1} {
    set inst [$block findInst [eco1_slice_db_name "u_vector.g_macro\[$index\].u_ram.u_macro"]]
    if {$inst eq "NULL"} { error "eco1 slice: no vector macro $index" }
    lappend macros $inst
  }
  set result {}
  for {set slot 0} {$slot < $slots} {incr slot} {
    set bit [expr {16 * $slot + 15}]
    set selects {}
    foreach macro $macros {
      set net [[$macro findITerm "rd_out\[$bit\]"] getNet]
      if {$net eq "NULL"} { error "eco1 slice: rd_out\[$bit\] of [$macro getName] is open" }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
      }
      if {[llength $loads] != 1} { error "eco1 slice: rd_out\[$bit\] of [$macro getName] has [llength $loads] loads" }
      lappend selects [lindex $loads 0]
    }
    if {[lindex $selects 0] ne [lindex $selects 1]} { error "eco1 slice: slot $slot has no single read select ($selects)" }
    set select [$block findInst [eco1_slice_db_name [lindex $selects 0]]]
    set outputs [lmap iterm [$select getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $outputs] != 1} { error "eco1 slice: read select [$select getName] has [llength $outputs] outputs" }
    set select_net [[lindex $outputs 0] getNet]

    # Slot 0 has no slot below it, so its loads stay as they are.
    if {$slot == 0} {
      dict set result $slot [list $select_net {}]
      continue
    }
    set window {}
    set drain 0
    # loads of the select output, and behind an inverter that the drain and
    # the window share, that inverter's loads with the other polarity
    set front [list $select_net 1]
    while {[llength $front]} {
      set front [lassign $front net polarity]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sinks [eco1_slice_cone $iterm]
        set in_window [llength [lsearch -all -regexp $sinks "^u_issue\\.(word|spare)_valid_q\\\[$slot\\\]"]]
        set in_drain [llength [lsearch -all -glob $sinks u_drain.*]]
        set inst [$iterm getInst]
        if {$in_window == [llength $sinks] && $in_window > 0} {
          lappend window $iterm $polarity
        } elseif {$in_drain == [llength $sinks] && $in_drain > 0} {
          incr drain
        } elseif {[string match INV* [[$inst getMaster] getName]] && $polarity == 1} {
          lappend front [[$inst findITerm Y] getNet] 0
        } else {
          error "eco1 slice: slot $slot, load [$inst getName] reaches $sinks"
        }
      }
    }
    if {![llength $window] || !$drain} { error "eco1 slice: slot $slot has [llength $window] window and $drain drain loads" }
    dict set result $slot [list $select_net $window]
  }
  return $result
}
