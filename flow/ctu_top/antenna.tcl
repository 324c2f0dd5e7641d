source flow/ctu_top/setup.tcl

read_libraries {slow fast}
load_stage global_route
set ::clock_tree_built 1
read_modes {slow fast}
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Antenna repair on the global routes
# The ratio margin leaves room for the detailed router's own wiring, which runs longer than the guides.
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage antenna
report_scenes antenna

save_stage antenna
