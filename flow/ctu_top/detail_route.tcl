source flow/ctu_top/setup.tcl

read_libraries {slow fast}
load_stage antenna
set ::clock_tree_built 1
read_modes {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5
check_antennas -report_file $build_dir/reports/detail_route_antennas.rpt

# Timing on the extracted wires
time_extracted detail_route
report_stage detail_route
report_scenes detail_route
report_path_summary $build_dir/reports/detail_route_paths.rpt 40

save_stage detail_route
