source flow/ctu_sector/setup.tcl

read_kit {slow fast}
load_stage route
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair on extracted wires
# What routing left of setup, hold, slew and capacitance misses is repaired on the extracted layout, with
# the wires of every untouched net kept. Each round is routed and extracted again, and a round that gains
# nothing is taken back. Setup keeps 0.2 ns and hold 0.1 ns in hand for the difference between this
# extraction and sign-off's, and for the placed contexts.
layout_repair_extracted $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules
check_antennas
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
report_clock_tree eco {slow fast}

save_stage eco
