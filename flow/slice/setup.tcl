# Libraries, parasitics and limits shared by every slice stage
source tools/layout_hooks.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(SLICE_BUILD)
set_thread_count 8

# SS corner, LVT first
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

proc read_stage {name} {
  read_db $::build/$name.odb
  read_sdc constraints/slice_func.sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M6 -clock M2-M6
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# fast corner beside the slow one
# Hold is repaired and judged at FF. The slow libraries stay first, so they
# keep supplying pins and functions.
proc add_fast_corner {} {
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
    }
  }
  set slow_libraries {}
  set fast_libraries {}
  foreach library [sta::get_libs *] {
    set name [$library name]
    if {![string match *_FF_* $name]} { lappend slow_libraries $name }
    if {![string match *_SS_* $name]} { lappend fast_libraries $name }
  }
  define_scene ss -liberty $slow_libraries
  define_scene ff -liberty $fast_libraries
}
