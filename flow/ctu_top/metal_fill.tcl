source flow/ctu_top/setup.tcl
source flow/metal_fill/keepout.tcl

load_stage eco
set block [ord::get_db_block]

# Kept wires
# The H-tree, the spine and pclk trees and the links between the sectors' pins and the spine get 2.5 um more
# than the fill's 1.5 um from other wires, on their own layer and on the layers above and below.
set link_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sector_macro} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^(mrg|tq|ring)_} [[$iterm getMTerm] getName]]} {
            lappend link_nets [$iterm getNet]
        }
    }
}
set kept_nets [concat [clock_nets {trig_clk pclk scan_clk}] [through_buffers $link_nets]]
set kept_boxes [concat {*}[lmap net $kept_nets {wire_boxes $net}]]

# The sectors' own kept met4 wires, which the met5 fill above them must clear as well
set channel [open [file dirname $build_dir]/ctu_sector/metal_fill_keepout.txt]
set sector_boxes [split [string trim [read $channel]] \n]
close $channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sector_macro} continue
    set transform [$inst getTransform]
    foreach box $sector_boxes {
        lassign $box name x0 y0 x1 y1
        set rect [odb::Rect $x0 $y0 $x1 $y1]
        $transform apply $rect
        lappend kept_boxes [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}
set fill_keepout 2.5
set keepout_net [add_fill_keepout $kept_boxes $fill_keepout]
puts "metal_fill: [llength $kept_nets] nets kept clear, [llength $kept_boxes] wire segments with the sectors' [llength $sector_boxes] each"

# Fill
# Over the sectors only met5 is free, since their abstract closes met1 to met4.
set fill_outline 3.0
density_fill -rules flow/metal_fill/$level.json -area [fill_area $fill_outline]
odb::dbNet_destroy $keepout_net
report_fill metal_fill

save_stage metal_fill
