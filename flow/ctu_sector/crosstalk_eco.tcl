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

# Room for repair
# Decap and fill cells take 28% of the core, so the rows are 97% full and repair could not size up. They are
# taken out here and laid again once the repair is done.
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "crosstalk_eco: $removed decap and fill cells taken out"

# Repair under the crosstalk estimate
# Registers and hold buffers stay as they are. Larger registers loaded the reset and clock nets, which left
# plain recovery at -0.86 ns, and the repair swapped a hold buffer on the mrg_ready path for a delay cell, which
# left plain setup at -0.68 ns. Hold is repaired only where HOLD_MARGIN is given, since padding the ends that
# miss hold under coupling left plain setup at -0.29 ns (run record 027).
set coupling $env(COUPLING)
layout_crosstalk_repair $coupling
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "crosstalk_eco: coupling %s before repair, setup %.3f ns, hold %.3f ns" $coupling [sta::worst_slack -max] [sta::worst_slack -min]]
set_dont_touch [all_registers]
set_dont_touch [get_cells hold*]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
if {$env(HOLD_MARGIN) ne ""} {
    repair_timing -hold -hold_margin $env(HOLD_MARGIN)
}
detailed_placement
global_route -end_incremental

# Decaps again, and routing of the changed nets
filler_placement $decap_cells
global_connect
detailed_route -output_drc $build_dir/reports/crosstalk_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
check_antennas
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "crosstalk_eco: coupling %s after repair, setup %.3f ns, hold %.3f ns" $coupling [sta::worst_slack -max] [sta::worst_slack -min]]
layout_plain_timing
report_stage crosstalk_eco

save_stage crosstalk_eco
