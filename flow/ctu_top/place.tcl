source flow/ctu_top/setup.tcl

read_libraries slow
load_stage pdn
read_flow_sdc
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
stitch_top_scan_chains [order_top_scan_chains $scan_chains $scan_band trig_clk pclk] $sector_macro scan_out

# Port buffers and wide nets
# The camera links run straight from the die edge into the sector, which buffers them at its own ports;
# a buffer at the top would sit beyond the sector, in the spine. They are kept out of buffer_ports.
set camera_nets [get_nets -of_objects [get_ports {trg_* tag_*}]]
set_dont_touch $camera_nets
buffer_ports
unset_dont_touch $camera_nets
set_max_fanout 20 [current_design]
repair_design

# Setup repair at the slow corner
estimate_parasitics -placement
report_stage place_global
repair_timing -setup

# Legal placement
# Legalizing moves some drivers away from their loads, so the design rules are repaired once more on the
# legal placement.
detailed_placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_stage place
report_path_summary $build_dir/reports/place_paths.rpt 40

save_stage place
