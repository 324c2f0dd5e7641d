source flow/ctu_sector/setup.tcl
source flow/metal_fill/keepout.tcl

load_stage eco

# Kept wires
# The clock tree and the links to the spine and the ring get 2.5 um more than the fill's 1.5 um from other wires,
# on their own layer and on the layers above and below.
set kept_nets [concat [clock_nets clk] [through_buffers [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(mrg|tq|ring)_} [$bterm getName]]} continue
    $bterm getNet
}]]]
set kept_boxes [concat {*}[lmap net $kept_nets {wire_boxes $net}]]
set fill_keepout 2.5
set keepout_net [add_fill_keepout $kept_boxes $fill_keepout]
puts "metal_fill: [llength $kept_nets] nets kept clear, [llength $kept_boxes] wire segments"

# Kept met4 wires for the top, whose met5 fill lies over them
set channel [open $build_dir/metal_fill_keepout.txt w]
foreach box $kept_boxes {
    if {[lindex $box 0] eq "met4"} {
        puts $channel $box
    }
}
close $channel

# Fill
set fill_outline 3.0
density_fill -rules flow/metal_fill/$level.json -area [fill_area $fill_outline]
odb::dbNet_destroy $keepout_net
report_fill metal_fill

save_stage metal_fill
