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

# Crosstalk aim of the repairs: the router's coupling estimate with its other factors pinned at no effect, as
# in the crosstalk check. Over 1 the repairs also sharpen slow late edges and cut long nets. At the default
# price of area the setup repair took its own work back as not worth it, and it stopped at the reset tree's
# recovery ends, which the estimate on placed wires reads 0.8 ns short, so the other ends are closed too.
# Both settings stay in the database for every later repair, plain ones included: with the default price
# restored after the tree, the routed sector's repair under the estimate broke plain setup (-0.222 ns).
proc layout_crosstalk_aim {factor} {
    set_signoff_aim -share 1 -early 1 -stacks 0 -pins 0 -cover 1 -ports 0 -coupling $factor
    set_opt_config -area_per_period 20 -close_reachable 1
}

# The aim is kept in the database, so a stage ends it before its reports and its save.
proc layout_aim_off {} {
    set_signoff_aim -off
}
