# Options and commands of the router's own, read by the layout scripts through flow/lib/hooks.tcl

# Clock tree: bound the skew that the tree builder may spend on timing, routing reserve included
proc layout_cts_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Hold repair: pad only the ends that miss the margin
set ::layout_hold_options {-hold_missed_only}

# Repair on extracted wires after detailed routing
proc layout_repair_extracted {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
