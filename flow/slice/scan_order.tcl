# Scan chains stitched again by clock-tree leaf, sourced by the clock tree stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Electrical repair can put a buffer between a flop and the next SI pin.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend loads $iterm
    } elseif {[is_buffer $inst] && [set next [output_net $inst]] ne "NULL"} {
      lappend loads {*}[scan_loads $next]
    }
  }
  return $loads
}

proc scan_load {net} {
  set loads [scan_loads $net]
  if {[llength $loads] > 1} { error "scan_order: [$net getName] reaches [llength $loads] SI pins" }
  return [lindex $loads 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Port buffers and repair can put buffers between a scan port and its chain.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc past_buffers {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
    set next [output_net [[lindex $loads 0] getInst]]
    if {$next eq "NULL"} break
    set net $next
  }
  return $net
}

proc reaches {net target} {
  expr {[past_buffers $net] eq $target}
}

# chains as stitched
# The last flop reaches scan_out through the port buffer and any repair
# buffers, whose first input moves with the tail of the chain.
set flops {}
set lengths {}
set heads {}
set tails {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [past_buffers [$port getNet]]
  lappend heads $net
  set length 0
  while {[set pin [scan_load $net]] ne ""} {
    set flop [$pin getInst]
    lappend flops $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail ""
  if {[$scan_out getNet] eq $net} {
    set tail $scan_out
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && [reaches [output_net [$iterm getInst]] [$scan_out getNet]]} {
        set tail $iterm
      }
    }
  }
  # Repair can share the buffer behind the last flop between scan_out and
  # logic. The tail is then the first buffer on the way that serves
  # scan_out alone.
  set shared [list $net]
  while {$tail eq "" && [llength $shared]} {
    set shared [lassign $shared current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      set next [output_net [$iterm getInst]]
      if {$next eq "NULL"} continue
      if {[reaches $next [$scan_out getNet]]} {
        set tail $iterm
        break
      }
      lappend shared $next
    }
  }
  if {$tail eq ""} { error "scan_order: chain $chain does not end at scan_out\[$chain\]" }
  lappend tails $tail
}
set chains [llength $lengths]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $flops] != $scan_flops} { error "scan_order: [llength $flops] of $scan_flops scan flops are on a chain" }

# leaves
# A leaf is the buffer that drives a flop's CLK. Its clock window is the
# mean early and late FF arrival at its flops.
proc clock_leaf {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  error "scan_order: [$flop getName] has no clock driver"
}

proc clock_window {pin} {
  with_output_to_variable text { report_arrival -scene ff -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan_order: no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set leaves {}
foreach flop $flops { dict lappend leaves [clock_leaf $flop] $flop }

set leaf_x {}
set leaf_y {}
set leaf_window {}
dict for {leaf members} $leaves {
  set x 0.0
  set y 0.0
  set early 0.0
  set late 0.0
  foreach flop $members {
    lassign [centre $flop] flop_x flop_y
    lassign [clock_window [get_pins "[$flop getName]/CLK"]] flop_early flop_late
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
    set early [expr {$early + $flop_early}]
    set late [expr {$late + $flop_late}]
  }
  set size [llength $members]
  dict set leaf_x $leaf [expr {$x / $size}]
  dict set leaf_y $leaf [expr {$y / $size}]
  dict set leaf_window $leaf [list [expr {$early / $size}] [expr {$late / $size}]]
}

# Each leaf keeps the clock cells above it, nearest first, with their
# windows, which bound the path that two leaves share.
set ancestors {}
set window {}
foreach leaf [dict keys $leaves] {
  set path {}
  set inst [$block findInst $leaf]
  while {1} {
    set input ""
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} break
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    lappend path $name
    if {![dict exists $window $name]} {
      dict set window $name [clock_window [get_pins "$name/[[$driver getMTerm] getName]"]]
    }
  }
  dict set ancestors $leaf $path
}

proc leaf_by_x {a b} { expr {[dict get $::leaf_x $a] < [dict get $::leaf_x $b] ? -1 : 1} }
proc leaf_by_y {a b} { expr {[dict get $::leaf_y $a] < [dict get $::leaf_y $b] ? -1 : 1} }

# leaf order
# As in the stitch after placement, the die is cut into one strip of leaves
# for each chain, and the order runs up the left half of a strip and down
# the right half.
set ends {}
set count 0
foreach length $lengths { lappend ends [incr count $length] }
set strips {}
set strip 0
set count 0
foreach leaf [lsort -command leaf_by_x [dict keys $leaves]] {
  set size [llength [dict get $leaves $leaf]]
  while {$strip < $chains - 1 && $count + $size / 2.0 > [lindex $ends $strip]} { incr strip }
  dict lappend strips $strip $leaf
  incr count $size
}

set order {}
dict for {strip members} $strips {
  set strip_size 0
  foreach leaf $members { incr strip_size [llength [dict get $leaves $leaf]] }
  set left {}
  set right {}
  set count 0
  foreach leaf $members {
    set size [llength [dict get $leaves $leaf]]
    if {$count + $size / 2.0 < $strip_size / 2.0} { lappend left $leaf } else { lappend right $leaf }
    incr count $size
  }
  lappend order {*}[lsort -command leaf_by_y $left] {*}[lreverse [lsort -command leaf_by_y $right]]
}

# later capture clocks
# Hold on a link between two leaves sees the late capture clock against the
# early launch clock, counted from the last cell the two leaves share. We
# move a leaf up to eight places along the order where that saves more than
# it costs in wire. A picosecond is worth 4 um of scan wire here, far less
# than the delay cell it would otherwise cost.
proc skew {from to} {
  set common {0.0 0.0}
  foreach name [dict get $::ancestors $from] {
    if {$name in [dict get $::ancestors $to]} {
      set common [dict get $::window $name]
      break
    }
  }
  set launch_early [lindex [dict get $::leaf_window $from] 0]
  set capture_late [lindex [dict get $::leaf_window $to] 1]
  expr {($capture_late - [lindex $common 1]) - ($launch_early - [lindex $common 0])}
}

proc step_cost {from to} {
  set key "$from $to"
  if {![dict exists $::step_costs $key]} {
    set wire [expr {abs([dict get $::leaf_x $to] - [dict get $::leaf_x $from]) \
      + abs([dict get $::leaf_y $to] - [dict get $::leaf_y $from])}]
    dict set ::step_costs $key [expr {$wire + 4.0 * max(0.0, [skew $from $to])}]
  }
  dict get $::step_costs $key
}
set step_costs {}

proc path_cost {leaves} {
  set cost 0.0
  for {set index 1} {$index < [llength $leaves]} {incr index} {
    set cost [expr {$cost + [step_cost [lindex $leaves [expr {$index - 1}]] [lindex $leaves $index]]}]
  }
  return $cost
}

set moves 0
for {set pass 0} {$pass < 20} {incr pass} {
  set changed 0
  for {set from 0} {$from < [llength $order]} {incr from} {
    for {set to [expr {max(0, $from - 8)}]} {$to <= min([llength $order] - 1, $from + 8)} {incr to} {
      if {$to == $from} continue
      set leaf [lindex $order $from]
      set moved [linsert [lreplace $order $from $from] $to $leaf]
      set first [expr {max(0, min($from, $to) - 1)}]
      set last [expr {min([llength $order] - 1, max($from, $to) + 1)}]
      if {[path_cost [lrange $moved $first $last]] < [path_cost [lrange $order $first $last]] - 0.01} {
        set order $moved
        incr moves
        set changed 1
      }
    }
  }
  if {!$changed} break
}

# flop order
# Inside a leaf the chain starts at the flop nearest to the one before and
# steps to the nearest flop left.
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set sequence {}
foreach leaf $order {
  set left [dict get $leaves $leaf]
  if {$sequence eq ""} {
    set previous [lindex $left 0]
  } else {
    set previous [lindex $sequence end]
  }
  while {[llength $left] > 0} {
    set nearest 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[distance $previous [lindex $left $index]] < [distance $previous [lindex $left $nearest]]} { set nearest $index }
    }
    set previous [lindex $left $nearest]
    lappend sequence $previous
    set left [lreplace $left $nearest $nearest]
  }
}

# stitch
# The last flop drives scan_out alone, so it must not reach another port
# already, either on its own net or through a port buffer.
proc functional_ports {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { lappend ports $bterm }
  }
  return $ports
}

proc reaches_port {flop} {
  set net [[$flop findITerm QN] getNet]
  if {[llength [functional_ports $net]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [output_net [$iterm getInst]]
    if {$output ne "NULL" && [llength [functional_ports $output]] > 0} { return 1 }
  }
  return 0
}

set first 0
set crossings 0
set skews 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $sequence $first [expr {$first + [lindex $lengths $chain] - 1}]]
  incr first [lindex $lengths $chain]
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![reaches_port [lindex $members $index]]} break
  }
  set last [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $last]]

  set net [lindex $heads $chain]
  set previous ""
  foreach flop $members {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    if {$previous ne "" && [clock_leaf $previous] ne [clock_leaf $flop]} {
      incr crossings
      set skews [expr {$skews + [skew [clock_leaf $previous] [clock_leaf $flop]]}]
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $net
  puts "scan_order: chain $chain holds [llength $members] flops"
}
puts [format "scan_order: %d leaves, %d moves, %d links between leaves with a mean hold skew of %.1f ps at FF" \
  [llength $order] $moves $crossings [expr {$skews / max(1, $crossings)}]]
