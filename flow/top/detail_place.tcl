# Port buffers, electrical repair and legal placement
source flow/top/setup.tcl
read_stage scan_stitch

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

write_stage detail_place
write_def $build/detail_place.def
