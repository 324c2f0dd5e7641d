source flow/ctu_sector/setup.tcl

read_kit slow
load_stage floorplan
read_flow_sdc
set_wire_values
set_dont_use $dont_use
layout_crosstalk_aim $crosstalk_coupling

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
stitch_scan_chains [order_scan_chains $scan_chains $scan_band] scan_in scan_out

# Port buffers
# The top routes some outputs up to 1.5 mm, so every output gets a strong buffer at its pin. dont_touch keeps
# repair from shrinking or replacing it later.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
set port_drivers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend port_drivers [[$iterm getInst] getName] }
    }
}
set_dont_touch [get_cells $port_drivers]

# Wide nets
# scan_en and rst_n reach every flip-flop; the fan-out limit makes repair build them a tree by location.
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
layout_aim_off
estimate_parasitics -placement
report_stage place

save_stage place
