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

# Port buffers
# Every port that switches gets a buffer of its own. The camera links' buffers land in the rows between
# the die edge and the sector. buffer_ports skips inputs under case analysis and clock inputs, so the
# chain inputs, scan_mode and scan_clk, which feeds both root muxes, get theirs one by one at their pins.
# With the clock gates of release 1.5 it passed over presetn too, which gets its buffer the same way.
proc buffer_port {port cell} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    regsub -all {[][]} $port {} name
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -buffer_name ${name}_buffer \
        -net_name ${name}_buffered -location [list [microns [$box xCenter]] [expr {[microns [$box yMax]] + 25.0}]]
}
buffer_ports
foreach port [concat [bus_bits scan_in 0 [expr {$scan_chains - 1}]] scan_mode presetn] {
    buffer_port $port $port_buffer
}
buffer_port scan_clk $clock_port_buffer
# The setup repair took presetn's buffer out again, so it is held.
set_dont_touch [get_cells presetn_buffer*]

# Design rules and long wires
set_max_fanout 20 [current_design]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

# Setup repair at the slow corner
estimate_parasitics -placement
report_stage place_global
repair_timing -setup

# Legal placement
# Legalizing moves some drivers away from their loads, so the design rules are repaired once more on the
# legal placement.
detailed_placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_stage place
report_path_summary $build_dir/reports/place_paths.rpt 40

save_stage place
