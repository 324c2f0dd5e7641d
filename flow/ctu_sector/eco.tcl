source flow/ctu_sector/setup.tcl

read_kit {slow fast}
load_stage route
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair on extracted wires
# What routing left of setup, hold, slew and capacitance misses is repaired on the extracted layout, with
# the wires of every untouched net kept. Each round is routed and extracted again, and a round that gains
# nothing is taken back. Setup keeps 0.2 ns and hold 0.1 ns in hand for the difference between this
# extraction and sign-off's, and for the placed contexts.
layout_repair_extracted $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules

# Port buffers as buffers
# Hold repair before routing can size a port's input buffer into a delay cell, which then drives the whole wire
# to the far registers, 0.3 to 0.5 mm from the tag queue and ring pins to the tag fan-out and the ring node.
# Under the crosstalk estimate such paths missed setup by 0.13 ns and hold by 0.02 ns after every routed round
# (run record 041), since the hold repair sized the cell back each time. Each such cell on a net longer than
# 100 um becomes a buffer again and is held in the routed rounds, whose hold repair then adds its own buffers.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match input* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {__(dlygate|clkdlybuf|dlymetal)} $master]} continue
    set box [[[$inst findITerm X] getNet] getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < 100.0} continue
    replace_cell [$inst getName] sky130_fd_sc_hd__buf_4
    lappend port_buffers [$inst getName]
}
puts "eco: [llength $port_buffers] port buffers sized back from delay cells"

# Setup repair under the crosstalk estimate
# Decap and fill cells take 28% of the core and leave no room to size up, so they are taken out and laid again
# after the repair. Registers and hold buffers stay as they are: larger registers loaded the reset and clock
# nets, and a hold buffer on the mrg_ready path became a delay cell, which broke plain recovery and setup.
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
        odb::dbInst_destroy $inst
    }
}
layout_crosstalk_aim $crosstalk_coupling
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set kept [concat [all_registers] [get_cells hold*]]
set_dont_touch $kept
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
unset_dont_touch $kept
layout_aim_off

filler_placement $decap_cells
global_connect
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
check_antennas

# Repair on the routed wires under the crosstalk estimate
# The repair above works on wires that routing still moves. With the clock gates of release 1.5 the routed
# sector came out 0.12 ns short of setup at ss (a ring input's delay cells) and 0.22 ns short of hold at ff
# (the tag queue inputs) under the estimate. Rounds repair both on the extracted wires and route again,
# until setup and hold are met under the estimate with a little in hand for sign-off's own extraction. Only
# registers and the port buffers above are held here, since the hold repair of the round puts back what the
# setup repair takes.
# At normal effort the setup repair on routed wires took its work back as not worth its area.
proc layout_eco_effort {} {}
if {[info exists ::env(ECO_HOOKS)]} {
    source $::env(ECO_HOOKS)
}
set routed_setup_margin 0.1
set routed_hold_margin 0.05
set effort_raised 0
for {set round 1} {$round <= 4} {incr round} {
    # Coupling capacitance reaches the timer only through a written and read SPEF
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/eco_routed.spef
    foreach scene [get_scenes] {
        read_spef -corner [get_full_name $scene] $build_dir/eco_routed.spef
    }
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    layout_crosstalk_aim $crosstalk_coupling
    set coupled_setup [sta::worst_slack -max]
    set coupled_hold [sta::worst_slack -min]
    puts [format "eco: routed round %d: setup %.3f ns, hold %.3f ns, under the estimate setup %.3f ns, hold %.3f ns" \
        $round $setup $hold $coupled_setup $coupled_hold]
    if {$setup >= 0 && $hold >= 0 && $coupled_setup >= $routed_setup_margin && $coupled_hold >= $routed_hold_margin} {
        layout_aim_off
        break
    }
    if {$round == 4} {
        error "eco: the repair under the crosstalk estimate does not settle"
    }
    if {!$effort_raised} {
        layout_eco_effort
        set effort_raised 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $decap_cells} {
            odb::dbInst_destroy $inst
        }
    }
    set registers [all_registers]
    if {[llength $port_buffers] > 0} {
        set registers [concat $registers [get_cells $port_buffers]]
    }
    set_dont_touch $registers
    global_route -start_incremental
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin {*}$::layout_hold_options
    detailed_placement
    global_route -end_incremental
    unset_dont_touch $registers
    layout_aim_off
    filler_placement $decap_cells
    global_connect
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    check_antennas
}
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
report_clock_tree eco {slow fast}

save_stage eco
