source flow/ctu_top/setup.tcl

# Clock arrivals of a routed stage in func mode at the slow corner, in a session of its own: with the
# test modes loaded, a pin's arrival would be the latest of every clock that reaches it.
set stage $env(STAGE)
read_libraries slow
load_stage $stage
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
time_extracted ${stage}_taps
report_clock_taps $stage
report_clock_tree ${stage}_taps [lmap scene [sta::scenes] {$scene name}]
