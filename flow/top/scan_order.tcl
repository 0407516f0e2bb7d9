# Top scan chains 16 to 23 stitched again by clock-tree leaf, sourced by the clock tree stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc is_link_repeater {inst} {
  expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# SI pins that a net reaches through repeaters, each with the repeaters on
# its way. Repair put repeaters on the long links and on both ends of every
# chain.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net path
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        lappend found [list $iterm $path]
      } elseif {[is_link_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend queue [list [output_net $inst] [concat $path [list $inst]]]
      }
    }
  }
  return $found
}

# chains as stitched
# Chains 0 to 15 hold no flop of ours and are left as they are. Each of the
# others starts on the net of its old first SI, behind the input buffer and
# its repeaters, and ends on the pin that leads from its old last flop
# towards scan_out.
set groups {clk {16 17 18 19 20 21} reg_clk {22 23}}
set flops {}
set lengths {}
set heads {}
set tails {}
set link_repeaters {}
dict for {clock numbers} $groups {
  foreach chain $numbers {
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[llength $loads] != 1} { error "scan_order: scan_in\[$chain\] reaches [llength $loads] SI pins" }
    set pin [lindex $loads 0 0]
    dict set heads $chain [$pin getNet]
    set members {}
    while {1} {
      set flop [$pin getInst]
      lappend members $flop
      set loads [scan_loads [[$flop findITerm QN] getNet]]
      if {[llength $loads] == 0} break
      if {[llength $loads] > 1} { error "scan_order: [$flop getName] reaches [llength $loads] SI pins" }
      lassign [lindex $loads 0] pin path
      foreach inst $path { dict set link_repeaters [$inst getName] 1 }
    }
    dict set flops $chain $members
    dict set lengths $chain [llength $members]

    set last_net [[[lindex $members end] findITerm QN] getNet]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tail $scan_out
    set net [$scan_out getNet]
    while {$net ne $last_net} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_link_repeater [$driver getInst]]} {
        error "scan_order: chain $chain does not end at scan_out\[$chain\]"
      }
      set tail [[$driver getInst] findITerm A]
      set net [$tail getNet]
    }
    dict set tails $chain $tail
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr scan_flops }
}
set on_chains [tcl::mathop::+ {*}[dict values $lengths]]
if {$on_chains != $scan_flops} { error "scan_order: $on_chains of $scan_flops scan flops are on chains 16 to 23" }

# leaves
# A leaf is the cell that drives a flop's CLK, a buffer or a clock gate.
# Its clock window is the mean early and late FF arrival at its flops.
proc clock_leaf {flop} {
  set driver [driver_of [[$flop findITerm CLK] getNet]]
  if {$driver eq ""} { error "scan_order: [$flop getName] has no clock driver" }
  [$driver getInst] getName
}

proc clock_window {pin} {
  with_output_to_variable text { report_arrival -scene ff -digits 3 $pin }
  if {![regexp {\((?:reg_)?clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    error "scan_order: no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# A clock gate's output shows no arrival of its own in some corners, so such
# a cell has no window, and the next shared cell above it bounds the path.
proc cell_window {pin} {
  if {[catch {clock_window $pin} window]} { return {} }
  return $window
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set leaves {}
set leaf_x {}
set leaf_y {}
set leaf_window {}
set ancestors {}
set window {}
dict for {clock numbers} $groups {
  set group_leaves {}
  foreach chain $numbers {
    foreach flop [dict get $flops $chain] { dict lappend group_leaves [clock_leaf $flop] $flop }
  }
  dict for {leaf members} $group_leaves {
    if {[dict exists $leaves $leaf]} { error "scan_order: leaf $leaf clocks flops of clk and of reg_clk" }
    dict set leaves $leaf $members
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

    # Each leaf keeps the clock cells above it, nearest first, with their
    # windows, which bound the path that two leaves share. The walk ends at
    # the clock port, which must be the group's own.
    set path {}
    set inst [$block findInst $leaf]
    set port ""
    while {1} {
      set input ""
      foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm }
      }
      if {$input eq ""} break
      set driver [driver_of [$input getNet]]
      if {$driver eq ""} {
        foreach bterm [[$input getNet] getBTerms] { set port [$bterm getName] }
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      lappend path $name
      if {![dict exists $window $name]} {
        dict set window $name [cell_window [get_pins "$name/[[$driver getMTerm] getName]"]]
      }
    }
    if {$port ne $clock} { error "scan_order: leaf $leaf of the $clock chains is clocked from '$port'" }
    dict set ancestors $leaf $path
  }
}

proc leaf_by_x {a b} { expr {[dict get $::leaf_x $a] < [dict get $::leaf_x $b] ? -1 : 1} }
proc leaf_by_y {a b} { expr {[dict get $::leaf_y $a] < [dict get $::leaf_y $b] ? -1 : 1} }

# later capture clocks
# Hold on a link between two leaves sees the late capture clock against the
# early launch clock, counted from the last cell the two leaves share. A
# picosecond is worth 4 um of scan wire, as in the slice.
proc skew {from to} {
  set common {0.0 0.0}
  foreach name [dict get $::ancestors $from] {
    if {$name in [dict get $::ancestors $to] && [llength [dict get $::window $name]]} {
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

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Leaves in columns 8 um wide, counted from the die's centre line, snake
# up and down their columns.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc snake {members outward} {
  set columns {}
  foreach leaf $members {
    dict lappend columns [expr {int(abs([dict get $::leaf_x $leaf] - $::middle_x) / 8.0)}] $leaf
  }
  set order [lsort -integer [dict keys $columns]]
  if {!$outward} { set order [lreverse $order] }
  set result {}
  set upward 1
  foreach column $order {
    set sorted [lsort -command leaf_by_y [dict get $columns $column]]
    lappend result {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
    set upward [expr {!$upward}]
  }
  return $result
}

# The last flop drives scan_out alone, so it must not reach another port
# already, on its own net or through repeaters and a port buffer.
proc reaches_port {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_link_repeater [$iterm getInst]]} { lappend nets [output_net [$iterm getInst]] }
    }
  }
  return 0
}

set moves 0
set crossings 0
set skews 0.0
set leaf_count 0
dict for {clock numbers} $groups {
  set group_leaves {}
  set chains [llength $numbers]
  set ends {}
  set count 0
  foreach chain $numbers {
    lappend ends [incr count [dict get $lengths $chain]]
    foreach flop [dict get $flops $chain] { dict set group_leaves [clock_leaf $flop] 1 }
  }
  set group_leaves [dict keys $group_leaves]
  incr leaf_count [llength $group_leaves]

  # leaf order
  # As in the stitch after placement, the clock's leaves are cut into one
  # strip for each chain from west to east. A chain runs away from the
  # centre line through the south half of its strip and back through the
  # north half, so that its ends stay near the old ones and near the pins.
  set strips {}
  set strip 0
  set count 0
  foreach leaf [lsort -command leaf_by_x $group_leaves] {
    set size [llength [dict get $leaves $leaf]]
    while {$strip < $chains - 1 && $count + $size / 2.0 > [lindex $ends $strip]} { incr strip }
    dict lappend strips $strip $leaf
    incr count $size
  }

  set order {}
  dict for {strip members} $strips {
    set strip_size 0
    foreach leaf $members { incr strip_size [llength [dict get $leaves $leaf]] }
    set south {}
    set north {}
    set count 0
    foreach leaf [lsort -command leaf_by_y $members] {
      set size [llength [dict get $leaves $leaf]]
      if {$count + $size / 2.0 < $strip_size / 2.0} { lappend south $leaf } else { lappend north $leaf }
      incr count $size
    }
    lappend order {*}[snake $south 1] {*}[snake $north 0]
  }

  # We move a leaf up to eight places along the order where that saves more
  # than it costs in wire.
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
  set first 0
  foreach chain $numbers {
    set length [dict get $lengths $chain]
    set members [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![reaches_port [lindex $members $index]]} break
    }
    if {$index < 0} { error "scan_order: every flop of chain $chain reaches a port" }
    set last [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $last]]

    set net [dict get $heads $chain]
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
    set tail [dict get $tails $chain]
    $tail disconnect
    $tail connect $net
    dict set flops $chain $members
    puts "scan_order: chain $chain on $clock holds [llength $members] flops"
  }
}

# idle repeaters
# Repeaters of the old links that now drive nothing are taken out, from
# the SI end of each run back, so that a whole run goes in one sweep.
set removed 0
foreach name [lreverse [dict keys $link_repeaters]] {
  set inst [$block findInst $name]
  set net [output_net $inst]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# The chains are traced once more against the order just stitched.
dict for {clock numbers} $groups {
  foreach chain $numbers {
    set net [dict get $heads $chain]
    foreach flop [dict get $flops $chain] {
      set loads [scan_loads $net]
      if {[llength $loads] != 1 || [[lindex $loads 0 0] getInst] ne $flop} {
        error "scan_order: chain $chain is not stitched as ordered at [$flop getName]"
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength [scan_loads $net]] || [[dict get $tails $chain] getNet] ne $net} {
      error "scan_order: chain $chain does not end at scan_out\[$chain\]"
    }
  }
}
puts [format "scan_order: %d leaves, %d moves, %d links between leaves with a mean hold skew of %.1f ps at FF, %d idle repeaters taken out" \
  $leaf_count $moves $crossings [expr {$skews / max(1, $crossings)}] $removed]
