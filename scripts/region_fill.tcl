# Fill of the slice's regions between its macros: cell area over region area
#
# Reads FILL_ODB (a slice database) and prints, for the gap between the bank
# pairs, the channel of each pair and the space between the two vector
# macros, the region's area and the area of the standard cells whose centre
# lies in it (taps and fill left out, clock and hold cells in).
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks {}
set vectors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} { lappend banks [$inst getBBox] }
  if {$master eq "fakeram7_64x256"} { lappend vectors [$inst getBBox] }
}
if {[llength $banks] != 8 || [llength $vectors] != 2} { error "region_fill: expected 8 banks and 2 vector macros" }

# bank columns from west to east, each with its two banks
set columns [dict create]
foreach box $banks { dict lappend columns [$box xMin] $box }
set xs [lsort -integer [dict keys $columns]]
if {[llength $xs] != 4} { error "region_fill: the banks stand in [llength $xs] columns, not 4" }
proc column_span {boxes} {
  set x0 1e12; set x1 -1e12; set y0 1e12; set y1 -1e12
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]; set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {min($y0, [$box yMin])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $x1 $y0 $y1
}
set spans {}
foreach x $xs { lappend spans [column_span [dict get $columns $x]] }
set y0 [lindex $spans 0 2]; set y1 [lindex $spans 0 3]
set regions [list \
  "channel of the west pair" [lindex $spans 0 1] [lindex $spans 1 0] $y0 $y1 \
  "gap between the bank pairs" [lindex $spans 1 1] [lindex $spans 2 0] $y0 $y1 \
  "channel of the east pair" [lindex $spans 2 1] [lindex $spans 3 0] $y0 $y1]
set vector_span [column_span $vectors]
set west_vector [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $vectors] 0]
set east_vector [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $vectors] 1]
lappend regions "between the vector macros" [$west_vector xMax] [$east_vector xMin] \
  [expr {max([$west_vector yMin], [$east_vector yMin])}] [expr {min([$west_vector yMax], [$east_vector yMax])}]

foreach {name x0 x1 ry0 ry1} $regions {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set mname [$master getName]
    if {[string match TAPCELL* $mname] || [string match FILLER* $mname] || [string match DECAP* $mname]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $ry0 && $cy < $ry1} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  set region [expr {($x1 - $x0) * ($ry1 - $ry0) / double($dbu) / $dbu}]
  puts [format "region_fill: %-28s %8.1f um2, cells %7.1f um2, %5.1f%%" $name $region $area [expr {100 * $area / $region}]]
}
