source flow/ctu_sector/setup.tcl

read_kit slow
load_netlist $build_dir/synth.v
read_flow_sdc
set_dont_use $dont_use

# Outline
# The outline is the one of RTL freeze, fixed here so that a later netlist cannot move it. It was sized as a
# 1:2 rectangle whose core held the synthesized cells at the target utilization; the core is rounded to
# whole sites and rows, and the top margin takes the part row.
lassign $die_size die_width die_height
lassign $core_margin margin_x margin_y
set site_width 0.46
set row_height 2.72
set core_width [expr {floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2.0 * $margin_y) / $row_height + 1e-6) * $row_height}]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "outline: synthesized cell area %.1f um2; die %.2f x %.2f um; core %.2f x %.2f um at (%.2f, %.2f); utilization %.1f%%" \
    $cell_area $die_width $die_height $core_width $core_height $margin_x $margin_y [expr {100.0 * $core_utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Camera links on the west edge
# Link 0 is at the south end. Each link gets an eighth of the core height, with its tag link above its
# trigger link.
set slot [expr {$core_height / 8.0}]
set link_pitch [expr {($slot - 4.0) / 68.0}]
for {set link 0} {$link < 8} {incr link} {
    set low [expr {$link * 32}]
    set high [expr {$low + 31}]
    set pins [concat \
        [list "trg_valid\[$link\]" "trg_ready\[$link\]"] [bus_bits trg_data $low $high] \
        [list "tag_valid\[$link\]" "tag_ready\[$link\]"] [bus_bits tag_data $low $high]]
    place_pin_run $pins west [expr {$margin_y + $link * $slot + 2.0}] $link_pitch met3
}

# Spine links, clock, reset and test controls at the middle of the east edge
# clk sits exactly at the middle, where the H-tree tap lands; the merged stream runs south of it and the tag
# queue link north of it.
set middle [expr {$die_height / 2.0}]
set spine_pitch 1.36
place_pin -pin_name clk -layer met3 -location [list $die_width $middle] -force_to_die_boundary
place_pin_run [concat rst_n scan_mode mrg_valid mrg_ready mrg_free [bus_bits mrg_data 0 33]] east \
    [expr {$middle - $spine_pitch}] -$spine_pitch met3
place_pin_run [concat scan_en tq_valid tq_ready [bus_bits tq_data 0 31]] east \
    [expr {$middle + $spine_pitch}] $spine_pitch met3

# Register ring and scan chains on the short edges
# All of them sit near the spine end, in at the south and out at the north at the same x, so that they line
# up across the channels in both orientations. Scan pins must stay there too: in R180 the north edge of
# sector 3 lies along the core's bottom edge, and a pin further west would land far out from the spine.
set spine_end [expr {$die_width - 20.0}]
place_pin_run [concat ring_in_valid [bus_bits ring_in_data 0 7] [bus_bits scan_in 0 3]] south $spine_end -1.38 met2
place_pin_run [concat ring_out_valid [bus_bits ring_out_data 0 7] [bus_bits scan_out 0 3]] north $spine_end -1.38 met2

# Taps
tapcell -distance 14 -tapcell_master $tap_cell

# Power grid
# Rails on met1 and straps on met4, which are also the block's supply pins; the top reaches them from met5.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Scan flip-flops
swap_scan_flops $scan_enable

save_stage floorplan
