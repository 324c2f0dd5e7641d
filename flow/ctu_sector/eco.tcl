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

# Setup repair under the crosstalk estimate
# Decap and fill cells take 28% of the core and leave no room to size up, so they are taken out and laid again
# after the repair. Registers and hold buffers stay as they are: larger registers loaded the reset and clock
# nets, and a hold buffer on the mrg_ready path became a delay cell, which broke plain recovery and setup.
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
        odb::dbInst_destroy $inst
    }
}
layout_crosstalk_aim $crosstalk_coupling
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set kept [concat [all_registers] [get_cells hold*]]
set_dont_touch $kept
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
unset_dont_touch $kept
layout_aim_off

filler_placement $decap_cells
global_connect
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
check_antennas
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
report_clock_tree eco {slow fast}

save_stage eco
