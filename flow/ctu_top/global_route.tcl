source flow/ctu_top/setup.tcl

read_libraries {slow fast}
load_stage hold
set ::clock_tree_built 1
read_modes {slow fast}
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Global route
# The lower layers are derated most, since they also carry the cells' pins and the rails.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
report_scenes global_route_start
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route
report_scenes global_route
report_path_summary $build_dir/reports/global_route_paths.rpt 40

save_stage global_route
