# ctu_sector, scan shift mode

# Shift clock, arriving on the clk pin through the top's root mux
create_clock -name scan_clk -period 50.0 [get_ports clk]

# Test controls
# Every register shifts in this mode: scan_en high opens the clock gates and selects SCD on every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Port budgets of this mode
set camera_budget 10.5
set scan_in_budget 11.0

set mode_clock scan_clk
source [file join [file dirname [info script]] ctu_sector_common.sdc]
