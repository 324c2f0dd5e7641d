source flow/ctu_top/setup.tcl

read_libraries {slow fast}
load_stage clock
set ::clock_tree_built 1
read_modes {slow fast}
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement
report_scenes hold_start

# Setup, then hold, over every mode and corner
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage hold
report_scenes hold
report_path_summary $build_dir/reports/hold_paths.rpt 40

save_stage hold
