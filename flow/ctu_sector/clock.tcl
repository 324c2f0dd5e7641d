source flow/ctu_sector/setup.tcl

read_kit {slow fast}
load_stage place
read_flow_sdc
set_wire_values
set_dont_use $dont_use

# Clock tree from the clk pin
# The sector's share of the clock plan is at most 2.3 ns from the pin to every register at the slow corner,
# with 0.2 ns between the earliest and latest one. Every level of the tree is a clkbuf_16, so that a change
# of slew or load at the clk pin moves every branch alike. The skew bound keeps the builder from spending
# skew on the data paths: at 0.15 ns it put 0.35 ns between registers with derates, at 0.05 ns 0.28 ns.
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_16} \
    {*}[layout_cts_options $cts_max_skew]
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets from the built tree
# The constraints are read again so that the port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
layout_crosstalk_aim $crosstalk_coupling
estimate_parasitics -placement

# Timing repair at the slow and fast corners
# Both repairs time with the crosstalk estimate, which already takes the early edges that coupling speeds
# up, so hold repair keeps 0.05 ns in hand. Routing costs the late paths about 0.1 ns here. Setup keeps 0.3 ns,
# because flat timing of the placed sectors read the level-2 to level-3 merge path 0.12 ns worse than the
# sector's own sign-off (-0.063 against +0.059 ns), where the launch and capture branches of the tree differ.
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin $aim_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

layout_aim_off
estimate_parasitics -placement
report_stage clock
report_clock_tree clock {slow fast}

save_stage clock
