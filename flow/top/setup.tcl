# Libraries, slice views, parasitics and limits shared by every top stage
source tools/layout_hooks.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set abstract $::env(SLICE_ABSTRACT)
set_thread_count 4

# SS corner, LVT first
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $abstract/svr_slice_ss.lib

proc read_stage {name} {
  read_db $::build/$name.odb
  read_sdc constraints/top_func.sdc
  source $::platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the power
  # grid analysis. The values are those of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M2-M7
}

proc write_stage {name} {
  file mkdir $::build/reports
  write_db $::build/$name.odb
}

set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# fast corner beside the slow one, and both modes
# Hold is repaired and judged at FF. The slow libraries stay first, so they
# keep supplying pins and functions. Shift mode times the reset pins for
# hold, which functional mode leaves out, so both modes are repaired together.
proc add_fast_corner {} {
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
    }
  }
  read_liberty $::abstract/svr_slice_ff.lib
  set ::slow_libraries {}
  set ::fast_libraries {}
  foreach library [sta::get_libs *] {
    set name [$library name]
    if {![string match *_FF_* $name] && $name ne "svr_slice_ff"} { lappend ::slow_libraries $name }
    if {![string match *_SS_* $name] && $name ne "svr_slice_ss"} { lappend ::fast_libraries $name }
  }
}

proc read_modes {} {
  read_sdc -mode func constraints/top_func.sdc
  read_sdc -mode shift constraints/top_shift.sdc
}

proc define_scenes {} {
  define_scene ss -mode func -liberty $::slow_libraries
  define_scene ff -mode func -liberty $::fast_libraries
  define_scene shift_ss -mode shift -liberty $::slow_libraries
  define_scene shift_ff -mode shift -liberty $::fast_libraries
}
