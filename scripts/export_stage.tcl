# Netlist and placement-estimated SPEF of one stage database:
# EXPORT_LEVEL (slice or top), EXPORT_STAGE, EXPORT_OUT
set level $::env(EXPORT_LEVEL)
set stage $::env(EXPORT_STAGE)
set out $::env(EXPORT_OUT)
source flow/$level/setup.tcl
read_stage $stage
file mkdir $out

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$stage.v
estimate_parasitics -placement -spef_file $out/$stage.estimated.spef
