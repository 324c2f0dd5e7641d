source flow/ctu_top/setup.tcl

read_libraries slow
load_stage pdn
read_flow_sdc
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sector resets
# The four sectors' rst_n pins share one net with the top's own 2,300 reset pins. Left to the fanout repair,
# sector 2's pin hung at the end of a 16-buffer branch of that tree, 4.8 ns after the reset mux at ss in the
# test modes, where trig_rst_n passes the mux straight and the 10 ns bound holds only with the plain delay
# (run record 038). The sector pins get a net of their own, from a buffer in the middle of the four pins
# (held, as presetn's is). This comes before global placement, whose timing-driven buffering already splits
# the shared net; that buffering and the wire-length repair below cut the new net into repeater runs.
set sector_rst_pins {}
set x 0
set y 0
foreach sector {0 1 2 3} {
    set iterm [[ord::get_db_block] findITerm u_sector$sector/rst_n]
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
    lappend sector_rst_pins u_sector$sector/rst_n
}
insert_buffer -buffer_cell $sector_rst_buffer -load_pins $sector_rst_pins -buffer_name sector_rst_buffer \
    -net_name sector_rst_n -location [list [microns [expr {$x / 4}]] [microns [expr {$y / 4}]]]

# That buffer then hung 4.9 ns after the reset mux at ss in the test modes, on a branch of seven buffers of the
# shared tree, and the flat path from trig_rst_n missed the 10 ns bound under the crosstalk estimate by 0.5 ns
# (run record 041). It gets a net of its own from a buffer beside the mux (held), which is put there after
# global placement; the wire-length repair cuts that net into repeater runs.
set sector_rst_inst [lindex [get_cells sector_rst_buffer*] 0]
insert_buffer -buffer_cell $sector_rst_buffer -load_pins [list [get_full_name $sector_rst_inst]/A] \
    -buffer_name sector_rst_root -net_name sector_rst_line
set_dont_touch [get_cells {sector_rst_buffer* sector_rst_root*}]

# Ring return from sector 3
# Sector 3's ring outputs return to the ring master's input registers, whose clock comes from the spine's
# tree. The spine lands up to 0.16 ns after the sectors, so these are the only sector outputs near their
# hold budget of -0.1 ns: -0.052 ns on the top and -0.127 ns on the changed top (run record 038), where the
# top's own hold repair, which times the sector's real clock-to-output, sees no need. Each of the nine nets
# gets a delay cell of its own (held), which costs nothing against the ring's 9.0 ns setup budget.
set ring_return_pins [concat u_sector3/ring_out_valid [bus_bits u_sector3/ring_out_data 0 7]]
foreach pin $ring_return_pins {
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    insert_buffer -buffer_cell $ring_return_delay -net [$net getName] -buffer_name ring_return_delay
}
set_dont_touch [get_cells ring_return_delay*]

# Global placement
global_placement -timing_driven -density $place_density

# The timing-driven buffering hung the sector reset line's buffer in the shared tree again. It is taken back
# to the tree's root, past the plain buffers above it, and put beside the root's driver.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "place: net [$net getName] has no driver"
}
set sector_rst_root [[ord::get_db_block] findInst [get_full_name [lindex [get_cells sector_rst_root*] 0]]]
set root_input [$sector_rst_root findITerm A]
set reset_net [$root_input getNet]
set reset_driver [[net_driver $reset_net] getInst]
while {[regexp {__(clk)?buf_\d+$} [[$reset_driver getMaster] getName]]} {
    set reset_net [[$reset_driver findITerm A] getNet]
    set reset_driver [[net_driver $reset_net] getInst]
}
unset_dont_touch [get_cells sector_rst_root*]
$root_input disconnect
$root_input connect $reset_net
set_dont_touch [get_cells sector_rst_root*]
$sector_rst_root setLocation {*}[$reset_driver getLocation]
puts "place: sector reset line from [$reset_driver getName] ([[$reset_driver getMaster] getName])"

# Request copy of the APB bridge
# The main side's copy of each register access (request_write, request_address, request_data) feeds the
# ring master's decode and read multiplexer, a full trig_clk cycle to the response register, while its
# input from the pclk side's held request has the 10 ns crossing bound. Global placement put these
# registers beside the APB pins, 0.5 mm south of the ring master, and the hold-off ECO's copy of the read
# multiplexer then missed setup under the crosstalk estimate by 0.6 ns on that wire (run record 041). Each
# goes to the centre of the pins that it drives before the scan chains are stitched by location.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_apb_bridge\.request_(write|address|data)} [$inst getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
        incr count
    }
    if {$count == 0} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
}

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
