source flow/ctu_sector/setup.tcl

read_kit {slow fast}
load_stage clock
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global routing
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# Detailed routing starts only with setup nearly met, since repair on extracted wires recovers about 0.1 ns
# at most here and a larger miss costs a whole detailed route to find out.
set global_route_wns [sta::worst_slack -max]
if {$global_route_wns < -0.1} {
    error [format "setup misses by %.3f ns after global routing; mend placement or the tree first" $global_route_wns]
}

# Fill and decoupling
# Fillers go in before detailed routing, since decap cells added later can crowd the wires already drawn.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Detailed routing
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
check_antennas

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
report_clock_tree route {slow fast}

save_stage route
