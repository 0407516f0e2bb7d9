# ECO steps that use laypnr's own commands, called from flow/top/eco1.tcl
# under neutral names

# placement and routing of the cells and nets that an edit changed, fill
# held where it is unless a cell was placed over it
proc route_changed_nets {rules} {
  follow_edits -detailed -extract_args [list -ext_model_file $rules]
}

# setup and hold repair after an edit, on what is not held by dont_touch
proc repair_changed_timing {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
