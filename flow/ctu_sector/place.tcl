source flow/ctu_sector/setup.tcl

read_kit slow
load_stage floorplan
read_flow_sdc
set_wire_values
set_dont_use $dont_use

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
stitch_scan_chains [order_scan_chains $scan_chains $scan_band] scan_in scan_out

# Port buffers and wide nets
# scan_en and rst_n reach every flip-flop; the fan-out limit makes repair build them a tree by location.
buffer_ports
set_max_fanout 20 [current_design]
repair_design

# Setup repair at the slow corner
estimate_parasitics -placement
report_stage place_global
repair_timing -setup

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_stage place

save_stage place
