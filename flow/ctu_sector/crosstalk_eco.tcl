source flow/ctu_sector/setup.tcl
source $env(TIMING_HOOKS)

read_kit {slow fast}
load_stage eco
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair under the crosstalk estimate
# The ECO stage's repair on extracted wires, with the router's timing at the coupling factor of the crosstalk
# check, so that repairs see the delay that neighbours add. The margins are those of the ECO stage.
set coupling $env(COUPLING)
layout_crosstalk_repair $coupling $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules
check_antennas
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "crosstalk_eco: coupling %s setup %.3f ns, hold %.3f ns" $coupling [sta::worst_slack -max] [sta::worst_slack -min]]
layout_plain_timing
report_stage crosstalk_eco

save_stage crosstalk_eco
