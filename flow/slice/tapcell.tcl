# Well taps, and the row cut round the memories
source flow/slice/setup.tcl
read_stage floorplan

tapcell -tapcell_master TAPCELL_ASAP7_75t_L -distance 25 -halo_width_x 1.08 -halo_width_y 0.54

write_stage tapcell
