# Well taps, and the row cut round the slices
source flow/top/setup.tcl
read_stage floorplan

# The halo keeps cells off the slices' pin edges, so the router reaches
# every pin from the spine.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -distance 25 -halo_width_x 1.08 -halo_width_y 1.08

write_stage tapcell
