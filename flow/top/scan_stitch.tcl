# Top scan chains 16 to 23, stitched by location after global placement
source flow/top/setup.tcl
source flow/scan_outputs.tcl
read_stage global_place

set block [ord::get_db_block]

# clock of each flop
# Pre-tree clock nets run from a port through clock gates and buffers only,
# so we walk back from the clock pin to the port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input NULL
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} { set input $pin }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
  dict lappend flops $clock $inst
}

proc centre_x {inst} { lindex [$inst getLocation] 0 }
proc centre_y {inst} { lindex [$inst getLocation] 1 }

# chain order
# The scan pins sit in the middle of the south edge. Each clock's flops are
# cut into strips of equal count from west to east. A chain runs away from
# the die's centre line through the south half of its strip and back through
# the north half, so both of its ends stay near the middle. Within a half it
# snakes up and down columns 4 um wide.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set column_width [expr {4 * [$block getDbUnitsPerMicron]}]

proc snake {members outward} {
  set columns {}
  foreach inst $members {
    dict lappend columns [expr {int(abs([centre_x $inst] - $::middle_x) / $::column_width)}] $inst
  }
  set order [lsort -integer [dict keys $columns]]
  if {!$outward} { set order [lreverse $order] }
  set result {}
  set upward 1
  foreach column $order {
    set sorted [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} [dict get $columns $column]]
    lappend result {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
    set upward [expr {!$upward}]
  }
  return $result
}

proc order_strip {strip} {
  set ys [lsort -integer [lmap inst $strip {centre_y $inst}]]
  set split [lindex $ys [expr {[llength $ys] / 2}]]
  set south {}
  set north {}
  foreach inst $strip {
    if {[centre_y $inst] < $split} { lappend south $inst } else { lappend north $inst }
  }
  concat [snake $south 1] [snake $north 0]
}

proc chains_of {members count} {
  set members [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $members]
  set total [llength $members]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set ordered [order_strip [lrange $members $first $last]]

    # The last flop drives scan_out alone, so it must not drive a port already.
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {[llength [[[[lindex $ordered $index] findITerm QN] getNet] getBTerms]] == 0} break
    }
    set tail [lindex $ordered $index]
    lappend chains [concat [lreplace $ordered $index $index] [list $tail]]
  }
  return $chains
}

# Chains 16 to 21 are on clk and 22 and 23 on reg_clk, and no chain mixes
# the two.
set plan [list 16 [chains_of [dict get $flops clk] 6] 22 [chains_of [dict get $flops reg_clk] 2]]

# stitch
foreach {first chains} $plan {
  set chain $first
  foreach members $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach flop $members {
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $net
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
}

write_stage scan_stitch
