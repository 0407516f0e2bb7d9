# Hand-off SDC of one level in one mode at one corner, and its check
#
# The project's SDC files refer every port delay to the clock pin of the
# register nearest the mean clock arrival (at_mean_arrival, from the sign-off
# command's /opt/signoff/sdc.tcl), so a timer without that helper can't read
# them. The hand-off SDC gives each delay as a plain number instead, counted
# from the rising source edge of its clock at the clock port, with the clock
# propagated: the budget plus the arrival at that register for an input, the
# budget less it for an output, the late arrival for -max and the early one
# for -min, as OpenSTA times a delay with a reference pin. The arrival differs
# from corner to corner, so each corner has its own file.
#
# HANDOFF_SDC_ROLE=write (openroad -exit): the final layout from its LEFs and
#   DEF, as the hand-off's extraction reads it, with that extraction's SPEF.
#   Reads the project SDC as sign-off does (the helper, clock_tree_built set,
#   clocks propagated, on-chip variation), writes the hand-off SDC, and leaves
#   the reference figures in HANDOFF_SDC_WORK: each port's worst setup and
#   hold slack, and the constraints as the timer holds them (write_sdc).
# HANDOFF_SDC_ROLE=check (sta -exit, plain OpenSTA): the hand-off views only
#   (Verilog netlist, SPEF, the slice's timing view at the top) and the kit's
#   libraries. Reads the hand-off SDC alone and fails unless it is plain SDC,
#   reads without a warning, sets the same constraints apart from the port
#   delays' values and gives every port the same worst slack as the reference,
#   within SLACK_TOLERANCE.
#
# Other variables: HANDOFF_SDC_NAME (the file's stem, for the work files),
# HANDOFF_SDC_DESIGN, HANDOFF_SDC_MODE, HANDOFF_SDC_CORNER (SS, TT or FF),
# HANDOFF_SDC_LIBS (macro and block views beside the kit's cells),
# HANDOFF_SDC_SPEF, HANDOFF_SDC_OUT (the hand-off SDC), HANDOFF_SDC_WORK;
# for write HANDOFF_SDC_LEFS, HANDOFF_SDC_DEF and HANDOFF_SDC_SOURCE (the
# project SDC); for check HANDOFF_SDC_NETLIST, and HANDOFF_SDC_CHECK_TAG
# (default check) for the names of its files in HANDOFF_SDC_WORK.
# HANDOFF_SDC_THREADS, default 4 and at most 4.

namespace eval ::handoff_sdc {
  variable role $::env(HANDOFF_SDC_ROLE)
  variable name $::env(HANDOFF_SDC_NAME)
  variable work $::env(HANDOFF_SDC_WORK)
  variable corner [string toupper $::env(HANDOFF_SDC_CORNER)]
  variable out $::env(HANDOFF_SDC_OUT)
  # ps; the files give delays to 0.001 ps
  variable SLACK_TOLERANCE 0.01
  # SWIG handles of the timer's objects, as Tcl sees them
  variable HANDLE {^_[0-9a-f]+_p_(\w+)$}
  namespace eval orig {}
}

if {$::handoff_sdc::role ni {write check}} { error "HANDOFF_SDC_ROLE is write or check, not '$::handoff_sdc::role'" }
file mkdir $::handoff_sdc::work
set threads [expr {[info exists ::env(HANDOFF_SDC_THREADS)] ? $::env(HANDOFF_SDC_THREADS) : 4}]
sta::set_thread_count [expr {min($threads, 4)}]

# ---------------------------------------------------------------------------
# libraries

# The kit's cells of the corner, in the two threshold flavours that the
# netlists use (an instance of any other cell fails the session below), and
# the views of the macros. Sign-off times with a copy of the kit's sequential
# library in which the clock gates' falling arc has no 'when': with the
# condition, a gate held open by case analysis (scan_en in shift mode) passes
# no rising edge. Both roles read the same mended copy, so that they time
# alike and as sign-off does.
proc ::handoff_sdc::libraries {} {
  variable corner
  variable work
  set platform $::env(PLATFORM_DIR)
  set folder $work/liberty
  file mkdir $folder
  set found {}
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set matches [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $matches] != 1} { error "no single $group $vt $corner library in $platform/lib/NLDM" }
      set lib [lindex $matches 0]
      if {$group eq "SEQ"} {
        set stream [open $lib]
        if {[file extension $lib] eq ".gz"} { zlib push gunzip $stream }
        set text [read $stream]
        close $stream
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$count} { error "$lib: no clock gate arc to mend" }
        set lib $folder/[file rootname [file tail $lib]].lib
        if {[file extension [file rootname $lib]] eq ".lib"} { set lib [file rootname $lib] }
        # (sessions that run side by side write the same file)
        set stream [open $lib.[pid] w]
        puts -nonewline $stream $text
        close $stream
        file rename -force $lib.[pid] $lib
      }
      lappend found $lib
    }
  }
  return [concat $found $::env(HANDOFF_SDC_LIBS)]
}

# Every instance that is more than a filler, tap or decap needs a timing view;
# the reader would make a black box of it and time nothing through it.
proc ::handoff_sdc::check_linked {} {
  set missing {}
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] ne "NULL"} continue
    set cell [[$inst cell] name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
    lappend missing "[get_full_name $inst] ($cell)"
  }
  if {[llength $missing]} { error "instances without a timing view: [lrange $missing 0 9]" }
}

# Timer settings of sign-off's sessions that are no SDC.
proc ::handoff_sdc::signoff_settings {} {
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# ---------------------------------------------------------------------------
# figures that both roles take

proc ::handoff_sdc::ps {seconds} { format %.4f [sta::time_sta_ui $seconds] }

# {port clock check} -> worst slack (ps) of the paths from an input or to an
# output, by the clock that launches them ('unclocked' for a path that starts
# from a port without a delay and is bound by an exception), from the worst
# path of each path group. Clock ports and ports held constant are left out,
# and so is a port from or to which no path is timed.
proc ::handoff_sdc::port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] { lappend sources [get_full_name $pin] }
  }
  set found {}
  foreach port [lsort -command ::handoff_sdc::by_name [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    # A port held by case analysis starts no timed path.
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} continue
    set way [expr {[sta::port_direction $port] eq "output" ? "-to" : "-from"}]
    foreach {side check} {max setup min hold} {
      foreach end [find_timing_paths $way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set tag [[$end path] tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+)} $tag -> clock]} { error "unexpected tag $tag at $name" }
        set key [list $name $clock $check]
        set slack [ps [$end slack]]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
      }
    }
  }
  return $found
}

proc ::handoff_sdc::by_name {a b} { string compare [get_full_name $a] [get_full_name $b] }

proc ::handoff_sdc::write_slacks {file slacks} {
  set stream [open $file w]
  dict for {key slack} $slacks { puts $stream "[join $key { }] $slack" }
  close $stream
}

proc ::handoff_sdc::read_slacks {file} {
  set found {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 4} { dict set found [lrange $line 0 2] [lindex $line 3] }
  }
  close $stream
  if {![dict size $found]} { error "$file holds no slack" }
  return $found
}

# The constraints as the timer holds them (write_sdc), one per line and
# sorted, each port delay with its value and reference pin taken out: those
# are the one thing that may differ between the two files.
proc ::handoff_sdc::held_constraints {file} {
  write_sdc -digits 4 $file
  return [normalized_constraints $file]
}

proc ::handoff_sdc::normalized_constraints {file} {
  set stream [open $file]
  set lines {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[regexp {^set_(input|output)_delay } $line]} {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
      regsub {^(set_(?:input|output)_delay) -?[0-9.]+ } $line {\1 VALUE } line
    }
    lappend lines $line
  }
  close $stream
  return [lsort $lines]
}

# ---------------------------------------------------------------------------
# write: the project SDC as sign-off reads it, each SDC command recorded

namespace eval ::handoff_sdc {
  variable chunk -1
  variable records {}
  variable texts
  array set texts {}
}

# The SDC's own queries keep the text that gave their result, where that text
# is plain SDC: no object handles and no -filter expression (whose syntax
# differs from timer to timer); other results are written out by name. A
# command's words are rendered when it is given, so that each takes the text
# of the query it was given.
proc ::handoff_sdc::wrap_query {command} {
  rename ::$command ::handoff_sdc::orig::$command
  # (The timer reads each frame's command as a list, to find the SDC line for
  # its messages, so the call stays one.)
  proc ::$command {args} [format {
    set call [linsert $args 0 ::handoff_sdc::orig::%1$s]
    set result [uplevel 1 $call]
    if {[info level] == 1 && $::handoff_sdc::chunk >= 0} { ::handoff_sdc::remember %1$s $args $result }
    return $result
  } $command]
}

proc ::handoff_sdc::remember {command words result} {
  variable texts
  variable HANDLE
  if {$result eq ""} return
  foreach word $words {
    if {[regexp {^-(filter|of_objects)$} $word]} return
    if {[catch {llength $word}]} return
    foreach item $word { if {[regexp $HANDLE $item]} return }
  }
  set texts($result) "\[[join [concat [list $command] [lmap word $words { list $word }]] { }]\]"
}

# Constraint commands are recorded where the SDC itself gives them, not where
# the helper's procedures call the timer.
proc ::handoff_sdc::wrap_constraint {command} {
  rename ::$command ::handoff_sdc::orig::$command
  proc ::$command {args} [format {
    if {[info level] == 1} {
      lappend ::handoff_sdc::records [list $::handoff_sdc::chunk %1$s $args [lmap word $args { ::handoff_sdc::render $word }]]
    }
    set call [linsert $args 0 ::handoff_sdc::orig::%1$s]
    uplevel 1 $call
  } $command]
}

# One word of a recorded command as SDC text.
proc ::handoff_sdc::render {word} {
  variable texts
  variable HANDLE
  if {[info exists texts($word)]} { return $texts($word) }
  if {$word ne "" && ![catch {llength $word} count] && $count > 0} {
    set kinds [lsort -unique [lmap item $word { expr {[regexp $HANDLE $item -> kind] ? $kind : ""} }]]
    if {[llength $kinds] == 1 && [lindex $kinds 0] ne ""} {
      set kind [lindex $kinds 0]
      switch $kind {
        Port { set query get_ports; set names [lmap item $word { get_full_name $item }] }
        Pin { set query get_pins; set names [lmap item $word { get_full_name $item }] }
        Instance { set query get_cells; set names [lmap item $word { get_full_name $item }] }
        Net { set query get_nets; set names [lmap item $word { get_full_name $item }] }
        Clock { set query get_clocks; set names [lmap item $word { get_name $item }] }
        LibertyCell { set query get_lib_cells; set names [lmap item $word { format %s/%s [[$item liberty_library] name] [$item name] }] }
        default { error "no SDC query for a $kind" }
      }
      set names [lsort -dictionary $names]
      # one pair of braces keeps brackets and dollars as they are
      set quoted [expr {[regexp {[\s{}\\"]} [join $names ""]] ? [list $names] : "\{[join $names { }]\}"}]
      return "\[$query $quoted\]"
    }
  }
  if {$word eq ""} { puts "handoff_sdc: warning: an empty argument in a constraint" }
  return [list $word]
}

proc ::handoff_sdc::clock_name {word} {
  variable HANDLE
  if {[regexp $HANDLE $word -> kind]} {
    if {$kind ne "Clock"} { error "-clock names a $kind" }
    return [get_name $word]
  }
  return $word
}

# {early late} arrival (ps) of the clock's rising edge at a register's clock
# pin, from that edge at the clock's source, as the timer seeds a port delay
# that names the pin with -reference_pin.
proc ::handoff_sdc::pin_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \^(?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name edge kind] && $name eq $clock} {
        if {$edge ne "^" || $kind ne "prop"} { error "[get_full_name $pin]: $clock arrives as [$path tag], not as a propagated rising edge" }
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
    if {[llength [lsort -unique $times]] != 1} { error "[get_full_name $pin]: [llength $times] $side arrivals of $clock" }
    lappend found [format %.3f [sta::time_sta_ui [lindex $times 0]]]
  }
  return $found
}

# A recorded set_input_delay or set_output_delay as SDC lines, the reference
# pin resolved into the value.
namespace eval ::handoff_sdc { variable references {} }
proc ::handoff_sdc::port_delay {command words texts} {
  variable references
  set keyed {-clock {} -reference_pin {}}
  set flags {}
  set plain {-rise -fall -max -min -add_delay -network_latency_included -source_latency_included}
  set positional {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[dict exists $keyed $word]} {
      dict set keyed $word [lindex $words [incr i]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      if {$word ni $plain} { error "$command $word is not resolved here" }
      lappend flags $word
    } else {
      lappend positional $i
    }
  }
  if {[llength $positional] != 2} { error "$command: expected a delay and ports in '$words'" }
  set value [lindex $words [lindex $positional 0]]
  set ports [lindex $texts [lindex $positional 1]]
  set pin [dict get $keyed -reference_pin]
  set clock [clock_name [dict get $keyed -clock]]
  if {$pin eq ""} {
    return [list [join [concat $command $texts] { }]]
  }
  if {$clock eq ""} { error "$command names a reference pin without a clock" }
  lassign [pin_arrival $pin $clock] early late
  dict set references $clock [list [get_full_name $pin] $early $late]
  set sides [lmap side {-max -min} { if {$side in $flags} { set side } else continue }]
  if {![llength $sides]} { set sides {-max -min} }
  set others [lmap flag $flags { if {$flag in {-max -min}} continue else { set flag } }]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    if {$side eq "-max"} { set arrival $late } else { set arrival $early }
    set resolved [format %.3f [expr {$value + $sign * $arrival}]]
    if {$resolved == 0} { set resolved 0.000 }
    lappend lines [format {# %s %s %s %s ps, the %s arrival of %s at the reference register} \
      $side $value [expr {$sign > 0 ? "+" : "-"}] $arrival [expr {$side eq "-max" ? "late" : "early"}] $clock]
    lappend lines [join [concat $command -clock [list "\[get_clocks [list $clock]\]"] $others $side $resolved [list $ports]] { }]
  }
  return $lines
}

proc ::handoff_sdc::write_role {} {
  variable chunk
  variable records
  variable references
  variable work
  variable name
  variable out
  variable corner

  # the final layout, as the hand-off's extraction reads it
  foreach lib [libraries] { read_liberty $lib }
  foreach lef $::env(HANDOFF_SDC_LEFS) { read_lef $lef }
  read_def $::env(HANDOFF_SDC_DEF)
  check_linked
  read_spef $::env(HANDOFF_SDC_SPEF)

  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers}
  set constraints {create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis set_logic_zero set_logic_one
    set_logic_dc set_timing_derate set_operating_conditions set_driving_cell set_drive set_input_transition set_load
    set_fanout_load set_port_fanout_number set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path group_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_clock_gating_check set_data_check set_max_time_borrow set_min_pulse_width set_ideal_network set_ideal_latency
    set_ideal_transition set_wire_load_model set_wire_load_mode set_resistance set_units unset_input_delay
    unset_output_delay unset_case_analysis unset_propagated_clock unset_timing_derate unset_path_exceptions}
  foreach command $queries { wrap_query $command }
  foreach command $constraints { if {[info commands ::$command] ne ""} { wrap_constraint $command } }

  # The SDC, command by command, as sign-off sources it: with the clock tree
  # taken as built and at the project's root.
  set source $::env(HANDOFF_SDC_SOURCE)
  set stream [open $source]
  set text [read $stream]
  close $stream
  set chunks {}
  set pending ""
  foreach line [split [string trimright $text \n] \n] {
    append pending $line \n
    if {[string index $line end] ne "\\" && [info complete $pending]} {
      lappend chunks $pending
      set pending ""
    }
  }
  if {$pending ne ""} { error "$source: incomplete command at its end" }
  set ::clock_tree_built 1
  for {set chunk 0} {$chunk < [llength $chunks]} {incr chunk} {
    set body [lindex $chunks $chunk]
    if {[string trim $body] eq "" || [string match #* [string trimleft $body]]} continue
    if {[catch {uplevel #0 $body} message]} { error "$source: '[string trim $body]': $message\n$::errorInfo" }
  }
  set chunk -1

  # after the SDC, as sign-off does; and the SPEF again, so that the loads
  # set above reach the nets' reduced models
  foreach clock [sta::all_clocks] { if {![$clock is_virtual]} { sta::set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  signoff_settings
  read_spef $::env(HANDOFF_SDC_SPEF)

  # reference figures for the check
  write_slacks $work/$name.reference.slacks [port_slacks]
  held_constraints $work/$name.reference.write_sdc

  # the hand-off SDC
  set body {}
  set propagated [lsort [lmap clock [sta::all_clocks] { if {[$clock is_virtual]} continue else { get_name $clock } }]]
  set last_clock -1
  foreach record $records {
    if {[lindex $record 1] in {create_clock create_generated_clock}} { set last_clock [lindex $record 0] }
  }
  if {$last_clock < 0} { error "$source creates no clock" }
  for {set index 0} {$index < [llength $chunks]} {incr index} {
    set piece [lindex $chunks $index]
    if {[string trim $piece] eq "" || [string match #* [string trimleft $piece]]} {
      lappend body [string trimright $piece \n]
      continue
    }
    foreach record $records {
      lassign $record at command words texts
      if {$at != $index} continue
      if {$command in {set_input_delay set_output_delay}} {
        lappend body {*}[port_delay $command $words $texts]
      } else {
        lappend body [join [concat $command $texts] { }]
      }
    }
    if {$index == $last_clock} {
      lappend body "# The port delays count from each clock's source edge at its port, through" \
        "# the clock tree as built. Sign-off times with on-chip variation." \
        "set_propagated_clock \[get_clocks [list $propagated]\]" \
        "set_operating_conditions -analysis_type on_chip_variation"
    }
  }

  set design $::env(HANDOFF_SDC_DESIGN)
  set commit [exec git rev-parse --short HEAD]
  set changed [expr {[catch {exec git diff --quiet HEAD -- $source}] ? ", with local changes" : ""}]
  set head [list \
    "# $design, [dict get {func "functional mode" shift "scan shift mode"} $::env(HANDOFF_SDC_MODE)], $corner corner (ps, fF): hand-off constraints" \
    "#" \
    "# Written by scripts/handoff_sdc.tcl (make handoff) from $source, as at commit" \
    "# $commit$changed, in a timing session of the final layout ($::env(HANDOFF_SDC_DEF))" \
    "# with the hand-off's $corner parasitics ([file tail $::env(HANDOFF_SDC_SPEF)]) and $corner libraries. Do not edit." \
    "#" \
    "# The project SDC counts each port delay from the mean clock arrival at the" \
    "# block's registers: it sources the sign-off command's helper and refers the" \
    "# delay to the clock pin of the register nearest that mean. Here every port" \
    "# delay is a plain number counted from the rising edge of its clock at the" \
    "# clock's source port, with the clock propagated through the tree: the budget" \
    "# plus the arrival at that register for an input, the budget less it for an" \
    "# output, with the late arrival for -max and the early one for -min (the" \
    "# early and late derates below make them differ). The arrivals hold at this" \
    "# corner only; each corner has its own file. The reference registers:" \
    "#"]
  dict for {clock figures} $references {
    lassign $figures pin early late
    lappend head "#   $clock: $pin, early $early ps, late $late ps"
  }
  lappend head "#" \
    "# The project SDC's Tcl (the helper, variables, conditions) was evaluated as" \
    "# sign-off evaluates it and leaves no line of its own; no variable was set" \
    "# from outside, so a margin that the layout flow passes in (input_hold_margin)" \
    "# is 0 here. Sign-off also times recovery and removal and inferred clock-gating" \
    "# checks, which are timer settings and no SDC." \
    "#" \
    "set_units -time ps -capacitance fF" \
    ""
  set stream [open $out.tmp w]
  puts $stream [join [concat $head $body] \n]
  close $stream
  file rename -force $out.tmp $out
  puts "handoff_sdc: wrote $out"
  dict for {clock figures} $references { puts "handoff_sdc: $clock referred to [lindex $figures 0], early [lindex $figures 1] ps, late [lindex $figures 2] ps" }
}

# ---------------------------------------------------------------------------
# check: the hand-off SDC alone in a plain session

# Plain SDC: one command a line from a short list, queries in brackets, no
# variable, expansion, second command or continuation, nothing of the helper.
proc ::handoff_sdc::lint {file} {
  set commands {create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_operating_conditions
    set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_units}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
  set stream [open $file]
  set number 0
  set problems {}
  set delays 0
  foreach line [split [read $stream] \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} continue
    set why ""
    # names in braces may hold any character
    regsub -all {\{[^{}]*\}} $line {{}} bare
    if {[regexp {[$;\\]|\{\*\}} $bare]} {
      set why "variable, expansion, second command or continuation"
    } elseif {[regexp -nocase {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|\msource\M|-reference_pin} $line]} {
      set why "helper or reference pin"
    } elseif {![info complete $line]} {
      set why "incomplete"
    } elseif {![regexp {^\s*(\S+)} $line -> first] || $first ni $commands} {
      set why "'$first' is not on the list of SDC commands"
    } else {
      foreach {all query} [regexp -all -inline {\[(\w+)} $bare] {
        if {$query ni $queries} { set why "query '$query'" }
      }
    }
    if {$why ne ""} { lappend problems "line $number: $why" }
    if {[regexp {^set_(input|output)_delay } $line]} { incr delays }
  }
  close $stream
  if {!$delays} { lappend problems "no port delay" }
  return $problems
}

proc ::handoff_sdc::check_role {} {
  variable work
  variable name
  variable out
  variable SLACK_TOLERANCE
  set tag [expr {[info exists ::env(HANDOFF_SDC_CHECK_TAG)] ? $::env(HANDOFF_SDC_CHECK_TAG) : "check"}]
  set failures {}

  set reference $work/$name.reference.slacks
  foreach file [list $out $reference $work/$name.reference.write_sdc] {
    if {![file exists $file]} { error "$file is missing" }
  }
  foreach problem [lint $out] { lappend failures "not plain SDC, $problem" }

  foreach lib [libraries] { read_liberty $lib }
  foreach netlist $::env(HANDOFF_SDC_NETLIST) { read_verilog $netlist }
  link_design $::env(HANDOFF_SDC_DESIGN)
  check_linked

  # The file alone: any warning or error while it is read fails the check.
  sta::redirect_string_begin
  set code [catch { read_sdc $out } message]
  set said [sta::redirect_string_end]
  if {$code} { error "read_sdc $out: $message\n$said" }
  foreach line [split $said \n] {
    if {[regexp {^(Warning|Error)} $line]} { lappend failures "reading: $line" }
  }
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne "" || [namespace exists ::clock_arrival]} {
    lappend failures "the sign-off helper was loaded"
  }
  signoff_settings
  read_spef $::env(HANDOFF_SDC_SPEF)

  # the same constraints apart from the port delays' values
  set held [held_constraints $work/$name.$tag.write_sdc]
  set expected [normalized_constraints $work/$name.reference.write_sdc]
  set missing [lmap line $expected { if {$line in $held} continue else { set line } }]
  set extra [lmap line $held { if {$line in $expected} continue else { set line } }]
  if {[llength $held] != [llength $expected] || [llength $missing] || [llength $extra]} {
    lappend failures "constraints differ: [llength $expected] held by the project SDC, [llength $held] by the hand-off SDC"
    foreach line [lrange $missing 0 4] { lappend failures "  only in the project's: $line" }
    foreach line [lrange $extra 0 4] { lappend failures "  only in the hand-off: $line" }
  }

  # every port's worst slack
  set theirs [read_slacks $reference]
  set ours [port_slacks]
  write_slacks $work/$name.$tag.slacks $ours
  set worst 0.0
  set bad 0
  dict for {key slack} $theirs {
    if {![dict exists $ours $key]} {
      incr bad
      if {$bad <= 10} { lappend failures "[join $key { }]: $slack ps with the project SDC, untimed with the hand-off's" }
      continue
    }
    set gap [expr {abs([dict get $ours $key] - $slack)}]
    set worst [expr {max($worst, $gap)}]
    if {$gap > $SLACK_TOLERANCE} {
      incr bad
      if {$bad <= 10} { lappend failures "[join $key { }]: $slack ps with the project SDC, [dict get $ours $key] ps with the hand-off's" }
    }
  }
  dict for {key slack} $ours {
    if {![dict exists $theirs $key]} {
      incr bad
      if {$bad <= 10} { lappend failures "[join $key { }]: untimed with the project SDC, $slack ps with the hand-off's" }
    }
  }
  if {$bad > 10} { lappend failures "... [expr {$bad - 10}] more ports" }

  # worst slack of each port group: inputs and outputs, by clock
  set groups {}
  foreach {table source} [list $theirs project $ours handoff] {
    dict for {key slack} $table {
      lassign $key port clock check
      set direction [sta::port_direction [get_ports $port]]
      set group [list [expr {$direction eq "input" ? "inputs" : "outputs"}] $clock $check]
      if {![dict exists $groups $group $source] || $slack < [dict get $groups $group $source]} { dict set groups $group $source $slack }
    }
  }
  set report [open $work/$name.$tag.txt w]
  puts $report "$name: worst slack of each port group (ps), project SDC in the session it was made from / hand-off SDC alone"
  foreach group [lsort [dict keys $groups]] {
    set project [expr {[dict exists $groups $group project] ? [dict get $groups $group project] : "-"}]
    set handoff [expr {[dict exists $groups $group handoff] ? [dict get $groups $group handoff] : "-"}]
    puts $report [format "  %-7s %-9s %-5s %12s %12s" {*}$group $project $handoff]
  }
  puts $report "  [dict size $theirs] port, clock and check figures; largest difference [format %.4f $worst] ps, tolerance $SLACK_TOLERANCE ps"
  foreach failure $failures { puts $report "  FAIL $failure" }
  puts $report [expr {[llength $failures] ? "FAIL $name" : "PASS $name"}]
  close $report
  set stream [open $work/$name.$tag.txt]
  puts -nonewline [read $stream]
  close $stream
  if {[llength $failures]} { exit 1 }
}

if {$::handoff_sdc::role eq "write"} {
  ::handoff_sdc::write_role
} else {
  ::handoff_sdc::check_role
}
