# Layout steps that use laypnr's own options, called from the flow scripts
# under neutral names so that those scripts keep to OpenROAD's commands.

# clock tree with a skew bound
proc build_clock_tree {skew_bound} {
  clock_tree_synthesis -max_skew $skew_bound
}

# hold repair of the ends that miss the margin, leaving the others alone
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# hold repair on extracted wires of the routed database
proc repair_hold_on_extracted_wires {margin rules} {
  repair_routed_timing -skip_design -hold_margin $margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules]
}

# setup repair on extracted wires of the routed database, hold kept
proc repair_setup_on_extracted_wires {setup_margin hold_margin rules} {
  repair_routed_timing -skip_design -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args -hold_missed_only -extract_args [list -ext_model_file $rules]
}
