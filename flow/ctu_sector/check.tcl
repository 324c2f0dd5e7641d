# CI check of the placed sector against one mode's constraints
source flow/ctu_sector/setup.tcl

read_kit slow
load_stage place
read_strict_sdc $env(MODE_SDC)
check_timing_setup
check_placement
check_supplies
puts "check: $env(MODE_SDC) matches, every endpoint is constrained, placement is legal and every supply pin is connected"
