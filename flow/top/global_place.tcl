# Global placement, timing driven
source flow/top/setup.tcl
read_stage scan_swap

global_placement -timing_driven -density 0.6 -random_seed 1

write_stage global_place
write_def $build/global_place.def
