source flow/ctu_top/setup.tcl

read_libraries {slow fast}
load_stage detail_route
set ::clock_tree_built 1
read_modes {slow fast}

# Filler cells
# Plain fillers only: decap cells put in after routing can crowd the wires beside them.
filler_placement $fill_cells
global_connect
check_placement -verbose

time_extracted fill
report_stage fill
report_scenes fill

save_stage fill
