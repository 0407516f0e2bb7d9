# Gate for a slice stage: constraints, endpoints, memories and supplies
source flow/slice/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "scan_stitch"}]
read_db $build/$stage.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set failures {}

# constraints
with_output_to_variable messages { read_sdc constraints/slice_func.sdc }
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} { lappend failures "constraint matches nothing: $line" }
}
with_output_to_variable messages { read_sdc constraints/slice_shift.sdc }
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} { lappend failures "shift constraint matches nothing: $line" }
}
read_sdc constraints/slice_func.sdc

# endpoints
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
if {[string trim $messages] ne ""} {
  lappend failures "timing setup:\n[join [lrange [split [string trim $messages] \n] 0 20] \n]"
}

# memories
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {[incr open] <= 10} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
# Cells reach the rails only once they are legal.
set legal [expr {[$block getInsts] ne "" && $stage eq "detail_place"}]
foreach net {VDD VSS} {
  set options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} result]} { lappend failures "$net grid: $result" }
}
if {$legal} {
  if {[catch {check_placement -verbose} result]} { lappend failures "placement: $result" }
}

if {[llength $failures]} {
  puts "check $stage: [llength $failures] failures"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "check $stage: constraints, endpoints, [llength $macros] memories and supplies pass"
