# Views of the routed top for chip integration, in the mode in VIEW_MODE at the corner in VIEW_CORNER
source flow/ctu_top/setup.tcl

set view_mode $env(VIEW_MODE)
set view_corner $env(VIEW_CORNER)
set view_libs [dict create \
    ss $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Models by mode
# The func models keep the names that the chip already reads. A test mode's model has a library of its own
# (ctu_top_shift_ss) and the same cell, ctu_top, so that the chip's netlist links to it unchanged.
set mode_sdcs [dict create func $func_sdc shift $shift_sdc capture $capture_sdc]
if {![dict exists $mode_sdcs $view_mode]} {
    error "no mode $view_mode"
}
set view_name [expr {$view_mode eq "func" ? "ctu_top_$view_corner" : "ctu_top_${view_mode}_$view_corner"}]
set sector_view [expr {$view_mode eq "func" ? "${sector_macro}_$view_corner" : "${sector_macro}_${view_mode}_$view_corner"}]

# Cells and macros
# Each corner needs a session of its own, since with several loaded every model gets the slow
# clock-to-output, which hides hold at the chip. The sectors are timed by their own views of the same
# mode and corner, and the SRAMs by their typical view. The sector's func views hold scan_en low and carry
# no check on it, so a capture model written on them misses scan_en's paths into the sectors.
read_liberty [dict get $view_libs $view_corner]
read_liberty $views/$store_macro.lib
read_liberty $views/$queue_macro.lib
read_liberty $views/$sector_view.lib
load_stage eco
set ::clock_tree_built 1

# Constraints
# write_timing_model counts a port's driving cell into every arc, so the copy of the mode's SDC leaves the
# set_driving_cell lines out. The derates stay in: the model's setup and hold values then carry the
# 5% OCV of the block's own clock and data paths, which a derate at the chip cannot add to a check.
set channel [open [dict get $mode_sdcs $view_mode]]
set lines [split [read $channel] "\n"]
close $channel
set view_sdc $abstract_dir/ctu_top_${view_mode}_$view_corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        puts $channel $line
    }
}
close $channel
read_strict_sdc $view_sdc
set_propagated_clock [all_clocks]

# Wires of the delivered SPEF for the corner, from the extraction that sign-off and the flat checks use
read_spef $env(VIEW_SPEF)

write_timing_model -library_name $view_name -cell_name ctu_top $abstract_dir/$view_name.lib

# The chip can reach the supply straps only on met5, the top layer, at their ends 2.3 um inside the west
# and east edges. The abstract therefore keeps the real shapes within 5 um of the outline, so that this
# margin stays open, and closes every layer inside it.
if {$view_mode eq "func" && $view_corner eq "ss"} {
    write_abstract_lef -edge_detail 5 $abstract_dir/ctu_top.lef
}
