# ctu_sector, functional mode

# Main clock from the H-tree tap
create_clock -name trig_clk -period 13.333 [get_ports clk]

# Test controls
# Scan is idle in this mode, so the clock gates and scan flops see scan_en low.
set_case_analysis 0 [get_ports scan_en]

# Port budgets of this mode
set camera_budget 6.5
set scan_in_budget 8.0

set mode_clock trig_clk
source [file join [file dirname [info script]] ctu_sector_common.sdc]
