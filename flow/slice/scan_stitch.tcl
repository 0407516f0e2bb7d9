# Eight scan chains, stitched by location after global placement
source flow/slice/setup.tcl
source flow/scan_outputs.tcl
read_stage global_place

set block [ord::get_db_block]
set chains 8

proc centre_x {inst} { lindex [$inst getLocation] 0 }
proc centre_y {inst} { lindex [$inst getLocation] 1 }
proc by_x {a b} { expr {[centre_x $a] - [centre_x $b]} }
proc by_y {a b} { expr {[centre_y $a] - [centre_y $b]} }

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set flops [lsort -command by_x $flops]

# chain order
# The die is cut into eight strips of equal flop count. A chain runs up the
# left half of its strip and back down the right half, so that both of its
# ends lie near the pin edge.
set count [llength $flops]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
  set down [lreverse [lsort -command by_y [lrange $strip $half end]]]
  set members [concat $up $down]

  # The last flop drives scan_out alone, so it must not drive a port already.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {[llength [[[[lindex $members $index] findITerm QN] getNet] getBTerms]] == 0} break
  }
  set tail [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $tail]]
  lappend ordered $members
}

# stitch
set chain 0
foreach members $ordered {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    remove_constant_driver $old
  }
  $scan_out connect $net
  puts "scan_stitch: chain $chain holds [llength $members] flops"
  incr chain
}

write_stage scan_stitch
