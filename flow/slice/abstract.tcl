# Slice abstract for the top level: LEF and one timing view per session
#
# Run once per corner (ABSTRACT_CORNER = SS, FF or TT). With several corners
# loaded, every view gets the slow clock-to-output and hides hold at the top.

set platform $::env(PLATFORM_DIR)
set build $::env(SLICE_BUILD)
set corner [expr {[info exists ::env(ABSTRACT_CORNER)] ? $::env(ABSTRACT_CORNER) : "SS"}]
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "detail_place"}]
set view [string tolower $corner]
set out $build/abstract
file mkdir $out
set_thread_count 4

# libraries of the corner
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_64x256.lib

read_db $build/$stage.odb

# constraints without the port drivers
# write_timing_model adds the delay of the clock port's driving cell to every
# arc (about 25 ps), so we drop set_driving_cell and let the top's own cells
# drive the pins.
set source [open constraints/slice_func.sdc]
set lines {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { lappend lines $line }
}
close $source
set sdc $out/slice_func_$view.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file
read_sdc $sdc

# parasitics
# A routed database is extracted. Before the clock tree the clocks stay ideal
# and the wires are estimated from placement.
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/svr_slice_$view.spef
  read_spef $out/svr_slice_$view.spef
} else {
  estimate_parasitics -placement
}

# timing view
write_timing_model -library_name svr_slice_$view -cell_name svr_slice $out/svr_slice_$view.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $out/svr_slice_$view.rpt

# clock tree delay
# max_clock_tree_path is the latest register's clock arrival, and the top's
# tree builder feeds the slices early by it. Both clock tree tables are moved
# so that an edge without slew reaches the registers at their mean arrival,
# which puts the slices' registers on the top's mean.
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
}
set mean [expr {$sum / $count}]
set file [open $out/svr_slice_$view.lib]
set text [read $file]
close $file
set at [string first "timing_type : max_clock_tree_path;" $text]
regexp -start $at {values\("([^"]+)"\)} $text -> values
set shift [expr {$mean - [lindex [split $values ,] 0]}]
set lines {}
set tables 0
foreach line [split $text \n] {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} { set tables 2 }
  if {$tables && [regexp {^(\s*values\(")([^"]+)("\);)} $line -> head values tail]} {
    set line "$head[join [lmap value [split $values ,] { format %.2f [expr {$value + $shift}] }] ,]$tail"
    incr tables -1
  }
  lappend lines $line
}
set file [open $out/svr_slice_$view.lib w]
puts -nonewline $file [join $lines \n]
close $file
puts [format "abstract: mean register clock arrival %.1f ps, clock tree tables moved by %+.1f ps" $mean $shift]

# physical view
# Every layer that the slice uses (M1 to M6) is blocked over the whole
# outline, so the top routes over it on M7 only. The pins stay open.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/svr_slice.lef
}
