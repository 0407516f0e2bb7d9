# Removal of the constant drivers of the RTL's scan outputs

# The RTL ties every scan output low, and synthesis drives each from a tie
# cell, often through a port buffer. Both go once the port is taken off.
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match {HB*} $master] || [string match {BUF*} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL" && [llength [$input getBTerms]] == 0} {
        set readers 0
        foreach other [$input getITerms] {
          if {[$other isInputSignal]} { incr readers }
        }
        if {$readers == 0} { remove_constant_driver $input }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
