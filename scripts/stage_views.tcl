# DEF and Verilog netlist of one slice stage (VIEW_STAGE, scan_stitch by default)
set build $::env(SLICE_BUILD)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "scan_stitch"}]
read_db $build/$stage.odb

write_def $build/$stage.def

# Taps carry no signal, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL*} $build/$stage.v
