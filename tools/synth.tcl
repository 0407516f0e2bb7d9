# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
lassign $argv level out_dir
set sources [lrange $argv 2 end]
set top svr_$level
set nldm $env(PLATFORM_DIR)/lib/NLDM

set_thread_count 8

# libraries
# SS LVT comes first: it sets the units and gives the flops and clock buffers.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $nldm/fakeram_256x64.lib $nldm/fakeram7_64x256.lib

# The top takes each slice as a black box, timed by its SS view.
if {$level eq "top"} {
  read_liberty $env(SLICE_ABSTRACT)/svr_slice_ss.lib
}
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Every flop must have a scan twin with the same output, so only DFFHQN remains.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL}

# design rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# The clock gate wrappers stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
